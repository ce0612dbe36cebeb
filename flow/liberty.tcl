# Timing models of one corner

source flow/settings.tcl
source flow/common.tcl

set out_dir $build_dir/finish
set corner $::env(CORNER)

# Read the routed design and its parasitics at this corner alone
# With several corners in one session, the fast model takes the slow
# clock-to-output times, which would hide hold misses at the top.
read_db $build_dir/route/final.odb
read_timing_views $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $out_dir/${design}_$corner.spef
set_propagated_clock [all_clocks]

# Leave the source latency out, since the model includes it
set_clock_latency -source 0 [all_clocks]

# Take each port driver's delay into a lumped load off the wires behind it
# The chip times its own driver into the model's pin, a lumped load, so the
# model must not count the constraints' driver again. The driver stays for
# its slew, which sets the delay of the first cells behind the port: without
# it the clock trees are 5 ps (core_clk) and 21 ps (apb_clk) faster at SS.
# Each wire from an input port keeps its delays over the extracted wires,
# the earliest with the pins' smaller capacitance as in flat timing, less the
# driver's delay into the pin's capacitance, which the chip will add. That
# delay comes from the lumped_cap calculator, before the default is set back.
proc port_wire_delays {} {
  set delays {}
  foreach port [all_inputs] {
    set pin [sta::get_port_pin_error port $port]
    foreach edge [get_timing_edges -from $pin] {
      set wire [list [get_full_name $port] [get_full_name [get_property $edge to_pin]]]
      foreach side {min max} {
        foreach transition {rise fall} {
          dict set delays $wire $side $transition [get_property $edge delay_${side}_$transition]
        }
      }
    }
  }
  return $delays
}
set extracted [port_wire_delays]
set_delay_calculator lumped_cap
set lumped [port_wire_delays]
set_delay_calculator dmp_ceff_elmore
dict for {wire delays} $extracted {
  lassign $wire port load
  foreach side {min max} {
    foreach transition {rise fall} {
      set delay [expr {[dict get $delays $side $transition] - [dict get $lumped $wire max $transition]}]
      set_assigned_delay -net -$side -$transition -from [get_ports $port] -to [get_pins $load] $delay
    }
  }
  if {$port in {core_clk apb_clk}} {
    puts [format "Driver of %s: %.1f ps into the lumped load, %.1f ps over the wire to %s" \
      $port [dict get $lumped $wire max rise] [dict get $delays max rise] $load]
  }
}

# Write the late model
# Nothing may time the outputs before this, because the reduced parasitics
# would keep the constraints' port loads, which write_timing_model leaves out.
set late_file $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $late_file

# List the delay tables of the late model
puts "Reading the delay tables of $late_file"
set stream [open $late_file]
set lines [split [read $stream] \n]
close $stream
set tables {}
set pin ""
set table_edge ""
for {set number 0} {$number < [llength $lines]} {incr number} {
  set line [lindex $lines $number]
  if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    set capacitance ""
  } elseif {$pin ne "" && $capacitance eq "" && [regexp {^\s*capacitance : (\S+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "(.+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table_edge]} {
    set index {}
  } elseif {$table_edge ne "" && [regexp {^\s*index_1\("(.*)"\);} $line -> text]} {
    set index [split [string map {" " ""} $text] ,]
  } elseif {$table_edge ne "" && [regexp {^\s*values\("(.*)"\);} $line -> text]} {
    if {$type in {rising_edge falling_edge combinational}} {
      lappend tables [list $number $pin $related $type $table_edge $capacitance $index [split $text ,]]
    }
    set table_edge ""
  }
}
require {[llength $tables] > 0} "the late model $late_file has no delay table"
puts "[llength $tables] delay tables of clock to output and input to output arcs"

# Time the block again as write_timing_model did
# write_timing_model sets the derates aside and keeps only the latest arrival
# at each output. The early model takes the earliest arrivals of the same
# timing, so the derates are removed here too. The inputs' hold exceptions
# go as well, because they drop the earliest paths to the outputs.
unset_timing_derate
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_ports [get_name $clock] [get_full_name $source]
  }
}
set through {}
foreach table $tables {
  lassign $table number pin related type
  if {$type eq "combinational"} {
    dict lappend through $related $pin
  }
}
dict for {related pins} $through {
  unset_path_exceptions -hold -from [get_ports $related]
}

# Measure the earliest and the latest delay of each arc and output edge
# The path tags name the launching clock and edge, which write_timing_model
# makes one arc of. An input to output arc counts from the input's edge.
proc keep {key side delay} {
  upvar delays delays
  set key [concat $key $side]
  if {![dict exists $delays $key] || ($side eq "max" ? $delay > [dict get $delays $key] : $delay < [dict get $delays $key])} {
    dict set delays $key $delay
  }
}
proc measure {} {
  global clock_ports through
  set delays {}
  sta::find_timing
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
    foreach side {min max} {
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[regexp {^\S+ \S+ \S+ unclocked } $tag]} continue
          require {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src } $tag -> clock mark]} "cannot read the path tag '$tag' at $name"
          set launch [expr {$mark eq "^" ? "rise" : "fall"}]
          set delay [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $launch]}]]
          foreach clock_port [dict get $clock_ports $clock] {
            keep [list $name $clock_port [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}] $edge] $side $delay
          }
        }
        $paths finish
      }
    }
  }
  dict for {related pins} $through {
    foreach side {min max} {
      foreach end [find_timing_paths -from [get_ports $related] -to [get_ports [lsort -unique $pins]] -path_delay $side -unconstrained -group_path_count 1000 -endpoint_path_count 8] {
        set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
        keep [list [get_full_name [$end pin]] $related combinational $edge] $side $delay
      }
    }
  }
  return $delays
}

# Measure without port loads, as write_timing_model did, then at the constraints' loads
# The reduced parasitics of the output nets keep the port load that they were
# made with, so the parasitics are read again once the loads are back.
puts "Measuring the earliest and latest arrivals at the outputs"
set loads {}
foreach port [all_outputs] {
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui $load]
}
set_load 0 [all_outputs]
set unloaded [measure]
dict for {name load} $loads {
  set_load $load [get_ports $name]
}
read_spef $out_dir/${design}_$corner.spef
set loaded [measure]

# Interpolate a delay table at one load, straight beyond its ends
proc table_value {index values load} {
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Move each delay table to the latest and to the earliest arrival
# A table's value at the pin's own load must first equal the latest arrival
# without a port load, which shows that both come from the same timing. The
# table then keeps its load index, its slope and its transition table, and
# is moved to pass through the latest or the earliest arrival at the pin's
# own load and the constraints' load. At that load the slope alone misses
# the resistance of the wire to the pin, by up to 1 ps at SS.
set late_lines $lines
set early_lines $lines
set moved {0 ""}
set deviation 0
set anchored 0
foreach table $tables {
  lassign $table number pin related type edge capacitance index values
  set key [list $pin $related $type $edge]
  foreach arrivals [list $loaded $unloaded] {
    require {[dict exists $arrivals [concat $key max]] && [dict exists $arrivals [concat $key min]]} \
      "no earliest or latest $edge arrival at $pin from $related for its $type arc"
  }
  set modelled [table_value $index $values $capacitance]
  set unloaded_late [dict get $unloaded [concat $key max]]
  require {abs($modelled - $unloaded_late) < 0.5} \
    "the late model gives [format %.2f $modelled] ps at $pin from $related ($edge), the timing [format %.2f $unloaded_late] ps"
  set deviation [expr {max($deviation, abs($modelled - $unloaded_late))}]

  set at_load [table_value $index $values [expr {$capacitance + [dict get $loads $pin]}]]
  set late [dict get $loaded [concat $key max]]
  set early [dict get $loaded [concat $key min]]
  set anchored [expr {max($anchored, abs($late - $at_load))}]
  regexp {^\s*} [lindex $lines $number] indent
  lset late_lines $number "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $late - $at_load}]}] ,]\");"
  lset early_lines $number "${indent}values(\"[join [lmap value $values {format %.5f [expr {$value + $early - $at_load}]}] ,]\");"
  if {$late - $early > [lindex $moved 0]} {
    set moved [list [expr {$late - $early}] "$pin from $related ($edge)"]
  }
}
puts "The late tables give the latest arrivals within [format %.3f $deviation] ps at the pins' own loads"

# Write both models
set early_file $out_dir/${design}_${corner}_early.lib
require {[regsub {^library \((\S+)\)} [lindex $lines 0] "library (${design}_${corner}_early)" first]} \
  "the late model does not begin with its library name"
lset early_lines 0 $first
foreach {file content} [list $late_file $late_lines $early_file $early_lines] {
  set stream [open $file w]
  puts -nonewline $stream [join $content \n]
  close $stream
}
puts "Wrote $late_file: [llength $tables] delay tables moved by at most [format %.2f $anchored] ps to the latest arrival at the constraints' loads"
puts "Wrote $early_file: the same tables at the earliest arrival, at most [format %.1f [lindex $moved 0]] ps earlier at [lindex $moved 1]"
