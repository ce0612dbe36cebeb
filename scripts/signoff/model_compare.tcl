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

set report [open $out/model_timing.rpt w]
puts $report "Timing model against flat timing of the routed block, in ps"
puts $report "difference is flat less model: where it is positive for setup, hold and the late clock to output,"
puts $report "or negative for the early clock to output, the model is optimistic"
puts $report ""
puts $report [format "%-6s %-18s %-24s %-9s %5s %9s %9s %10s  %s" corner group figure clock ports model flat difference "range by port"]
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

  # Sum up by group, figure and clock
  set rows {}
  dict for {key model_value} $model {
    lassign $key port kind related
    set group ""
    foreach {pattern title} $groups {
      if {[string match $pattern $port]} {
        set group $title
        break
      }
    }
    if {$group eq ""} {
      refuse "port $port belongs to no group"
    }
    if {$kind eq "through"} {
      set related output
    }
    dict lappend rows [list $group $kind $related] [list $model_value [dict get $flat $key]]
  }
  foreach {pattern group} $groups {
    foreach kind [dict keys $names] {
      foreach row [lsort [dict keys $rows]] {
        lassign $row row_group row_kind related
        if {$row_group ne $group || $row_kind ne $kind} continue
        set pairs [dict get $rows $row]
        set worst [expr {$kind eq "output_min" ? "min" : "max"}]
        set model_worst [tcl::mathfunc::$worst {*}[lmap pair $pairs {lindex $pair 0}]]
        set flat_worst [tcl::mathfunc::$worst {*}[lmap pair $pairs {lindex $pair 1}]]
        set differences [lmap pair $pairs {expr {[lindex $pair 1] - [lindex $pair 0]}}]
        puts $report [format "%-6s %-18s %-24s %-9s %5d %9.1f %9.1f %+10.1f  %+.1f to %+.1f" \
          [string toupper $corner] $group [dict get $names $kind] $related [llength $pairs] \
          $model_worst $flat_worst [expr {$flat_worst - $model_worst}] \
          [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
      }
    }
  }
}
close $report
puts [exec cat $out/model_timing.rpt]
puts "PASS: model_timing: the models of [join [lmap corner $corners {string toupper $corner}] { and }] have every port figure of the flat timing; differences in $out/model_timing.rpt"
