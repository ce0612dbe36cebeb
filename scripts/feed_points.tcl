# Feed points of the chip grid

source flow/settings.tcl

set database $::env(DATABASE)
set output $::env(OUTPUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# List each crossing of a chip strap with a supply pin of its net
set lines {}
set total 0
dict for {net offset} $chip_strap_offsets {
  set points {}
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    puts "FAILED: no supply pin $net in $database"
    exit 1
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      for {set x $offset} {$x < $die_width} {set x [expr {$x + $chip_strap_pitch}]} {
        if {$x * $dbu < [$box xMin] || $x * $dbu > [$box xMax]} continue
        lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    puts "FAILED: no chip strap crosses a pin of $net"
    exit 1
  }
  puts "feed points: [llength $points] on $net"
  incr total [llength $points]
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

# Write them as the analysis's sources
set file [open $output w]
puts $file "# Feed points of the chip grid, written by scripts/feed_points.tcl from the"
puts $file "# power grid database. Regenerate with 'make feed-points'; do not edit."
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "feed points: $total written to $output"
