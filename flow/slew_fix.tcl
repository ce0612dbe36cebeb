# Slew fix on the routed database

source flow/settings.tcl
source flow/common.tcl

set out_dir $build_dir/route

# Read the routed layout with its extracted wires at the slow and fast corners
set ::clock_tree_built 1
load_checkpoint $out_dir/final.odb $repair_corners
set_propagated_clock [all_clocks]
foreach corner $repair_corners {
  read_spef -corner $corner $out_dir/final.spef
}

# List the pins over their slew limit
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "*VIOLATED*" $line]} {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
        close $stream
        require {0} "slew fix: unparsed line in $file: $line"
      }
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# Swap each violating net's driver to its SLVT twin
# The flavours share footprint and pins, so the routed wires stay as they are.
set violators [slew_violators $out_dir/slew_before.rpt]
puts "slew fix: [llength $violators] pins over the limit"
set swapped {}
foreach name $violators {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  require {[llength $drivers] == 1} "slew fix: $name has [llength $drivers] drivers"
  set inst [get_cells -of_objects [lindex $drivers 0]]
  if {[dict exists $swapped [get_full_name $inst]]} {
    continue
  }
  set master [get_property $inst ref_name]
  set twin [regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL}]
  require {$twin ne $master} "slew fix: the driver [get_full_name $inst] of $name is $master, which has no faster flavour"
  require {[llength [get_lib_cells */$twin]] > 0} "slew fix: no cell $twin"
  replace_cell $inst $twin
  dict set swapped [get_full_name $inst] "$master $twin"
  puts "slew fix: [get_full_name $inst] $master to $twin for $name"
}

# Check the limit again and keep the layout only when it holds
set left [slew_violators $out_dir/slew_after.rpt]
require {[llength $left] == 0} "slew fix: [llength $left] pins still over the limit: [join $left {, }]"
foreach corner $repair_corners {
  set scene [sta::find_scene $corner]
  puts [format "slew fix: %s setup %.1f ps, hold %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
set stream [open $out_dir/slew_swaps.txt w]
dict for {name change} $swapped {
  puts $stream "$name $change"
}
close $stream
write_db $out_dir/final.odb
puts "slew fix: [dict size $swapped] drivers swapped"
