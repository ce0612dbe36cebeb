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

# Read the functional constraints without their port drivers
# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold look about 25 ps better at the top than it is.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
read_spef $out_dir/${design}_$corner.spef
set_propagated_clock [all_clocks]

# Leave the source latency out, since the model includes it
set_clock_latency -source 0 [all_clocks]

# Write the late model
set late_file $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $late_file

# Time the block again as write_timing_model did
# write_timing_model sets the derates and port loads aside and keeps only the
# latest arrival at each output. The early model takes the earliest arrivals
# of the same timing, so the derates and loads are removed here too.
unset_timing_derate
set_load 0 [all_outputs]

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

# Keep the earliest and the latest delay of each arc and output edge
set delays {}
proc keep {key side delay} {
  set key [concat $key $side]
  if {![dict exists $::delays $key] || ($side eq "max" ? $delay > [dict get $::delays $key] : $delay < [dict get $::delays $key])} {
    dict set ::delays $key $delay
  }
}

# Measure each output from the clock edges that launch it
# The path tags name the launching clock and edge, which write_timing_model
# makes one arc of.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_ports [get_name $clock] [get_full_name $source]
  }
}
puts "Measuring the earliest and latest arrivals at the outputs"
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

# Measure each input to output arc from its input's edge
# Remove the input's hold exceptions first, because they drop its earliest
# paths before they reach the output.
foreach table $tables {
  lassign $table number pin related type
  if {$type ne "combinational" || [dict exists $delays [list $pin $related $type rise max]]} continue
  unset_path_exceptions -hold -from [get_ports $related]
  foreach side {min max} {
    foreach end [find_timing_paths -from [get_ports $related] -to [get_ports $pin] -path_delay $side -unconstrained -group_path_count 8 -endpoint_path_count 8] {
      set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
      set delay [sta::time_sta_ui [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]]
      keep [list $pin $related $type $edge] $side $delay
    }
  }
}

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

# Move each delay table from the latest to the earliest arrival
# The table keeps its load index, its slope and its transition table. Its
# value at the pin's own load must first equal the latest arrival found
# above, which shows that both come from the same timing.
set moved {0 ""}
set deviation 0
foreach table $tables {
  lassign $table number pin related type edge capacitance index values
  set key [list $pin $related $type $edge]
  require {[dict exists $delays [concat $key max]] && [dict exists $delays [concat $key min]]} \
    "no earliest or latest $edge arrival at $pin from $related for its $type arc"
  set late [dict get $delays [concat $key max]]
  set early [dict get $delays [concat $key min]]
  set modelled [table_value $index $values $capacitance]
  require {abs($modelled - $late) < 0.5} \
    "the late model gives [format %.2f $modelled] ps at $pin from $related ($edge), the timing [format %.2f $late] ps"
  set deviation [expr {max($deviation, abs($modelled - $late))}]
  set shifted [lmap value $values {format %.5f [expr {$value + $early - $late}]}]
  regexp {^\s*} [lindex $lines $number] indent
  lset lines $number "${indent}values(\"[join $shifted ,]\");"
  if {$late - $early > [lindex $moved 0]} {
    set moved [list [expr {$late - $early}] "$pin from $related ($edge)"]
  }
}

# Write the early model beside the late one
set early_file $out_dir/${design}_${corner}_early.lib
require {[regsub {^library \((\S+)\)} [lindex $lines 0] "library (${design}_${corner}_early)" first]} \
  "the late model does not begin with its library name"
lset lines 0 $first
set stream [open $early_file w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "The late tables give the latest arrivals within [format %.3f $deviation] ps at the pins' own loads"
puts "Wrote $early_file: [llength $tables] delay tables moved to the earliest arrival, at most [format %.1f [lindex $moved 0]] ps earlier at [lindex $moved 1]"
