# Timing model against flat timing

set out [lindex $argv 0]
set corners [lrange $argv 1 end]

proc refuse {message} {
  puts "FAIL: model_timing: $message"
  exit 1
}

# Port groups, in the order of the report
set groups {
  phy_dl_rx_* "PHY downlink in"
  phy_ul_rx_* "PHY uplink in"
  phy_dl_tx_* "PHY downlink out"
  phy_ul_tx_* "PHY uplink out"
  ref_t* "Reference stream"
  evt_t* "Event stream"
  apb_p* "APB"
  scan_* "Scan ports"
  *_rst_n "Resets"
}
set names {
  setup "setup"
  hold "hold"
  output_max "clock to output, late"
  output_min "clock to output, early"
  through "reset to output"
}
set nominal_names {
  nominal_setup "setup"
  nominal_hold "hold"
  nominal_output_max "clock to output, late"
  nominal_output_min "clock to output, early"
  nominal_through_max "reset to output, late"
  nominal_through_min "reset to output, early"
}

# Allow for rounding and for the latest paths' slews, which the early tables keep
# A model's figure may lie on the safe side of the flat timing's, but never on
# the other side by more than this.
set tolerance 2.0

# Read one level's figures
proc figures {file} {
  if {![file exists $file]} {
    refuse "$file is missing"
  }
  set found {}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] port kind related value
    if {![string is double -strict $value]} {
      refuse "cannot read '$line' in $file"
    }
    dict set found [list $port $kind $related] $value
  }
  close $stream
  return $found
}

# Write the rows of the given figures, summed up by group, figure and clock
proc write_rows {report corner model flat kinds} {
  set rows {}
  dict for {key model_value} $model {
    lassign $key port kind related
    if {![dict exists $kinds $kind]} continue
    set group ""
    foreach {pattern title} $::groups {
      if {[string match $pattern $port]} {
        set group $title
        break
      }
    }
    if {$group eq ""} {
      refuse "port $port belongs to no group"
    }
    if {[string match *through* $kind]} {
      set related output
    }
    dict lappend rows [list $group $kind $related] [list $model_value [dict get $flat $key]]
  }
  foreach {pattern group} $::groups {
    foreach kind [dict keys $kinds] {
      foreach row [lsort [dict keys $rows]] {
        lassign $row row_group row_kind related
        if {$row_group ne $group || $row_kind ne $kind} continue
        set pairs [dict get $rows $row]
        set worst [expr {[string match *_min $kind] ? "min" : "max"}]
        set model_worst [tcl::mathfunc::$worst {*}[lmap pair $pairs {lindex $pair 0}]]
        set flat_worst [tcl::mathfunc::$worst {*}[lmap pair $pairs {lindex $pair 1}]]
        set differences [lmap pair $pairs {expr {[lindex $pair 1] - [lindex $pair 0]}}]
        puts $report [format "%-6s %-18s %-24s %-9s %5d %9.1f %9.1f %+10.1f  %+.1f to %+.1f" \
          [string toupper $corner] $group [dict get $kinds $kind] $related [llength $pairs] \
          $model_worst $flat_worst [expr {$flat_worst - $model_worst}] \
          [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
      }
    }
  }
}

set levels {}
foreach corner $corners {
  set model [figures $out/model_$corner.tsv]
  set flat [figures $out/flat_$corner.tsv]

  # Every figure must exist at both levels
  foreach key [dict keys $flat] {
    if {![dict exists $model $key]} {
      refuse "the $corner model lacks [lindex $key 1] of [lindex $key 0] to [lindex $key 2], which the flat timing has"
    }
  }
  foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
      refuse "the flat timing at $corner lacks [lindex $key 1] of [lindex $key 0] to [lindex $key 2], which the model has"
    }
  }
  dict set levels $corner [list $model $flat]
}

set report [open $out/model_timing.rpt w]
set columns [format "%-6s %-18s %-24s %-9s %5s %9s %9s %10s  %s" corner group figure clock ports model flat difference "range by port"]
puts $report "Timing model against flat timing of the routed block, in ps"
puts $report "difference is flat less model: where it is positive for setup, hold and the late figures,"
puts $report "or negative for the early figures, the model is optimistic"
puts $report ""
puts $report "With the block's derates in the flat timing only"
puts $report $columns
dict for {corner pair} $levels {
  write_rows $report $corner {*}$pair $names
}
puts $report ""
puts $report "Without derates at either level, as the models are written"
puts $report $columns
dict for {corner pair} $levels {
  write_rows $report $corner {*}$pair $nominal_names
}
close $report
puts [exec cat $out/model_timing.rpt]

# Check that each early figure is the earliest
# An early figure above the flat timing's earliest, or an early figure equal
# to the late one where the flat timing's earliest and latest differ, comes
# from a late path.
set failures {}
dict for {corner pair} $levels {
  lassign $pair model flat
  set later {}
  set equal {}
  set checked 0
  dict for {key flat_early} $flat {
    lassign $key port kind related
    if {![regexp {^(nominal_\w+)_min$} $kind -> base]} continue
    incr checked
    set late_key [list $port ${base}_max $related]
    if {![dict exists $flat $late_key]} {
      refuse "the $corner figures have an early [dict get $nominal_names $kind] of $port from $related without a late one"
    }
    set model_early [dict get $model $key]
    set model_late [dict get $model $late_key]
    set flat_late [dict get $flat $late_key]
    set what [expr {$base eq "nominal_through" ? "reset to output from $port to $related" : "clock to output of $port from $related"}]
    if {$model_early - $flat_early > $tolerance} {
      lappend later [list [expr {$model_early - $flat_early}] "$what: [format %.1f $model_early] ps against [format %.1f $flat_early] ps"]
    }
    if {abs($model_late - $model_early) <= $tolerance && $flat_late - $flat_early > $tolerance} {
      lappend equal [list [expr {$flat_late - $flat_early}] "$what: [format %.1f $model_early] ps early and [format %.1f $model_late] ps late, flat [format %.1f $flat_early] to [format %.1f $flat_late] ps"]
    }
  }
  set name [string toupper $corner]
  if {$checked == 0} {
    refuse "the $name figures have no early figure without derates to check"
  }
  if {[llength $later]} {
    set worst [lindex [lsort -real -decreasing -index 0 $later] 0]
    lappend failures "the $name early model is later than the flat timing's earliest by more than $tolerance ps at [llength $later] figures, worst by [format %.1f [lindex $worst 0]] ps at [lindex $worst 1]"
  }
  if {[llength $equal]} {
    set worst [lindex [lsort -real -decreasing -index 0 $equal] 0]
    lappend failures "the $name early model equals the late one at [llength $equal] figures where the flat timing's earliest and latest differ by more than $tolerance ps, most at [lindex $worst 1]"
  }

  # Check that each late figure, setup and hold is no smaller than flat timing's
  # A smaller late figure or setup time gives the chip optimistic setup, and a
  # smaller hold time optimistic hold.
  set earlier {}
  set optimistic {}
  set checked 0
  dict for {key flat_value} $flat {
    lassign $key port kind related
    if {$kind ni {nominal_output_max nominal_through_max nominal_setup nominal_hold}} continue
    incr checked
    set model_value [dict get $model $key]
    if {$flat_value - $model_value <= $tolerance} continue
    switch $kind {
      nominal_output_max {set what "clock to output of $port from $related"}
      nominal_through_max {set what "reset to output from $port to $related"}
      default {set what "[dict get $nominal_names $kind] of $port to $related"}
    }
    set entry [list [expr {$flat_value - $model_value}] "$what: [format %.1f $model_value] ps against [format %.1f $flat_value] ps"]
    if {[string match *_max $kind]} {
      lappend earlier $entry
    } else {
      lappend optimistic $entry
    }
  }
  if {$checked == 0} {
    refuse "the $name figures have no late figure without derates to check"
  }
  if {[llength $earlier]} {
    set worst [lindex [lsort -real -decreasing -index 0 $earlier] 0]
    lappend failures "the $name late model is earlier than the flat timing's latest by more than $tolerance ps at [llength $earlier] figures, worst by [format %.1f [lindex $worst 0]] ps at [lindex $worst 1]"
  }
  if {[llength $optimistic]} {
    set worst [lindex [lsort -real -decreasing -index 0 $optimistic] 0]
    lappend failures "the $name models' setup or hold lies below the flat timing's by more than $tolerance ps at [llength $optimistic] figures, worst by [format %.1f [lindex $worst 0]] ps at [lindex $worst 1]"
  }
}
foreach failure $failures {
  puts "FAIL: model_timing: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS: model_timing: the models of [join [lmap corner $corners {string toupper $corner}] {, }] have every port figure of the flat timing, their late figures, setup and hold are no smaller than its own and their early figures no later than its earliest, within $tolerance ps; differences in $out/model_timing.rpt"
