# deliberate test bug: the SS early timing model is the late one renamed, so the chip's hold analysis would take the latest clock to output times
# check: make check-model-timing
# says: early model is later than the flat timing's earliest
# needs: build/pickering_pec/finish/pickering_pec.v build/pickering_pec/finish/pickering_pec.lef build/pickering_pec/finish/pickering_pec_func.sdc build/pickering_pec/finish/pickering_pec_ss.lib build/pickering_pec/finish/pickering_pec_ss_early.lib build/pickering_pec/finish/pickering_pec_tt.lib build/pickering_pec/finish/pickering_pec_tt_early.lib build/pickering_pec/finish/pickering_pec_ff.lib build/pickering_pec/finish/pickering_pec_ff_early.lib build/pickering_pec/finish/pickering_pec_ss.spef build/pickering_pec/finish/pickering_pec_tt.spef build/pickering_pec/finish/pickering_pec_ff.spef

set -e
finish=build/pickering_pec/finish

# Check that the built early model differs from the late one
echo "checking that the SS early model has delays of its own"
if cmp -s <(tail -n +2 $finish/pickering_pec_ss.lib) <(tail -n +2 $finish/pickering_pec_ss_early.lib); then
  echo "the SS early model already equals the late one"
  exit 1
fi

# Put the late model in its place under the early library name
echo "replacing the SS early model by the late one"
sed '1s/^library (pickering_pec_ss) {$/library (pickering_pec_ss_early) {/' $finish/pickering_pec_ss.lib > $finish/pickering_pec_ss_early.lib
head -1 $finish/pickering_pec_ss_early.lib | grep -qx "library (pickering_pec_ss_early) {"
