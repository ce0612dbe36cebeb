# Monitor keep-out in the LEF abstract

# Find the keep-out as the floorplan's hard blockage in the northeast corner
set die [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
require {$keepout ne ""} "a hard placement blockage marks the monitor keep-out"
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set dbu [$block getDbUnitsPerMicron]
puts [format "monitor keep-out (%.3f, %.3f) to (%.3f, %.3f) um, open on %s" \
  {*}[lmap value $keepout {expr {double($value) / $dbu}}] [join $keepout_layers ", "]]

# Cut the keep-out from every obstruction on its layers
# write_abstract_lef -bloat_occupied_layers obstructs each layer over the
# whole outline. Each rectangle on M1 to M5 is split into the parts south,
# north, west and east of the keep-out, so the rest of the layer stays
# obstructed and the chip can wire the monitor there.
set lef $out_dir/$design.lef
set stream [open $lef]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set section ""
set pin ""
set layer ""
set rectangle {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$}
set kept {}
set cut 0
set pieces 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set section pin
    set pin $name
    set layer ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
    set layer ""
  } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    set section ""
    set layer ""
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set layer ""
  } elseif {$section ne "" && [regexp {^\s*(PORT|END)\M} $line]} {
    set layer ""
  } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {$layer in $keepout_layers} {
    require {[regexp $rectangle $line -> indent x0 y0 x1 y1]} "the abstract's shape '[string trim $line]' on $layer is a plain rectangle"
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set inside [expr {$x0 < $keepout_x1 && $x1 > $keepout_x0 && $y0 < $keepout_y1 && $y1 > $keepout_y0}]
    require {$section eq "obs" || !$inside} "pin $pin has no shape on $layer in the monitor keep-out"
    if {$inside} {
      set parts {}
      if {$y0 < $keepout_y0} { lappend parts [list $x0 $y0 $x1 $keepout_y0] }
      if {$y1 > $keepout_y1} { lappend parts [list $x0 $keepout_y1 $x1 $y1] }
      set south [expr {max($y0, $keepout_y0)}]
      set north [expr {min($y1, $keepout_y1)}]
      if {$x0 < $keepout_x0} { lappend parts [list $x0 $south $keepout_x0 $north] }
      if {$x1 > $keepout_x1} { lappend parts [list $keepout_x1 $south $x1 $north] }
      foreach part $parts {
        lappend kept "${indent}RECT  [join [lmap value $part {regsub {\.0$} [expr {double($value) / $dbu}] {}}] { }] ;"
      }
      incr cut
      incr pieces [llength $parts]
      continue
    }
  }
  lappend kept $line
}

# Replace the abstract
set stream [open $lef.open w]
puts $stream [join $kept "\n"]
close $stream
file rename -force $lef.open $lef
puts "cut $cut obstructions over the monitor keep-out into $pieces"
