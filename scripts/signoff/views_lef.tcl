# LEF abstract read back

source flow/settings.tcl
source flow/common.tcl

set views $::env(VIEWS_DIR)
set out $::env(OUT)
set lef $views/$design.lef
puts "Reading the LEF abstract $lef"

# Stop at the first view fault
proc refuse {message} {
  puts "FAIL: views: $message"
  exit 1
}

# Read the kit's LEFs for the layers and the row site, then the abstract
if {![file exists $lef] || [file size $lef] == 0} {
  refuse "the LEF $lef is missing or empty"
}
read_physical_views
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  refuse "the LEF defines no macro $design"
}
if {![$master isBlock]} {
  refuse "the LEF's $design is of class [$master getType], not BLOCK"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set width [$master getWidth]
set height [$master getHeight]
if {$width <= 0 || $height <= 0} {
  refuse "the LEF's $design has no size"
}
puts [format "outline %.3f by %.3f um" [um $width] [um $height]]

# Derive the monitor keep-out as the floorplan places it
# It is a quarter of the outline's height on a side, in whole rows, in the
# northeast corner of the die.
set row_height ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findSite $site]
  if {$found ne "NULL"} {
    set row_height [$found getHeight]
    break
  }
}
if {$row_height eq ""} {
  refuse "no LEF defines the row site $site"
}
set side [expr {round($keepout_fraction * $height / $row_height) * $row_height}]
set keepout [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
puts [format "keep-out %.3f um square at (%.3f, %.3f) to (%.3f, %.3f), open on %s" \
  [um $side] {*}[lmap value $keepout {um $value}] [join $keepout_layers ", "]]

# Find whether a set of rectangles covers a box
# The box is cut into slabs at every rectangle edge in x, and each slab must
# be covered in y by the rectangles that span it.
proc covers {rectangles box} {
  lassign $box box_x0 box_y0 box_x1 box_y1
  set edges [list $box_x0 $box_x1]
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$x0 > $box_x0 && $x0 < $box_x1} { lappend edges $x0 }
    if {$x1 > $box_x0 && $x1 < $box_x1} { lappend edges $x1 }
  }
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rectangle $rectangles {
      lassign $rectangle x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set reached $box_y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reached} break
      set reached [expr {max($reached, $y1)}]
    }
    if {$reached < $box_y1} {
      return 0
    }
  }
  return 1
}

# Collect the obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outline [list 0 0 $width $height]
set whole {}
dict for {layer rectangles} $obstructions {
  if {[covers $rectangles $outline]} {
    lappend whole $layer
  }
}
puts "obstructions over the whole outline: [expr {[llength $whole] ? [join $whole {, }] : {none}}]"

# Find whether a rectangle overlaps a box by a positive area
proc overlaps {rectangle box} {
  lassign $rectangle x0 y0 x1 y1
  lassign $box box_x0 box_y0 box_x1 box_y1
  return [expr {$x0 < $box_x1 && $x1 > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0}]
}

# Check that no obstruction or pin on the keep-out layers enters the keep-out
# The chip places its monitor there and wires it on these layers, so a shape
# that only touches the keep-out's edge is allowed.
foreach layer $keepout_layers {
  if {![dict exists $obstructions $layer]} continue
  foreach rectangle [dict get $obstructions $layer] {
    if {[overlaps $rectangle $keepout]} {
      refuse [format "the LEF obstructs the monitor keep-out on %s, from (%.3f, %.3f) to (%.3f, %.3f)" \
        $layer {*}[lmap value $rectangle {um $value}]]
    }
  }
}
set used [dict keys $obstructions]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend used [$layer getName]
      if {[$layer getName] in $keepout_layers && [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
        refuse "pin [$mterm getName] has a shape in the monitor keep-out on [$layer getName]"
      }
    }
  }
}
puts "no obstruction or pin on [join $keepout_layers {, }] enters the keep-out"

# Check that the rest of the outline is obstructed on every layer in use
# The layers in use are the routing layers up to the highest one that carries
# an obstruction or a pin. The rest of the outline is the part south of the
# keep-out and the part west of it.
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set top -1
foreach layer $used {
  set top [expr {max($top, [lsearch -exact $routing $layer])}]
}
if {$top < 0} {
  refuse "the LEF has no obstruction or pin on a routing layer"
}
lassign $keepout keepout_x0 keepout_y0
set rest [list [list 0 0 $width $keepout_y0] [list 0 $keepout_y0 $keepout_x0 $height]]
set over {}
foreach layer [lrange $routing 0 $top] {
  if {![dict exists $obstructions $layer]} {
    refuse "the LEF has no obstruction on $layer"
  }
  foreach part $rest {
    if {![covers [dict get $obstructions $layer] $part]} {
      refuse [format "the LEF leaves %s open outside the monitor keep-out, within (%.3f, %.3f) to (%.3f, %.3f)" \
        $layer {*}[lmap value $part {um $value}]]
    }
  }
  if {[covers [dict get $obstructions $layer] $keepout]} {
    lappend over $layer
  }
}
puts "obstructions outside the keep-out: [join [lrange $routing 0 $top] {, }]"
puts "obstructions over the keep-out too: [expr {[llength $over] ? [join $over {, }] : {none}}]"

# Sort the pins into signals and supplies
set supplies {}
set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] $mterm
  } else {
    dict set signals [$mterm getName] $mterm
  }
}
if {[dict size $signals] == 0} {
  refuse "the LEF's $design has no signal pin"
}

# Check each signal pin's edge, layer and link band
# Symbol ports stand on the west edge in one band a link, link 0 at the top,
# and every other port on the south edge. Pins on the east and west edges
# are on the horizontal pin layer, the others on the vertical one.
set band_height [expr {($height - 2 * $core_margin * $dbu) / $links}]
set pin_list [open $out/lef_pins.tsv w]
puts $pin_list [join {pin direction edge layer x_um y_um} "\t"]
set sides {}
foreach name [lsort -dictionary [dict keys $signals]] {
  set mterm [dict get $signals $name]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend boxes $box
      }
    }
  }
  if {[llength $boxes] != 1} {
    refuse "pin $name has [llength $boxes] shapes, not one"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edges {}
  if {[$box xMin] <= 0} { lappend edges west }
  if {[$box xMax] >= $width} { lappend edges east }
  if {[$box yMin] <= 0} { lappend edges south }
  if {[$box yMax] >= $height} { lappend edges north }
  if {[llength $edges] != 1} {
    refuse "pin $name does not stand on one edge of the outline"
  }
  set edge [lindex $edges 0]
  set expected [expr {[string match phy_* $name] ? "west" : "south"}]
  if {$edge ne $expected} {
    refuse "pin $name is on the $edge edge, not the $expected edge"
  }
  set expected_layer [expr {$edge in {west east} ? $pin_hor_layer : $pin_ver_layer}]
  if {$layer ne $expected_layer} {
    refuse "pin $name is on $layer, not $expected_layer"
  }
  if {[regexp {^phy_[a-z_]+(\[(\d+)\])?$} $name -> bit index]} {
    set link [expr {$bit eq "" ? 0 : [string match *_data* $name] ? $index / 32 : $index}]
    set top [expr {$height - $core_margin * $dbu - $link * $band_height}]
    if {[$box yMin] < $top - $band_height || [$box yMax] > $top} {
      refuse "pin $name of link $link lies outside its band of the west edge"
    }
  }
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  puts $pin_list [join [list $name [string tolower [$mterm getIoType]] $edge $layer \
    [format %.3f [um $center_x]] [format %.3f [um $center_y]]] "\t"]
  dict incr sides "$edge $layer"
}
close $pin_list
dict for {place count} $sides {
  puts "$count signal pins on the [lindex $place 0] edge on [lindex $place 1]"
}

# Check the supply pins against the chip grid's landing points
# Every landing point that the IR analysis feeds must fall on a strap of the
# supply pin of its net.
set landing {}
set stream [open signoff/feed_points.toml]
set net ""
while {[gets $stream line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> found]} {
    set net $found
  } elseif {[regexp {^\s*\["(\w+)", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> layer x y]} {
    if {$net eq ""} {
      refuse "feed point '$line' stands outside a net's list"
    }
    dict lappend landing $net [list $layer $x $y]
  } elseif {[string match {*\]*} $line]} {
    set net ""
  }
}
close $stream
foreach net {VDD VSS} type {POWER GROUND} {
  if {![dict exists $supplies $net]} {
    refuse "the LEF has no supply pin $net"
  }
  set mterm [dict get $supplies $net]
  if {[$mterm getSigType] ne $type} {
    refuse "supply pin $net is of use [$mterm getSigType], not $type"
  }
  set straps {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    refuse "supply pin $net has no shape"
  }
  set layers [lsort -unique [lmap strap $straps {lindex $strap 0}]]
  if {![dict exists $landing $net]} {
    refuse "signoff/feed_points.toml gives no landing point for $net"
  }
  set missed {}
  foreach point [dict get $landing $net] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set hit 0
    foreach strap $straps {
      lassign $strap strap_layer x0 y0 x1 y1
      if {$strap_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      lappend missed $point
    }
  }
  if {[llength $missed]} {
    refuse "[llength $missed] landing points of $net miss its pins, first [lindex $missed 0]"
  }
  puts [format "%s: %d straps on %s, all %d landing points on them" $net [llength $straps] [join $layers ", "] [llength [dict get $landing $net]]]
}
puts "PASS: views: LEF"
