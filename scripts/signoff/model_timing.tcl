# Port timing of the block, flat or through its model

source flow/settings.tcl
source flow/common.tcl

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set level $::env(LEVEL)
set out $::env(OUT)
puts "Timing the ports at [string toupper $corner] on the $level view"

# Stop when a figure cannot be measured
proc refuse {message} {
  puts "FAIL: model_timing $::level $::corner: $message"
  exit 1
}

set sdc $views/${design}_func.sdc
set late_model $views/${design}_$corner.lib
set early_model $views/${design}_${corner}_early.lib
foreach file [list $sdc $views/$design.v $views/$design.lef $late_model $early_model $views/${design}_$corner.spef] {
  if {![file exists $file] || [file size $file] == 0} {
    refuse "$file is missing or empty"
  }
}

# Split the functional constraints into port clocks and the rest
# The port budgets are left out, so that every figure counts from the clock
# edge at the port. The model is timed without the block's derates, as it
# was written.
set port_clocks {}
set constant {}
set kept $out/func_$level.sdc
set stream [open $sdc]
set written [open $kept w]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> clock port]} {
      refuse "cannot read '$line' from the functional constraints"
    }
    dict set port_clocks $port $clock
    continue
  }
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]$} $line -> port]} {
    lappend constant $port
  }
  if {$level eq "model" && [string match set_timing_derate* $line]} continue
  puts $written $line
}
close $stream
close $written

# Read the routed netlist with its parasitics, or the models in a wrapper
# The late model times the latest paths and the early one the earliest, as
# the chip reads them.
if {$level eq "flat"} {
  read_physical_views
  read_timing_views $corner
  read_verilog $views/$design.v
  link_design $design
  read_sdc $kept
  read_spef $views/${design}_$corner.spef
} else {
  read_lef $tech_lef
  read_lef $views/$design.lef
  read_timing_views $corner
  read_liberty -max $late_model
  read_liberty -min $early_model

  # Declare the wrapper's ports as the netlist declares the block's
  set declarations {}
  set stream [open $views/$design.v]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations]} {
      break
    }
  }
  close $stream
  if {[llength $declarations] == 0} {
    refuse "cannot read the port declarations of $views/$design.v"
  }
  set wrapper $out/${design}_model_top.v
  set stream [open $wrapper w]
  puts $stream "module ${design}_model_top ([join [lmap entry $declarations {lindex $entry 2}] {, }]);"
  foreach entry $declarations {
    lassign $entry direction range name
    puts $stream "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
  }
  puts $stream "  $design u_block ([join [lmap entry $declarations {string cat .[lindex $entry 2] ( [lindex $entry 2] )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${design}_model_top
  read_sdc $kept
}

# Collect the clock ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_names [lmap port [get_ports *] {get_full_name $port}]

# Keep the worst figure of each kind
set figures {}
proc keep {port kind related value worst} {
  set key [list $port $kind $related]
  set value [sta::time_sta_ui $value]
  if {![dict exists $::figures $key] || [expr {$worst eq "max" ? $value > [dict get $::figures $key] : $value < [dict get $::figures $key]}]} {
    dict set ::figures $key $value
  }
}

# Measure the outputs from the clock edge, before any input launches
# An output's figures are its latest and earliest arrivals from the edge.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  if {![dict exists $port_clocks $name]} continue
  set_output_delay 0 -clock [get_clocks [dict get $port_clocks $name]] $port
}
proc measure_outputs {kind} {
  foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach side {max min} {
        foreach end [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 100 -endpoint_path_count 1] {
          keep $name ${kind}_$side [get_name $clock] [$end data_arrival_time] $side
        }
      }
    }
  }
}
measure_outputs output

# Launch every input at its clock's edge, the asynchronous ones at the first clock's
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $constant} continue
  set clock [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : [get_name [lindex [all_clocks] 0]]}]
  set_input_delay 0 -clock [get_clocks $clock] $port
}

# Measure the inputs as write_timing_model does
# An input's setup figure is its latest arrival less the capturing clock's
# latency plus the setup time, and its hold figure the clock's latency less
# the earliest arrival plus the hold time. A path to an output port gives
# its delay.
proc measure_inputs {setup hold through} {
  global clock_ports constant port_names through_ports
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in $constant} continue
    foreach clock [all_clocks] {
      foreach side {max min} {
        foreach end [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
          set end_pin [get_full_name [$end pin]]
          set arrival [$end data_arrival_time]
          if {$end_pin in $port_names} {
            if {$side eq "max"} {
              keep $name $through $end_pin $arrival max
              dict set through_ports $name $port
            }
            continue
          }
          set latency [$end target_clk_delay]
          set check [$end margin]
          if {$side eq "max"} {
            keep $name $setup [get_name $clock] [expr {$arrival - $latency + $check}] max
          } else {
            keep $name $hold [get_name $clock] [expr {$latency - $arrival + $check}] max
          }
        }
      }
    }
  }
}
set through_ports {}
measure_inputs setup hold through

# Measure every port again without derates, as the models are written
# The earliest path from an input to an output is measured once the input's
# hold exceptions are removed, because they drop it before it reaches the
# output. The inputs then stop launching, so that the outputs are measured
# from the clock edge alone.
unset_timing_derate
measure_inputs nominal_setup nominal_hold nominal_through_max
dict for {name port} $through_ports {
  unset_path_exceptions -hold -from $port
  foreach end [find_timing_paths -from $port -to [get_ports -filter "direction == output"] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    keep $name nominal_through_min [get_full_name [$end pin]] [$end data_arrival_time] min
  }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $constant} continue
  set clock [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : [get_name [lindex [all_clocks] 0]]}]
  unset_input_delay -clock [get_clocks $clock] $port
}
measure_outputs nominal_output

if {[dict size $figures] == 0} {
  refuse "no port has a timed path"
}
set stream [open $out/${level}_$corner.tsv w]
puts $stream [join {port figure related ps} "\t"]
dict for {key value} $figures {
  puts $stream [join [concat $key [format %.2f $value]] "\t"]
}
close $stream
puts "[dict size $figures] figures in $out/${level}_$corner.tsv"
puts "PASS: model_timing $level $corner"
