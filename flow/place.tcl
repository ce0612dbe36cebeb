# Placement

source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl

set out_dir $build_dir/place
file mkdir $out_dir

# Read the power grid with the slow corner and the flow constraints
load_checkpoint $build_dir/pdn/pdn.odb $place_corner
set_dont_use $dont_use_cells

# Swap the flops for scan flops before the placer sees them
swap_scan_flops

# Place cells with the pins free, then the pins beside their cells
# A grade in another release's slot takes that release's pins as they are.
if {[info exists slot_file]} {
  source flow/slot.tcl
  place_slot_pins $slot_file
} else {
  global_placement -skip_io -density $place_density
  constrain_pins
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer
}

# Place for timing
global_placement -timing_driven -density $place_density

# Move a grade's per-channel counts beside their reorder macros
if {[info exists count_band_depth_um]} {
  source flow/count_band.tcl
}

# Add the spare cells of a grade that has them
if {[info exists spare_grid]} {
  source flow/spares.tcl
  insert_spare_cells
}

# Stitch the scan chains by location
stitch_scan_chains $out_dir/scan_chains.tsv
estimate_parasitics -placement

# Buffer the ports
buffer_ports -inputs -outputs

# Give each constant load a tie cell of its own
# Synthesis leaves one tie cell of each kind, whose net ran along the whole
# south edge to the buffers of the constant outputs and broke the slew limit.
foreach tie [list $synth_tie_low $synth_tie_high] {
  repair_tie_fanout -separation 1 [join $tie /]
}

# Repair slew, capacitance and fanout
repair_design
detailed_placement
check_placement -verbose
write_db $out_dir/placed.odb

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/worst_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out_dir/worst_paths.rpt
report_tns > $out_dir/summary.rpt
report_wns >> $out_dir/summary.rpt
report_design_area >> $out_dir/summary.rpt
puts [exec cat $out_dir/summary.rpt]

# Write a DEF for the picture
write_def $out_dir/placed.def
