# Routing

source flow/settings.tcl
source flow/common.tcl

set out_dir $build_dir/route
file mkdir $out_dir

# Read the clock tree at the slow and fast corners, with the tree built
set ::clock_tree_built 1
load_checkpoint $build_dir/cts/cts.odb $repair_corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_thread_count $route_threads
set block [ord::get_db_block]

# Route signals and clocks on their layers
# The layer adjustments are set here, after placement, so that the placer
# never reads them.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out_dir/congestion.rpt -verbose

# Repair slew, setup and hold against the global routes
# Slew keeps a margin: without one, 11 pins that met the limit here were up
# to 0.351 ns against 0.32 once routed and extracted.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize the repairs and reroute the nets that moved
global_route -start_incremental
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
foreach corner $repair_corners {
  set scene [sta::find_scene $corner]
  puts [format "route: at global route, %s setup %.1f ps, hold %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# Repair antennas against the global routes
repair_antennas -iterations $antenna_iterations
check_placement

# Fill every empty site of the rows before the detailed route
# Decap cells placed after routing can break spacing to the wires, so the
# router must see them. Each threshold flavour has its own implant, so the
# filler placer needs fill cells of every flavour to match each gap.
set fill_masters {}
foreach vt $vt_flavours {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_[dict get $vt_tags $vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement

# Route in detail
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

# Check antennas on the final wires
set antennas [check_antennas -report_file $out_dir/antenna.rpt]

# Count the router's violations
set violations 0
set report [open $out_dir/drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "route: $violations routing violations, $antennas antenna violations"

write_db $out_dir/final.odb

# Report the slack on extracted wires
# Extraction follows the writing of the database, because it drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out_dir/final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/final.spef
}
set summary [open $out_dir/slack.txt w]
foreach corner $repair_corners {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  puts [format "route: extracted, %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  puts $summary [format "%s setup_ps %.1f hold_ps %.1f" $corner $setup $hold]
}
puts $summary "routing_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
