# Slot check

source flow/settings.tcl
source flow/slot.tcl

set layout $::env(LAYOUT)
set reference $::env(REFERENCE)
puts "Checking the slot of $layout against $reference"

# Take a point ( x y ) from a token list
proc take_point {tokens position_name} {
  upvar 1 $position_name position
  lassign [lrange $tokens $position [expr {$position + 3}]] open x y close
  if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
    error "expected a point at \"[join [lrange $tokens $position [expr {$position + 3}]] { }]\""
  }
  incr position 4
  return [list $x $y]
}

# Order two corners as a box
proc corner_box {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# Turn one pin statement of a DEF into pin records
# A port's shapes are relative to its location. Every port in the releases'
# DEFs is placed in the N orientation, the only one read here, so another
# orientation fails rather than being guessed.
proc def_pin {statement units} {
  set tokens [regexp -all -inline {\S+} $statement]
  if {[lindex $tokens 0] ne "-" || [llength $tokens] < 2} {
    error "unparsed pin statement: $statement"
  }
  set name [lindex $tokens 1]
  set direction ""
  set use SIGNAL
  set ports {}
  set port -1
  set position 2
  while {$position < [llength $tokens]} {
    if {[lindex $tokens $position] ne "+"} {
      error "unparsed pin $name at \"[lindex $tokens $position]\""
    }
    set keyword [lindex $tokens [expr {$position + 1}]]
    incr position 2
    switch $keyword {
      NET {
        incr position
      }
      SPECIAL {}
      DIRECTION {
        set direction [lindex $tokens $position]
        incr position
      }
      USE {
        set use [lindex $tokens $position]
        incr position
      }
      PORT {
        incr port
        dict set ports $port shapes {}
      }
      LAYER {
        if {$port < 0} {
          set port 0
          dict set ports $port shapes {}
        }
        set layer [lindex $tokens $position]
        incr position
        if {[lindex $tokens $position] ne "("} {
          error "pin $name has a shape option that a slot does not hold: [lindex $tokens $position]"
        }
        set first [take_point $tokens position]
        set second [take_point $tokens position]
        dict with ports $port {
          lappend shapes [list $layer {*}[corner_box $first $second]]
        }
      }
      PLACED - FIXED - COVER {
        if {$port < 0 || [dict exists $ports $port location]} {
          error "pin $name has a location without a port of its own"
        }
        set location [take_point $tokens position]
        set orient [lindex $tokens $position]
        incr position
        if {$orient ne "N"} {
          error "pin $name is placed in orientation $orient, which this check does not read"
        }
        dict set ports $port location $location
        dict set ports $port status [dict get {PLACED PLACED FIXED FIRM COVER COVER} $keyword]
      }
      default {
        error "unparsed pin $name at \"+ $keyword\""
      }
    }
  }
  if {$direction eq "" || [dict size $ports] == 0} {
    error "pin $name has no direction or no port"
  }

  # Move each shape to its port's location
  set records {}
  dict for {port fields} $ports {
    if {![dict exists $fields location] || [llength [dict get $fields shapes]] == 0} {
      error "pin $name has a port without a location or a shape"
    }
    lassign [dict get $fields location] x y
    foreach shape [dict get $fields shapes] {
      lassign $shape layer x_min y_min x_max y_max
      set box [list [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]]
      lappend records [list pin $name $direction $use $port [dict get $fields status] $layer {*}[slot_box $box $units]]
    }
  }
  return $records
}

# Turn one blockage statement of a DEF into keep-out records
proc def_blockage {statement units die} {
  set tokens [regexp -all -inline {\S+} $statement]
  set kind [lindex $tokens 1]
  if {[lindex $tokens 0] ne "-" || $kind ni {LAYER PLACEMENT}} {
    error "unparsed blockage statement: $statement"
  }
  if {$kind eq "LAYER"} {
    set layer [lindex $tokens 2]
    set record_kind obstruction
    set position 3
  } else {
    set layer placement
    set record_kind blockage
    set position 2
  }
  set flags {}
  while {[lindex $tokens $position] eq "+"} {
    set keyword [lindex $tokens [expr {$position + 1}]]
    incr position 2
    switch $keyword {
      SOFT - PUSHDOWN - SLOTS - FILLS - EXCEPTPGNET {
        lappend flags [string tolower $keyword]
      }
      PARTIAL {
        lappend flags partial=[format %g [lindex $tokens $position]]
        incr position
      }
      COMPONENT - SPACING - DESIGNRULEWIDTH {
        lappend flags [string tolower $keyword]=[lindex $tokens $position]
        incr position
      }
      default {
        error "unparsed blockage option \"+ $keyword\" in: $statement"
      }
    }
  }
  set records {}
  set rectangles 0
  while {$position < [llength $tokens]} {
    if {[lindex $tokens $position] ne "RECT"} {
      error "unparsed blockage shape \"[lindex $tokens $position]\" in: $statement"
    }
    incr position
    incr rectangles
    set first [take_point $tokens position]
    set box [corner_box $first [take_point $tokens position]]
    if {[lindex $box 2] != [lindex $die 2] || [lindex $box 3] != [lindex $die 3]} continue
    lappend records [list $record_kind $layer {*}[slot_box $box $units] [expr {[llength $flags] ? [join [lsort $flags] ,] : "-"}]]
  }
  if {$rectangles == 0} {
    error "blockage statement without a shape: $statement"
  }
  return $records
}

# Read the units, die, pins and keep-out of a DEF as slot records
# Only the header lines and the PINS and BLOCKAGES sections are read. Their
# statement counts must match the sections' declared counts.
proc def_records {file} {
  set channel [open $file]
  set units ""
  set die ""
  set section ""
  set sections {}
  set records {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$section ne ""} {
      if {[regexp "^END $section\\s*$" $line]} {
        set statements [split $text ";"]
        if {[string trim [lindex $statements end]] ne ""} {
          error "$file: the $section section ends inside a statement"
        }
        set statements [lrange $statements 0 end-1]
        if {[llength $statements] != $declared} {
          error "$file: $section declares $declared statements and holds [llength $statements]"
        }
        dict set sections $section [llength $statements]
        foreach statement $statements {
          if {$section eq "PINS"} {
            lappend records {*}[def_pin $statement $units]
          } else {
            lappend records {*}[def_blockage $statement $units $die]
          }
        }
        set section ""
      } else {
        append text " " $line
      }
      continue
    }
    if {![string match {[A-Z]*} $line]} continue
    if {[regexp {^UNITS\s} $line]} {
      if {![regexp {^UNITS DISTANCE MICRONS (\d+) ;\s*$} $line -> units]} {
        error "$file line $number is not read: $line"
      }
    } elseif {[regexp {^DIEAREA\s} $line]} {
      if {![regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;\s*$} $line -> x1 y1 x2 y2]} {
        error "$file line $number is not read: $line"
      }
      set die [corner_box [list $x1 $y1] [list $x2 $y2]]
    } elseif {[regexp {^(PINS|BLOCKAGES)\s} $line]} {
      if {![regexp {^(PINS|BLOCKAGES) (\d+) ;\s*$} $line -> section declared]} {
        error "$file line $number is not read: $line"
      }
      if {$units eq "" || $die eq ""} {
        error "$file gives its $section section before its units and die area"
      }
      if {[dict exists $sections $section]} {
        error "$file has a second $section section"
      }
      set text ""
    }
  }
  close $channel
  if {$section ne ""} {
    error "$file ends inside its $section section"
  }
  foreach name {PINS BLOCKAGES} {
    if {![dict exists $sections $name]} {
      error "$file has no $name section"
    }
  }
  set records [linsert $records 0 [list units $units] [list die {*}[slot_box $die $units]]]

  # Landing points from the supply pins
  set supply {}
  foreach record $records {
    if {[lindex $record 0] eq "pin" && [lindex $record 3] in {POWER GROUND}} {
      dict lappend supply [lindex $record 1] [list [lindex $record 6] {*}[lrange $record 7 10]]
    }
  }
  foreach point [slot_feed_points $supply [expr {double([lindex $die 2]) / $units}] $units] {
    lappend records [list feed {*}$point]
  }
  return $records
}

# Read a layout or a reference by the kind of its file
proc read_slot_of {file} {
  if {![file readable $file]} {
    error "$file is missing"
  }
  switch -glob $file {
    *.odb {
      set db [odb::dbDatabase_create]
      odb::read_db $db $file
      set chip [$db getChip]
      if {$chip eq "NULL"} {
        error "$file holds no design"
      }
      set slot [slot_parse [slot_records [$chip getBlock]] $file]
      odb::dbDatabase_destroy $db
    }
    *.def {
      set slot [slot_parse [def_records $file] $file]
    }
    *.tsv {
      set slot [read_slot_file $file]
    }
    default {
      error "$file is not a database (.odb), a DEF (.def) or a slot file (.tsv)"
    }
  }
  puts "read $file: [dict size [dict get $slot pins]] signal pins, [dict size [dict get $slot supply]] supply pins,\
    [llength [dict get $slot blockages]] keep-out blockage, [llength [dict get $slot obstructions]] keep-out obstructions"
  return $slot
}

# Landing points of a slot's supply pins, as sorted records
proc landing_points {slot} {
  set units [dict get $slot units]
  set die_width [expr {double([lindex [dict get $slot die] 2]) / $units}]
  return [lsort [slot_feed_points [dict get $slot supply_boxes] $die_width $units]]
}

# Count each differing item and go on
set failures 0
proc expect {differences message} {
  if {[llength $differences] == 0} {
    puts "pass: $message"
    return
  }
  puts "FAIL: $message, [llength $differences] differ"
  foreach line [lrange $differences 0 9] {
    puts "  $line"
  }
  if {[llength $differences] > 10} {
    puts "  and [expr {[llength $differences] - 10}] more"
  }
  incr ::failures
}

# Compare two sorted lists of items
proc list_differences {first_items second_items {first layout} {second reference}} {
  set differences {}
  foreach item $first_items {
    if {$item ni $second_items} {
      lappend differences "only in the $first: [join $item { }]"
    }
  }
  foreach item $second_items {
    if {$item ni $first_items} {
      lappend differences "only in the $second: [join $item { }]"
    }
  }
  return $differences
}

# Read both sides
foreach {side file} [list layout $layout reference $reference] {
  if {[catch {read_slot_of $file} result]} {
    puts "FAILED: $result"
    exit 1
  }
  set slot($side) $result
}
if {[dict get $slot(layout) units] != [dict get $slot(reference) units]} {
  puts "FAILED: the layout has [dict get $slot(layout) units] DBU per um and the reference [dict get $slot(reference) units]"
  exit 1
}

# Die and core
set differences {}
if {[dict get $slot(layout) die] ne [dict get $slot(reference) die]} {
  lappend differences "layout [dict get $slot(layout) die], reference [dict get $slot(reference) die]"
}
expect $differences "die area [join [dict get $slot(reference) die] { }]"
if {[dict exists $slot(layout) core] && [dict exists $slot(reference) core]} {
  set differences {}
  if {[dict get $slot(layout) core] ne [dict get $slot(reference) core]} {
    lappend differences "layout [dict get $slot(layout) core], reference [dict get $slot(reference) core]"
  }
  expect $differences "core area [join [dict get $slot(reference) core] { }]"
} else {
  puts "not compared: core area, which a DEF does not hold"
}

# Signal pins
# Pins are compared by name, direction, layer and box, not by placement
# status, since a grade fixes the pins that an earlier release left placed.
set differences {}
foreach side {layout reference} {
  set pins($side) {}
  dict for {name direction} [dict get $slot($side) pins] {
    set shapes [lsort [lmap shape [dict get $slot($side) pin_shapes $name] {lrange $shape 2 end}]]
    dict set pins($side) $name [list $direction {*}$shapes]
  }
}
foreach name [lsort -unique [concat [dict keys $pins(layout)] [dict keys $pins(reference)]]] {
  if {![dict exists $pins(layout) $name]} {
    lappend differences "$name: only in the reference"
  } elseif {![dict exists $pins(reference) $name]} {
    lappend differences "$name: only in the layout"
  } elseif {[dict get $pins(layout) $name] ne [dict get $pins(reference) $name]} {
    lappend differences "$name: layout [dict get $pins(layout) $name], reference [dict get $pins(reference) $name]"
  }
}
if {[dict size $pins(reference)] == 0} {
  lappend differences "the reference has no signal pin"
}
expect $differences "signal pins by name, direction, layer and box: [dict size $pins(reference)] in the reference"

# Supply pins by name
foreach side {layout reference} {
  set supply($side) [lsort [lmap {name direction} [dict get $slot($side) supply] {list $name $direction}]]
}
set differences [list_differences $supply(layout) $supply(reference)]
expect $differences "supply pins by name and direction: [lsort [dict keys [dict get $slot(reference) supply]]]"

# Keep-out
set differences [list_differences [lsort [dict get $slot(layout) blockages]] [lsort [dict get $slot(reference) blockages]]]
if {[llength [dict get $slot(reference) blockages]] != 1} {
  lappend differences "the reference has [llength [dict get $slot(reference) blockages]] keep-out blockages, not one"
}
expect $differences "keep-out placement blockage [join [lrange [lindex [dict get $slot(reference) blockages] 0] 1 4] { }]"
set differences [list_differences [lsort [dict get $slot(layout) obstructions]] [lsort [dict get $slot(reference) obstructions]]]
set layers [lsort [lmap obstruction [dict get $slot(reference) obstructions] {lindex $obstruction 0}]]
if {[llength $layers] == 0} {
  lappend differences "the reference has no keep-out obstruction"
}
expect $differences "keep-out obstructions on $layers"

# Landing points of the chip grid
# The points are computed for both sides from their supply pins, by the method
# of scripts/feed_points.tcl, and compared point by point. The widths of the M8
# straps and the rest of the grid may differ. A slot file's listed points must
# also agree with its own supply pins.
foreach side {layout reference} {
  set points($side) [landing_points $slot($side)]
  set differences [list_differences $points($side) [lsort [dict get $slot($side) feed]] "supply pins' points" "listed points"]
  if {[llength $differences]} {
    puts "FAILED: the $side's listed landing points differ from its supply pins'"
    puts "  [join [lrange $differences 0 4] "\n  "]"
    exit 1
  }
}
set differences [list_differences $points(layout) $points(reference)]
if {[llength $points(reference)] == 0} {
  lappend differences "the reference has no landing point"
}
set nets {}
foreach point $points(reference) {
  dict incr nets [lindex $point 0]
}
expect $differences "landing points of the chip grid: [llength $points(reference)] ([join $nets { }])"

# Verdict
if {$failures > 0} {
  puts "FAILED: $failures slot items differ between $layout and $reference"
  exit 1
}
puts "PASS: $layout fits the slot of $reference"
