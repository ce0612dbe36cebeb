# Slot of an earlier release

# A slot file holds one line per record, its fields separated by tabs:
#   units    DBU per um
#   die      box in DBU, box in um
#   core     box in DBU, box in um
#   pin      name, direction, use, port, status, layer, box in DBU, box in um
#   blockage placement, box in DBU, box in um, flags
#   obstruction layer, box in DBU, box in um, flags
#   feed     net, layer, x and y in um
# Blockages and obstructions are those of the keep-out, which reach the die's
# northeast corner. A flag of "-" means a plain hard blockage.

# Format a box in DBU and in um
proc slot_box {box dbu} {
  set fields $box
  foreach value $box {
    lappend fields [format %.3f [expr {double($value) / $dbu}]]
  }
  return $fields
}

# List the landing points of the chip grid on the supply pins
# The points are found as scripts/feed_points.tcl finds them: every crossing
# of a chip strap with a box of its net's supply pin. supply holds, for each
# net, its boxes as {layer xMin yMin xMax yMax} in DBU.
proc slot_feed_points {supply die_width dbu} {
  global chip_strap_offsets chip_strap_pitch
  set points {}
  dict for {net offset} $chip_strap_offsets {
    if {![dict exists $supply $net]} continue
    foreach box [dict get $supply $net] {
      lassign $box layer x_min y_min x_max y_max
      set y [expr {($y_min + $y_max) / 2.0 / $dbu}]
      for {set x $offset} {$x < $die_width} {set x [expr {$x + $chip_strap_pitch}]} {
        if {$x * $dbu < $x_min || $x * $dbu > $x_max} continue
        lappend points [list $net $layer [format %.3f $x] [format %.3f $y]]
      }
    }
  }
  return $points
}

# Collect the slot records of a block
proc slot_records {block} {
  set dbu [$block getDbUnitsPerMicron]
  set records [list [list units $dbu]]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lappend records [list die {*}[slot_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $dbu]]
  lappend records [list core {*}[slot_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] $dbu]]

  # Pins, one record per box
  set supply {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set port 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin hasMinSpacing] || [$bpin hasEffectiveWidth]} {
        error "pin $name has a spacing or width rule, which a slot file does not hold"
      }
      foreach box [$bpin getBoxes] {
        if {[$box isVia] || [$box getLayerMask] != 0 || [$box getDesignRuleWidth] > 0} {
          error "pin $name has a via, mask or width rule, which a slot file does not hold"
        }
        set layer [[$box getTechLayer] getName]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend records [list pin $name [$bterm getIoType] [$bterm getSigType] $port [$bpin getPlacementStatus] \
          $layer {*}[slot_box $corners $dbu]]
        if {[$bterm getSigType] in {POWER GROUND}} {
          dict lappend supply $name [list $layer {*}$corners]
        }
      }
      incr port
    }
  }

  # Keep-out blockage and obstructions
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax] || [$blockage isSystemReserved]} continue
    set flags {}
    if {[$blockage isSoft]} {
      lappend flags soft
    }
    if {[$blockage getMaxDensity] > 0} {
      lappend flags partial=[format %g [$blockage getMaxDensity]]
    }
    if {[$blockage getInstance] ne "NULL"} {
      lappend flags component=[[$blockage getInstance] getName]
    }
    if {[$blockage isPushedDown]} {
      lappend flags pushdown
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend records [list blockage placement {*}[slot_box $corners $dbu] [expr {[llength $flags] ? [join [lsort $flags] ,] : "-"}]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax] || [$obstruction isSystemReserved]} continue
    set flags {}
    if {[$obstruction getInstance] ne "NULL"} {
      lappend flags component=[[$obstruction getInstance] getName]
    }
    if {[$obstruction isSlotObstruction]} {
      lappend flags slots
    }
    if {[$obstruction isFillObstruction]} {
      lappend flags fills
    }
    if {[$obstruction isPushedDown]} {
      lappend flags pushdown
    }
    if {[$obstruction isExceptPGNetsObstruction]} {
      lappend flags exceptpgnet
    }
    if {[$obstruction hasMinSpacing]} {
      lappend flags spacing=[$obstruction getMinSpacing]
    }
    if {[$obstruction hasEffectiveWidth]} {
      lappend flags designrulewidth=[$obstruction getEffectiveWidth]
    }
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend records [list obstruction [[$box getTechLayer] getName] {*}[slot_box $corners $dbu] \
      [expr {[llength $flags] ? [join [lsort $flags] ,] : "-"}]]
  }

  # Landing points of the chip grid
  foreach point [slot_feed_points $supply [expr {double([$die xMax]) / $dbu}] $dbu] {
    lappend records [list feed {*}$point]
  }
  return $records
}

# Read slot records into a dictionary
# Every field is checked, and the um columns must agree with the DBU ones, so
# that an edited or damaged line fails instead of passing unread.
proc slot_parse {records source} {
  set slot [dict create pins {} supply {} blockages {} obstructions {} feed {}]
  set pin_shapes {}
  set supply_boxes {}
  set sizes {units 2 die 9 core 9 pin 15 blockage 11 obstruction 11 feed 5}
  set count 0
  foreach record $records {
    incr count
    set kind [lindex $record 0]
    set where "$source record $count"
    if {![dict exists $sizes $kind] || [llength $record] != [dict get $sizes $kind]} {
      error "$where is not a slot record: [join $record { }]"
    }
    if {$kind eq "units"} {
      if {![string is integer -strict [lindex $record 1]] || [dict exists $slot units]} {
        error "$where gives a second or unreadable DBU per um"
      }
      dict set slot units [lindex $record 1]
      continue
    }
    if {![dict exists $slot units]} {
      error "$where comes before the units record"
    }
    if {$kind eq "feed"} {
      lassign $record - net layer x y
      if {![string is double -strict $x] || ![string is double -strict $y]} {
        error "$where has an unreadable point"
      }
      dict lappend slot feed [list $net $layer $x $y]
      continue
    }

    # Check a box against its um copy
    set first [dict get {die 1 core 1 pin 7 blockage 2 obstruction 2} $kind]
    set box [lrange $record $first [expr {$first + 3}]]
    set microns [lrange $record [expr {$first + 4}] [expr {$first + 7}]]
    foreach value $box micron $microns {
      if {![string is integer -strict $value] || $micron ne [format %.3f [expr {double($value) / [dict get $slot units]}]]} {
        error "$where has a box whose DBU and um columns disagree: [join $record { }]"
      }
    }
    switch $kind {
      die - core {
        if {[dict exists $slot $kind]} {
          error "$where gives a second $kind area"
        }
        dict set slot $kind $box
      }
      pin {
        lassign $record - name direction use port status layer
        if {![string is integer -strict $port] || $status ni {NONE UNPLACED SUGGESTED PLACED LOCKED FIRM COVER}} {
          error "$where has an unreadable port or status: [join $record { }]"
        }
        if {$use in {POWER GROUND}} {
          dict set slot supply $name $direction
          dict lappend supply_boxes $name [list $layer {*}$box]
        } else {
          dict set slot pins $name $direction
          dict lappend pin_shapes $name [list $port $status $layer {*}$box]
        }
      }
      blockage - obstruction {
        dict lappend slot ${kind}s [list [lindex $record 1] {*}$box [lindex $record end]]
      }
    }
  }
  foreach key {units die} {
    if {![dict exists $slot $key]} {
      error "$source has no $key record"
    }
  }
  dict set slot pin_shapes $pin_shapes
  dict set slot supply_boxes $supply_boxes
  return $slot
}

# Read a slot file written by scripts/slot_extract.tcl
proc read_slot_file {file} {
  if {![file readable $file]} {
    error "slot file $file is missing"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![string match "# Generated by *" [lindex $lines 0]]} {
    error "$file does not begin with the generated-file line"
  }
  set records {}
  set number 0
  foreach line $lines {
    incr number
    if {[string match #* $line]} continue
    if {$line eq "" || [string first " " $line] >= 0} {
      error "$file line $number is not a tab-separated record: $line"
    }
    lappend records [split $line \t]
  }
  return [slot_parse $records $file]
}

# Place every signal pin of the block exactly as in a slot file, fixed
# Supply pins stay as the power grid made them, and only their names are
# matched here. Their boxes decide the landing points, which the slot check
# compares.
proc place_slot_pins {file} {
  set slot [read_slot_file $file]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  if {[$block getDbUnitsPerMicron] != [dict get $slot units]} {
    error "$file is in [dict get $slot units] DBU per um, the block in [$block getDbUnitsPerMicron]"
  }

  # Match the pins by name both ways
  set signal {}
  set supply {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend supply [$bterm getName]
    } else {
      lappend signal [$bterm getName]
    }
  }
  foreach {kind names key} [list signal $signal pins supply $supply supply] {
    set wanted [dict keys [dict get $slot $key]]
    set extra {}
    foreach name $names {
      if {$name ni $wanted} {
        lappend extra $name
      }
    }
    set missing {}
    foreach name $wanted {
      if {$name ni $names} {
        lappend missing $name
      }
    }
    if {[llength $extra]} {
      error "[llength $extra] $kind pins of the block are not in $file: [lrange $extra 0 4]"
    }
    if {[llength $missing]} {
      error "[llength $missing] $kind pins of $file are not in the block: [lrange $missing 0 4]"
    }
  }

  # Check directions and layers before any pin moves
  foreach name $signal {
    set direction [dict get $slot pins $name]
    if {[[$block findBTerm $name] getIoType] ne $direction} {
      error "pin $name is [[$block findBTerm $name] getIoType] in the block and $direction in $file"
    }
    foreach shape [dict get $slot pin_shapes $name] {
      if {[$tech findLayer [lindex $shape 2]] eq "NULL"} {
        error "pin $name is on [lindex $shape 2] in $file, which the technology lacks"
      }
    }
  }

  # Replace each signal pin's shapes with the file's
  foreach name $signal {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpins {}
    foreach shape [dict get $slot pin_shapes $name] {
      lassign $shape port status layer x_min y_min x_max y_max
      if {![dict exists $bpins $port]} {
        dict set bpins $port [odb::dbBPin_create $bterm]
      }
      odb::dbBox_create [dict get $bpins $port] [$tech findLayer $layer] $x_min $y_min $x_max $y_max
    }

    # Fix the pins, which odb calls FIRM and DEF writes as FIXED
    dict for {port bpin} $bpins {
      $bpin setPlacementStatus FIRM
    }
  }
  puts "slot: [llength $signal] signal pins placed and fixed from $file, [llength $supply] supply pins left to the grid"
}
