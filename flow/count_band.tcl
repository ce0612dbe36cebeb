# Band of the per-channel counts

# Each link's count registers go into a band count_band_depth_um deep along
# the inner edge of its four reorder macros, count_band_offset_um away from
# them, as the ECO levels placed the same registers by hand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Sort the macros and registers by link
set band_macros {}
set band_counts {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_link\[(\d+)\]\.u_tracker\.u_buffer\..*u_macro$} $name -> link] && [[$inst getMaster] isBlock]} {
    dict lappend band_macros $link $inst
  } elseif {[regexp {^u_regs\.u_counters\.u_link\[(\d+)\]\.u_channels\.} $name -> link] && \
      [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict lappend band_counts $link $inst
  }
}
if {[dict size $band_counts] == 0} {
  error "count band: no per-channel count registers"
}

# Move each link's registers into a band beside its macros
# A register outside the band keeps its place along it, and those moved are
# spread over count_band_tiers heights in the band, so that legalization
# does not push a pile of them out of it.
dict for {link registers} $band_counts {
  set macros [dict get $band_macros $link]
  if {[llength $macros] != 4} {
    error "count band: link $link has [llength $macros] reorder macros, not four"
  }
  set x0 [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
  set x1 [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
  set y0 [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
  set offset [expr {round($count_band_offset_um * $dbu)}]
  set depth [expr {round($count_band_depth_um * $dbu)}]
  if {($y0 + $y1) / 2 > $die_middle} {
    set top [expr {$y0 - $offset}]
    set bottom [expr {$top - $depth}]
  } else {
    set bottom [expr {$y1 + $offset}]
    set top [expr {$bottom + $depth}]
  }

  # Find the registers outside the band, in order along it
  set outside {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set new_x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
    if {$new_x != $x || $y < $bottom || $y > $top - [$master getHeight]} {
      lappend outside [list $inst $new_x]
    }
  }
  set outside [lsort -integer -index 1 $outside]

  # Place them on the tiers in turn
  set index 0
  foreach entry $outside {
    lassign $entry inst new_x
    set height [[$inst getMaster] getHeight]
    set tier [expr {$index % $count_band_tiers}]
    set new_y [expr {$bottom + $tier * ($depth - $height) / ($count_band_tiers - 1)}]
    $inst setLocation $new_x $new_y
    incr index
  }
  puts [format "count band: link %d, %d of %d registers moved into %.2f %.2f %.2f %.2f" $link [llength $outside] \
    [llength $registers] [expr {$x0 / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$top / double($dbu)}]]
}
