# deliberate test bug: one per-channel count register is moved 100 um from the reorder macros
# check: make signoff-count-placement FINAL=build/pickering_pec_eco/tree/build/pickering_pec/route/final.odb
# says: FAIL: count_placement
# needs: build/pickering_pec_eco/tree/build/pickering_pec/route/final.odb

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![string match {u_regs.u_counters.u_link*u_channels.count*} [string map {\\ {}} [$inst getName]]]} continue
  lassign [$inst getLocation] x y
  set step [expr {$y > $middle ? -100 * $dbu : 100 * $dbu}]
  $inst setLocation $x [expr {$y + $step}]
  break
}
write_db $::env(DATABASE)
