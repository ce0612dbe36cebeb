# Clock paths of the ECO registers

source flow/settings.tcl
source flow/common.tcl

set database $::env(DATABASE)
set spef $::env(SPEF)
set frozen_database $::env(FROZEN_DATABASE)
set output $::env(OUTPUT)
puts "Tracing the core clock at SS: $database with $spef"

# Stop when a figure cannot be measured
proc refuse {message} {
  puts "FAIL: eco_clock_paths: $message"
  exit 1
}

# Print a line and keep it in the report
proc say {line} {
  puts $line
  puts $::report_stream $line
}

foreach file [list $database $spef $frozen_database constraints/func.sdc] {
  if {![file exists $file]} {
    refuse "$file is missing"
  }
}
set report_stream [open $output w]

# List the frozen layout's cells
# Given the frozen layout itself, only its own registers are traced.
set eco [expr {[file normalize $database] ne [file normalize $frozen_database]}]
set frozen_names {}
if {$eco} {
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $frozen_database
  foreach inst [[[$frozen_db getChip] getBlock] getInsts] {
    dict set frozen_names [string map {\\ {}} [$inst getName]] 1
  }
  odb::dbDatabase_destroy $frozen_db
  puts "Read [dict size $frozen_names] cells of the frozen layout $frozen_database"
}
proc is_new {inst} {
  return [expr {$::eco && ![dict exists $::frozen_names [get_full_name $inst]]}]
}

# Read the slow corner, the layout and its parasitics
read_timing_views ss
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set clock [sta::find_clock core_clk]
if {$clock eq "NULL"} {
  refuse "the constraints define no core_clk"
}
set edge_time [dict create ^ [$clock time rise] v [$clock time fall]]

# Read the late arrival of the core clock at a pin, after its source edge
proc arrival {pin edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || ![regexp {core_clk (\^|v) \(clock prop\)} [$path tag] -> source]} {
    refuse "[get_full_name $pin] gets no propagated $edge edge of core_clk"
  }
  return [sta::time_sta_ui [expr {[$path arrival] - [dict get $::edge_time $source]}]]
}

proc is_buffer {inst} {
  set cell [$inst liberty_cell]
  return [expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# Find the driver of a pin's net, where a port's net is its term's
proc driver {pin} {
  set net [$pin net]
  if {[$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  set drivers {}
  if {$net ne "NULL"} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $drivers] != 1} {
    refuse "[get_full_name $pin] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Find the registers on the core clock and their clock pins
set clock_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
if {[dict size $clock_pins] == 0} {
  refuse "no register is clocked by core_clk"
}
proc is_gated {name} {
  return [expr {![is_buffer [[driver [dict get $::clock_pins $name]] instance]]}]
}

# Split the new registers by the copy that clocks them
# A gate copy clocks a snapshot register; a buffer copy clocks a counter.
set snapshots {}
set counters {}
dict for {name pin} $clock_pins {
  if {[is_new [$pin instance]]} {
    if {[is_gated $name]} {
      lappend snapshots $name
    } else {
      lappend counters $name
    }
  }
}
if {$eco && ([llength $snapshots] == 0 || [llength $counters] == 0)} {
  refuse "$database has [llength $snapshots] new registers behind gates and [llength $counters] on buffers; give the frozen layout as both layouts to trace it alone"
}
puts "Found [dict size $clock_pins] registers on core_clk, [llength $snapshots] new behind gates and [llength $counters] new on buffers"

# Trace the counters' outputs through buffers and inverters to snapshot inputs
# Only the added buffers and delay cells on the way are counted; an inverter
# there is part of the counts' logic.
set snapshot_inputs {}
foreach name $snapshots {
  dict set snapshot_inputs [get_full_name [[dict get $clock_pins $name] instance]]/D 1
}
set paths 0
set buffered_paths 0
set most_buffers 0
set added {}
set feeding {}
foreach name $counters {
  set register [[dict get $clock_pins $name] instance]
  set pending {}
  foreach pin [get_pins -of_objects $register -filter "direction == output"] {
    lappend pending [list $pin {}]
  }
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry pin trail
    if {[$pin net] eq "NULL"} continue
    foreach load [get_pins -quiet -of_objects [$pin net] -filter "direction == input"] {
      set inst [$load instance]
      if {[dict exists $snapshot_inputs [get_full_name $load]]} {
        incr paths
        dict set feeding [get_full_name $inst] $name
        set buffers 0
        foreach cell $trail {
          if {[is_new $cell] && [[$cell liberty_cell] is_buffer]} {
            dict set added [get_full_name $cell] [get_property $cell ref_name]
            incr buffers
          }
        }
        if {$buffers} {
          incr buffered_paths
        }
        set most_buffers [expr {max($most_buffers, $buffers)}]
      } elseif {[is_buffer $inst] && [llength $trail] < 64} {
        foreach next [get_pins -of_objects $inst -filter "direction == output"] {
          lappend pending [list $next [concat $trail [list $inst]]]
        }
      }
    }
  }
}
if {$eco && $paths == 0} {
  refuse "no counter output reaches a snapshot register's D through buffers"
}

# Break a register's clock path down at its leaf buffer and gate
# The path runs back from the clock pin through an optional gate to the
# buffer that feeds it, which for a counter is the buffer copy itself.
proc clock_stages {name} {
  set sink [dict get $::clock_pins $name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise max]
  if {$path eq "NULL"} {
    refuse "$name gets no core_clk rising edge"
  }
  set pins [$path pins]
  if {[lindex $pins 0] ne $sink} {
    refuse "the clock path of $name does not end at its clock pin"
  }
  set stages [lrange $pins 1 end]
  set gate ""
  if {![is_buffer [[lindex $stages 0] instance]]} {
    lassign $stages gate_out gate_in
    set gate [get_full_name [$gate_out instance]]
    if {[$gate_in instance] ne [$gate_out instance]} {
      refuse "the clock path of $name does not pass through gate $gate"
    }
    set stages [lrange $stages 2 end]
  }
  lassign $stages leaf_out leaf_in
  foreach pin [list $leaf_out $leaf_in] {
    if {$pin eq "" || [$pin instance] eq "NULL" || ![is_buffer [$pin instance]]} {
      refuse "the clock path of $name has no buffer ahead of its [expr {$gate eq "" ? "clock pin" : "gate $gate"}]"
    }
  }
  set leaf [$leaf_out instance]
  if {[$leaf_in instance] ne $leaf || [get_property $leaf_in direction] ne "input"} {
    refuse "the clock path of $name does not pass through [get_full_name $leaf]"
  }
  set leaf_edge [expr {[[$leaf liberty_cell] is_inverter] ? "fall" : "rise"}]
  set at_leaf_in [arrival $leaf_in $leaf_edge]
  set at_leaf_out [arrival $leaf_out rise]
  set at_sink [arrival $sink rise]
  if {$gate eq ""} {
    return [list $at_leaf_in [expr {$at_leaf_out - $at_leaf_in}] - - \
      [expr {$at_sink - $at_leaf_out}] $at_sink [get_full_name $leaf] $gate]
  }
  set at_gate_in [arrival $gate_in rise]
  set at_gate_out [arrival $gate_out rise]
  return [list $at_leaf_in [expr {$at_leaf_out - $at_leaf_in}] [expr {$at_gate_in - $at_leaf_out}] \
    [expr {$at_gate_out - $at_gate_in}] [expr {$at_sink - $at_gate_out}] $at_sink [get_full_name $leaf] $gate]
}

# Find the register that drives an output port through buffers
set registers {}
foreach inst [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $inst] 1
}
proc port_register {port} {
  set pin [driver [sta::get_port_pin $port]]
  while {![dict exists $::registers [get_full_name [$pin instance]]]} {
    set inst [$pin instance]
    if {$inst eq "NULL" || ![is_buffer $inst]} {
      return ""
    }
    set pin [driver [get_pins -of_objects $inst -filter "direction == input"]]
  }
  return [get_full_name [$pin instance]]
}

# Find the scan_out registers of the core clock
set port_registers {}
foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
  set name [port_register [get_ports $port]]
  if {$name eq ""} {
    refuse "$port is not driven through buffers by a register"
  }
  if {[dict exists $clock_pins $name]} {
    dict set port_registers $port $name
  }
}
if {[dict size $port_registers] == 0} {
  refuse "no scan_out port is driven by a register on core_clk"
}

# Pick the registers to break down
# The snapshot register that missed port skew at sign-off is followed while it
# exists, with the counter that feeds it. The frozen snapshot gate is the one
# that the ECO copies.
set rows {}
if {$eco} {
  set snapshot {u_regs.channel_words[512]$_DFF_P_}
  if {$snapshot ni $snapshots} {
    set latest [lindex [lsort -real -index 1 [lmap name $snapshots {list $name [arrival [dict get $clock_pins $name] rise]}]] end]
    set snapshot [lindex $latest 0]
  }
  if {![dict exists $feeding $snapshot]} {
    refuse "no counter output reaches $snapshot through buffers"
  }
  lappend rows "new snapshot" $snapshot "new counter" [dict get $feeding $snapshot]
}
set snapshot_gate u_regs.u_counters.u_snapshot_gate.u_icg
set gated {}
dict for {name pin} $clock_pins {
  if {![is_new [$pin instance]] && [get_full_name [[driver $pin] instance]] eq $snapshot_gate} {
    lappend gated $name
  }
}
if {[llength $gated] == 0} {
  refuse "the frozen snapshot gate $snapshot_gate clocks no frozen register"
}
lappend rows "frozen gated" [lindex [lsort -dictionary $gated] 0]
set port_register ""
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  set name [port_register [get_ports $port]]
  if {[dict exists $clock_pins $name] && ![is_new [[dict get $clock_pins $name] instance]] && ![is_gated $name]} {
    set port_register $name
    set register_port $port
    break
  }
}
if {$port_register eq ""} {
  refuse "no output port is driven by an ungated frozen register on core_clk"
}
lappend rows "frozen port" $port_register

# Report the breakdown
say "Core clock paths at SS of $database with $spef, in ps"
say ""
say [format "%-13s %9s %9s %9s %9s %9s %9s  %s" role "leaf in" "leaf buf" "to gate" gate "to CLK" latency register]
set cells {}
foreach {role name} $rows {
  lassign [clock_stages $name] leaf_in leaf_delay to_gate gate_delay to_sink latency leaf gate
  set figures [lmap value [list $leaf_in $leaf_delay $to_gate $gate_delay $to_sink $latency] {
    expr {$value eq "-" ? "-" : [format %.1f $value]}
  }]
  say [format "%-13s %9s %9s %9s %9s %9s %9s  %s" $role {*}$figures $name]
  lappend cells [format "%-13s leaf %s%s" $role $leaf [expr {$gate eq "" ? "" : ", gate $gate"}]]
}
lappend cells [format "%-13s drives %s" "frozen port" $register_port]
say ""
foreach line $cells {
  say $line
}

# Report the cells on the count-to-snapshot paths
if {$eco} {
  set masters {}
  dict for {cell master} $added {
    dict incr masters $master
  }
  say ""
  say "Count-to-snapshot paths: $paths from [llength $counters] new counter registers to [dict size $feeding] of [llength $snapshots] new snapshot registers"
  say "Paths through added buffers or delay cells: $buffered_paths, at most $most_buffers on one path"
  say "Added buffers and delay cells on them: [dict size $added] ([join [lmap {master count} [lsort -stride 2 $masters] {string cat "$count $master"}] {, }])"
}

# Report the core clock skew at the register clock pins
set latencies [lsort -real -index 1 [lmap {name pin} $clock_pins {list $name [arrival $pin rise]}]]
lassign [lindex $latencies 0] early_name early
lassign [lindex $latencies end] late_name late
say ""
say [format "core_clk skew at %d register clock pins: %.1f ps, from %.1f ps at %s to %.1f ps at %s" \
  [llength $latencies] [expr {$late - $early}] $early $early_name $late $late_name]

# Report the spread of the scan_out registers
say ""
say [format "%-13s %9s  %s" port latency register]
set port_latencies {}
dict for {port name} $port_registers {
  set latency [arrival [dict get $clock_pins $name] rise]
  lappend port_latencies $latency
  say [format "%-13s %9.1f  %s%s" $port $latency $name [expr {[is_new [[dict get $clock_pins $name] instance]] ? " (new)" : ""}]]
}
say [format "scan_out registers: %d, latency %.1f to %.1f ps, spread %.1f ps" [llength $port_latencies] \
  [tcl::mathfunc::min {*}$port_latencies] [tcl::mathfunc::max {*}$port_latencies] \
  [expr {[tcl::mathfunc::max {*}$port_latencies] - [tcl::mathfunc::min {*}$port_latencies]}]]
close $report_stream
puts "DONE: eco_clock_paths: $output"
