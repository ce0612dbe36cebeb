# Placement of the per-channel counts

set database $::env(DATABASE)
puts "Measuring the counts' distance from the reorder macros in $database"

# The late change's placement target, in um
set distance_limit_um 50.0

# Stop when a figure cannot be measured
proc refuse {message} {
  puts "FAIL: count_placement: $message"
  exit 1
}

if {![file exists $database]} {
  refuse "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each link's reorder macros and count registers
set macros {}
set counts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_link\[(\d+)\]\.u_tracker\.u_buffer\..*u_macro$} $name -> link] && [[$inst getMaster] isBlock]} {
    dict lappend macros $link $inst
  } elseif {[regexp {^u_regs\.u_counters\.u_link\[(\d+)\]\.u_channels\.} $name -> link] && \
      [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict lappend counts $link $inst
  }
}
if {[dict size $counts] == 0} {
  refuse "the database has no per-channel count registers"
}

# Measure each register's distance from its link's macros
set worst 0.0
set worst_name ""
set total 0
dict for {link registers} $counts {
  if {![dict exists $macros $link] || [llength [dict get $macros $link]] != 4} {
    refuse "link $link does not have four reorder macros"
  }
  set boxes [lmap macro [dict get $macros $link] {$macro getBBox}]
  set link_worst 0.0
  foreach inst $registers {
    if {![$inst isPlaced]} {
      refuse "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach macro_box $boxes {
      set dx [expr {max(0, [$macro_box xMin] - $x, $x - [$macro_box xMax])}]
      set dy [expr {max(0, [$macro_box yMin] - $y, $y - [$macro_box yMax])}]
      set distance [expr {hypot($dx, $dy) / $dbu}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set link_worst [expr {max($link_worst, $nearest)}]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [string map {\\ {}} [$inst getName]]
    }
    incr total
  }
  puts [format "link %d: %d count registers, farthest %.1f um from the reorder macros" $link [llength $registers] $link_worst]
}
puts [format "count_placement_um %.1f (limit %.1f) at %s" $worst $distance_limit_um $worst_name]
if {$worst > $distance_limit_um} {
  puts [format "FAIL: count_placement: %s lies %.1f um from its link's reorder macros, over %.1f" $worst_name $worst $distance_limit_um]
  exit 1
}
puts [format "PASS: count_placement: %d count registers within %.1f um of their link's reorder macros" $total $distance_limit_um]
