# deliberate test bug: the LEF abstract has lost its M3 obstruction, so chip wiring could enter the monitor keep-out
# check: make check-views
# says: FAIL: views: the LEF has no obstruction over the monitor keep-out on M3
# needs: build/pickering_pec/finish/pickering_pec.gds build/pickering_pec/finish/pickering_pec.def build/pickering_pec/finish/pickering_pec.v build/pickering_pec/finish/pickering_pec.lef build/pickering_pec/finish/scan_chains.tsv build/pickering_pec/finish/pickering_pec_ss.lib build/pickering_pec/finish/pickering_pec_tt.lib build/pickering_pec/finish/pickering_pec_ff.lib build/pickering_pec/finish/pickering_pec_ss.spef build/pickering_pec/finish/pickering_pec_tt.spef build/pickering_pec/finish/pickering_pec_ff.spef build/pickering_pec/finish/pickering_pec_func.sdc build/pickering_pec/finish/pickering_pec_shift.sdc

set -e
lef=build/pickering_pec/finish/pickering_pec.lef
grep -q "^    LAYER M3 ;" $lef
awk '/^  OBS/ {obs = 1} obs && /^    LAYER / {skip = ($2 == "M3")} !(obs && skip) {print}' $lef > $lef.new
mv $lef.new $lef
! awk '/^  OBS/,/^  END$/' $lef | grep -q "LAYER M3 ;"
