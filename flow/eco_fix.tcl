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
# that the ECO added may be resized, and frozen cells keep their masters.
remove_fillers
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set masters [frozen_masters [dict keys $frozen_names]]
set_dont_use [get_lib_cells *]
unset_dont_use [get_lib_cells $eco_buffers]
repair_around_frozen $masters $slew_margin $cap_margin $setup_margin

# Repair hold with the delay cells too
# Free for slew repair as well, the delay cells went into long nets as
# buffers, and a chain of them cost 21.5 ps of setup at SS.
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin {*}$buffers_only
check_frozen_cells $masters
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "eco: repair added $added buffers"
report_slack "repaired, changed nets estimated"

# Legalize the new and resized buffers with every other cell held
set held {}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] eq [lindex $entry 0]} {
    lappend held $name
  }
}
hold_cells $held LOCKED
detailed_placement
hold_cells $held PLACED
check_placement -verbose

# Find the cells that repair added, resized or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getMaster] [$inst getLocation]]} {
    lappend changed $inst
  }
}

# Route the changed nets globally, keeping every other net's guides
# Routed anew in detail with every other wire kept, the changed nets made
# the router rip up kept nets, and it then stopped on kept pins without an
# access point (DRT-1231, config_words[99] SI in the first round and a
# counter's SE in the second, about 20 minutes into each). Every signal net
# is therefore routed again in detail, along its guides from the ECO's own
# global route, so that the unchanged nets take the routes that repair was
# judged on. Routed anew from a fresh global route, long nets took other
# paths and their slew rose past the limit after repair.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
}
set rerouted [destroy_wires [dict keys $nets] "changed by repair"]
global_route -end_incremental -congestion_report_file $out_dir/congestion_fix.rpt
set guided 0
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [$net getName]
    if {[llength [$net getGuides]] > 0 || [$net getITermCount] + [$net getBTermCount] < 2} {
      incr guided
    }
  }
}
require {$guided == [llength $signal_nets]} "every signal net has guides after the incremental global route"
destroy_wires $signal_nets "every signal net, routed again along its guides"
fill_rows
lassign [route_in_detail $out_dir/drc.rpt $eco_fix_route_rounds] violations access_nets
set antennas [check_antennas -report_file $out_dir/antenna.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"
puts "eco: [llength $changed] cells changed, $rerouted nets routed anew globally, [llength $access_nets] routed again for pin access"
write_db $out_dir/final.odb

# Report the slack on extracted wires
extract_and_report $out_dir/final.spef $out_dir/slack.txt [list \
  "routing_violations $violations" "antenna_violations $antennas" \
  "fix_buffers $added" "fix_changed_cells [llength $changed]" "fix_global_rerouted_nets $rerouted" \
  "access_rerouted_nets [llength $access_nets]"]
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Run a second round on the result, at the limits themselves
# Nothing of it is written. It shows whether the fix converged.
set cells [llength [$block getInsts]]
set_dont_use [get_lib_cells *]
unset_dont_use [get_lib_cells [concat $eco_buffers $hold_delay_cells]]
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 {*}$buffers_only
repair_timing -hold -hold_margin 0 {*}$buffers_only
set second [expr {[llength [$block getInsts]] - $cells}]
puts "eco: a second round at the limits would add $second buffers"
set summary [open $out_dir/slack.txt a]
puts $summary "second_round_buffers $second"
close $summary
