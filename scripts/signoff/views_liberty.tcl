# Timing models read back

source flow/settings.tcl

set views $::env(VIEWS_DIR)
set out $::env(OUT)

# Stop at the first view fault
proc refuse {message} {
  puts "FAIL: views: $message"
  exit 1
}

# Read the ports that the netlist check sorted, and the clocks
set ports {}
set stream [open $out/ports.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name direction state clock
  dict set ports $name [list $direction $state $clock]
}
close $stream
set clock_ports [lsort -unique [lmap {name entry} $ports {expr {[lindex $entry 1] eq "clock" ? $name : [continue]}}]]
if {[llength $clock_ports] == 0} {
  refuse "the netlist check found no clock port"
}

# Read each corner's late and early models and list their pins and arcs
set corner_arcs {}
foreach corner [dict keys $corner_suffix] {
  foreach model [list $corner ${corner}_early] {
    set file $views/${design}_$model.lib
    if {![file exists $file] || [file size $file] == 0} {
      refuse "the Liberty view $file is missing or empty"
    }
    puts "Reading the timing model $file"
    read_liberty $file
    set cell [get_lib_cells -quiet ${design}_$model/$design]
    if {$cell eq ""} {
      refuse "$file has no cell $design in a library ${design}_$model"
    }

    # Compare the pins with the netlist's ports
    # The model keeps the supply nets as plain pins, which are reported.
    set pins {}
    foreach pin [get_lib_pins ${design}_$model/$design/*] {
      if {[$pin is_bus]} continue
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    set extra {}
    dict for {name direction} $pins {
      if {![dict exists $ports $name]} {
        lappend extra $name
      } elseif {$direction ne [lindex [dict get $ports $name] 0]} {
        refuse "pin $name is $direction in the $model model and [lindex [dict get $ports $name] 0] in the netlist"
      }
    }
    if {[llength [lsearch -all -inline -not -regexp $extra {^V(DD|SS)$}]]} {
      refuse "the $model model has pins that the netlist lacks: [lrange $extra 0 5]"
    }
    foreach name [dict keys $ports] {
      if {![dict exists $pins $name]} {
        refuse "port $name has no pin in the $model model"
      }
    }
    foreach name $clock_ports {
      if {![get_property [get_lib_pins ${design}_$model/$design/$name] is_clock]} {
        refuse "$name is no clock pin in the $model model"
      }
    }

    # Collect the arcs as pin, role and related pin
    set arcs {}
    foreach set [$cell timing_arc_sets] {
      set from [$set from]
      set role [$set role]
      if {$from eq "NULL"} continue
      set from_name [$from name]
      set to_name [[$set to] name]
      if {$from_name ni $clock_ports && [lindex [dict get $ports $from_name] 2] ne "-"} {
        refuse "the $model model has a $role arc from $from_name, which is neither a clock nor an asynchronous input"
      }
      dict set arcs [list $to_name $role $from_name] 1
    }
    if {[dict size $arcs] == 0} {
      refuse "the $model model has no timing arc"
    }
    dict set corner_arcs $model $arcs
    set counts {}
    foreach key [dict keys $arcs] {
      dict incr counts [lindex $key 1]
    }
    puts "  [dict size $pins] pins, arcs: [join [lmap {role count} $counts {string cat "$count $role"}] {, }][expr {[llength $extra] ? ", supply pins [join $extra { and }] as plain inputs" : ""}]"
  }
}

# Check the arcs that each port needs
# A live input needs setup and hold to its clock, and a live output a clock
# to output arc from it. Unread inputs and tied outputs have none.
set missing {}
set needless {}
foreach corner [dict keys $corner_arcs] {
  set arcs [dict get $corner_arcs $corner]
  dict for {name entry} $ports {
    lassign $entry direction state clock
    set needed {}
    if {$state eq "live" && $clock ne "-"} {
      set needed [expr {$direction eq "input" ? [list [list $name setup $clock] [list $name hold $clock]] : [list [list $name "Reg Clk to Q" $clock]]}]
    }
    foreach arc $needed {
      if {![dict exists $arcs $arc]} {
        lappend missing "$corner: [lindex $arc 1] of $name to [lindex $arc 2]"
      }
    }
    if {$state in {unread constant}} {
      foreach arc [dict keys $arcs] {
        if {[lindex $arc 0] eq $name || [lindex $arc 2] eq $name} {
          lappend needless "$corner: [lindex $arc 1] of $name"
        }
      }
    }
  }
}
if {[llength $missing]} {
  refuse "[llength $missing] port arcs are missing from the models, first [lindex $missing 0]"
}
if {[llength $needless]} {
  refuse "[llength $needless] arcs in the models touch unread inputs or tied outputs, first [lindex $needless 0]"
}

# Check that every model has the same arcs
set reference [lsort [dict keys [dict get $corner_arcs [lindex [dict keys $corner_arcs] 0]]]]
dict for {model arcs} $corner_arcs {
  if {[lsort [dict keys $arcs]] ne $reference} {
    refuse "the $model model has other arcs than the [lindex [dict keys $corner_arcs] 0] model"
  }
}
puts "every live port has its arcs in [join [dict keys $corner_arcs] {, }], and the models agree"
puts "PASS: views: Liberty"
