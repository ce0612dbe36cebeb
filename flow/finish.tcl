# Layout hand-off views

source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl

set out_dir $build_dir/finish
file mkdir $out_dir

# Read the routed design
read_db $build_dir/route/final.odb
read_timing_views $place_corner
set block [ord::get_db_block]

# Write the DEF and the netlist without physical-only cells
write_def $out_dir/$design.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$design.v

# Write the LEF abstract, open over the monitor keep-out on M1 to M5
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
source flow/lef_keepout.tcl

# Give KLayout the LEFs that the layout was made with
# The platform's technology file brings the layer map. Its LEF list is
# replaced by absolute paths, because KLayout counts relative ones from the
# DEF's folder and would otherwise stream the GDS without its vias.
set lefs [list $tech_lef]
set cell_gds {}
foreach vt $vt_flavours {
  set tag [dict get $vt_tags $vt]
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach master $macro_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
set stream [open $platform_dir/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
set entries [join [lmap file $lefs {string cat <lef-files> [file normalize $file] </lef-files>}] ""]
require {[regsub {<lef-files>.*?</lef-files>} $technology $entries technology] == 1} "the platform's technology file lists its LEFs in one place"
set stream [open $out_dir/klayout.lyt w]
puts -nonewline $stream $technology
close $stream

# Stream the GDS, with the cells kept as instances
# The memory macros have no layout in the kit, so their cells stay empty.
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$out_dir/$design.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$out_dir/$design.gds \
  -rd tech_file=$out_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Trace the scan chains in the final netlist
# Repair may have put buffers into a chain, never taken a flop out or moved
# one, so the order must equal the one stitched at placement.
set chains [trace_scan_chains]
write_scan_chains $chains $out_dir/scan_chains.tsv
set stitched {}
set stream [open $build_dir/place/scan_chains.tsv]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "chain*" $line]} continue
  lassign [split $line "\t"] chain clock position name
  dict lappend stitched $chain $name
}
close $stream
foreach entry $chains {
  lassign $entry chain clock members
  require {[lmap member $members {lindex $member 0}] eq [dict get $stitched $chain]} "chain $chain keeps its stitched order"
}

# Extract parasitics and write them for each corner
# The kit has one set of extraction rules, so the corners share one result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
foreach corner [dict keys $corner_suffix] {
  write_spef $out_dir/${design}_$corner.spef
}
