# Post-route fix of the ECO

source flow/settings.tcl
source flow/common.tcl
source flow/eco_route.tcl

set out_dir $::env(ECO_OUT)/route

# Read the routed ECO with its extracted wires at the slow and fast corners
# Repair takes the trees of the nets that it changes from placement, and
# their estimates too. The global router has no routes for nets that have
# wires: repair on its estimates stopped on u_regs.u_counters.snapshot_enable,
# whose tree from global routes reached one of its five pins (RSZ-0074), and
# with the detailed routes as the source it crashed in the same tree builder.
# The placement source with the SPEF read first passes, where estimating the
# placement parasitics over the SPEF stopped with EST-0104.
set ::clock_tree_built 1
load_checkpoint $out_dir/eco_routed.odb $repair_corners
set_propagated_clock [all_clocks]
set_thread_count $route_threads
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/eco_routed.spef
}
est::set_parasitics_src placement
report_slack "routed"
report_check_types -max_slew -violators

# List the frozen layout's cells, which keep their masters
set frozen_names {}
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(FROZEN_DB)
foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
  dict set frozen_names [$inst getName] 1
}
odb::dbDatabase_destroy $frozen_db

# Repair slew, setup and hold on the extracted wires with buffers only
# The slew and setup margins are the flow's, so that sign-off's own
# extraction, which reads a few picoseconds apart, still passes. Buffers
# that the ECO added may be resized; frozen cells get their masters back.
remove_fillers
set cells {}
set masters {}
set before {}
foreach inst [$block getInsts] {
  lappend cells [$inst getName]
  dict set before [$inst getName] [$inst getMaster]
  if {[dict exists $frozen_names [$inst getName]]} {
    dict set masters [$inst getName] [$inst getMaster]
  }
}
set_dont_use [get_lib_cells *]
unset_dont_use [get_lib_cells $eco_buffers]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin {*}$buffers_only

# Repair hold with the delay cells too
# Free for slew repair as well, the delay cells went into long nets as
# buffers, and a chain of them cost 21.5 ps of setup at SS.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin {*}$buffers_only
set restored 0
dict for {name master} $masters {
  set inst [$block findInst $name]
  require {$inst ne "NULL"} "repair keeps cell [string map {\\ {}} $name]"
  if {[$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}
set added [expr {[llength [$block getInsts]] - [llength $cells]}]
puts "eco: repair added $added buffers; $restored frozen cells given their own master back"
report_slack "repaired, changed nets estimated"

# Legalize the new and resized buffers with every other cell held
set held {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] eq $master} {
    lappend held $name
  }
}
hold_cells $held LOCKED
detailed_placement
hold_cells $held PLACED
check_placement -verbose

# Route every signal net again
# With the other nets' wires kept, the detailed router found no access point
# for a pin of a changed net (DRT-1231 on u_regs.channel_words[38] SE), as
# the ECO's own routing had with the frozen wires kept.
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [$net getName]
  }
}
set rerouted [destroy_wires $signal_nets "every signal net"]
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out_dir/congestion_fix.rpt
fill_rows
lassign [route_in_detail $out_dir/drc.rpt] violations access_nets
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"
puts "eco: the fix routed $rerouted nets anew, [llength $access_nets] of them again for pin access"
write_db $out_dir/final.odb

# Report the slack on extracted wires
extract_and_report $out_dir/final.spef $out_dir/slack.txt [list \
  "routing_violations $violations" "antenna_violations $antennas" \
  "fix_buffers $added" "fix_rerouted_nets $rerouted" "access_rerouted_nets [llength $access_nets]"]
report_check_types -max_slew -violators
