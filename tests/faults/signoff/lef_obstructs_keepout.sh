# deliberate test bug: the LEF abstract obstructs M3 over the whole outline again, so the chip cannot wire the monitor in the keep-out
# check: make check-views
# says: FAIL: views: the LEF obstructs the monitor keep-out on M3
# needs: build/pickering_pec/finish/pickering_pec.gds build/pickering_pec/finish/pickering_pec.def build/pickering_pec/finish/pickering_pec.v build/pickering_pec/finish/pickering_pec.lef build/pickering_pec/finish/scan_chains.tsv build/pickering_pec/finish/pickering_pec_ss.lib build/pickering_pec/finish/pickering_pec_tt.lib build/pickering_pec/finish/pickering_pec_ff.lib build/pickering_pec/finish/pickering_pec_ss_early.lib build/pickering_pec/finish/pickering_pec_tt_early.lib build/pickering_pec/finish/pickering_pec_ff_early.lib build/pickering_pec/finish/pickering_pec_ss.spef build/pickering_pec/finish/pickering_pec_tt.spef build/pickering_pec/finish/pickering_pec_ff.spef build/pickering_pec/finish/pickering_pec_func.sdc build/pickering_pec/finish/pickering_pec_shift.sdc

set -e
lef=build/pickering_pec/finish/pickering_pec.lef

# Check that the built abstract leaves the northeast corner open on M3
# An M3 obstruction that reaches both the north and the east edge covers
# part of the keep-out, which would make the fault below no fault.
echo "checking that no M3 obstruction of $lef reaches the northeast corner"
awk '
  /^ *SIZE / { width = $2; height = $4 }
  /^ *OBS/ { obs = 1 }
  obs && /^ *LAYER / { m3 = ($2 == "M3"); if (m3) found = 1 }
  obs && m3 && /^ *RECT / && $4 >= width && $5 >= height { corner = 1 }
  END { exit !(found && !corner) }
' $lef

# Obstruct M3 over the whole outline, as write_abstract_lef writes it
echo "adding an M3 obstruction over the whole outline"
awk '
  /^ *SIZE / { outline = "     RECT  0 0 " $2 " " $4 " ;" }
  /^ *OBS/ { obs = 1 }
  { print }
  obs && /^ *LAYER M3 ;/ { print outline }
' $lef > $lef.new
mv $lef.new $lef
awk '/^ *OBS/,/^ *END$/' $lef | grep -A1 "LAYER M3 ;" | grep -q "RECT  0 0 "
