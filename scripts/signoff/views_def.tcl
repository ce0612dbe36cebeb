# DEF read back

source flow/settings.tcl
source flow/common.tcl

set views $::env(VIEWS_DIR)
set out $::env(OUT)
set def $views/$design.def
puts "Reading the DEF $def"

# Stop at the first view fault
proc refuse {message} {
  puts "FAIL: views: $message"
  exit 1
}

foreach file [list $def $out/lef_pins.tsv] {
  if {![file exists $file] || [file size $file] == 0} {
    refuse "$file is missing or empty"
  }
}

# Read the layout
read_physical_views
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "die %.3f by %.3f um, %d instances" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] [llength [$block getInsts]]]

# Check that every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  refuse "$unplaced instances of the DEF are not placed"
}

# Compare the pins with the LEF abstract's
set pins {}
set stream [open $out/lef_pins.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name direction edge layer x y
  dict set pins $name [list $layer $x $y]
}
close $stream
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    refuse "pin $name of the DEF is not in the LEF"
  }
  set boxes [lmap bpin [$bterm getBPins] {$bpin getBoxes}]
  set boxes [concat {*}$boxes]
  if {[llength $boxes] != 1} {
    refuse "pin $name has [llength $boxes] shapes in the DEF"
  }
  set box [lindex $boxes 0]
  lassign [dict get $pins $name] layer x y
  set center_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set center_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[[$box getTechLayer] getName] ne $layer || abs($center_x - $x) > 0.001 || abs($center_y - $y) > 0.001} {
    refuse [format "pin %s is on %s at (%.3f, %.3f) in the DEF and on %s at (%.3f, %.3f) in the LEF" \
      $name [[$box getTechLayer] getName] $center_x $center_y $layer $x $y]
  }
  incr count
}
if {$count != [dict size $pins]} {
  refuse "the DEF has $count signal pins and the LEF [dict size $pins]"
}
puts "$count signal pins on the same layers and places as in the LEF"
puts "PASS: views: DEF"
