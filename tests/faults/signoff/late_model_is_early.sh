# deliberate test bug: the TT late timing model is the early one renamed, so the chip's setup analysis would take the earliest clock to output times
# check: make check-model-timing
# says: late model is earlier than the flat timing's latest
# needs: build/pickering_pec/finish/pickering_pec.v build/pickering_pec/finish/pickering_pec.lef build/pickering_pec/finish/pickering_pec_func.sdc build/pickering_pec/finish/pickering_pec_ss.lib build/pickering_pec/finish/pickering_pec_ss_early.lib build/pickering_pec/finish/pickering_pec_tt.lib build/pickering_pec/finish/pickering_pec_tt_early.lib build/pickering_pec/finish/pickering_pec_ff.lib build/pickering_pec/finish/pickering_pec_ff_early.lib build/pickering_pec/finish/pickering_pec_ss.spef build/pickering_pec/finish/pickering_pec_tt.spef build/pickering_pec/finish/pickering_pec_ff.spef

set -e
finish=build/pickering_pec/finish

# Check that the built late model differs from the early one
echo "checking that the TT late model has delays of its own"
if cmp -s <(tail -n +2 $finish/pickering_pec_tt.lib) <(tail -n +2 $finish/pickering_pec_tt_early.lib); then
  echo "the TT late model already equals the early one"
  exit 1
fi

# Put the early model in its place under the late library name
echo "replacing the TT late model by the early one"
sed '1s/^library (pickering_pec_tt_early) {$/library (pickering_pec_tt) {/' $finish/pickering_pec_tt_early.lib > $finish/pickering_pec_tt.lib
head -1 $finish/pickering_pec_tt.lib | grep -qx "library (pickering_pec_tt) {"
