# Constraint check of one mode

source flow/settings.tcl
source flow/common.tcl

set mode $::env(MODE)
set database $::env(DATABASE)
set out_dir $build_dir/checks
file mkdir $out_dir
puts "Checking the $mode constraints on $database"

# Read the design at the slow corner
read_db $database
read_timing_views $place_corner

# Record every timer warning while the constraints are read
set warnings {}
rename sta::sta_warn sta::sta_warn_unrecorded
proc sta::sta_warn {id message} {
  lappend ::warnings "STA-$id $message"
  sta::sta_warn_unrecorded $id $message
}
read_sdc constraints/$mode.sdc
rename sta::sta_warn {}
rename sta::sta_warn_unrecorded sta::sta_warn

# Fail on a constraint that matches nothing
foreach warning $warnings {
  puts "constraint warning: $warning"
}
require {[llength $warnings] == 0} "every constraint of $mode mode matches its objects"

# Fail on a combinational loop or a clock that the generator cannot trace
set problems [sta::check_timing_cmd 0 0 0 0 0 1 1]
foreach problem $problems {
  puts [join $problem "\n  "]
}
require {[llength $problems] == 0} "$mode mode has no loop and no broken generated clock"

# List the endpoints that no clock and no bound reaches
# The timer counts an endpoint that only a set_max_delay from an unclocked
# input reaches as unconstrained, so each one is looked up again by path.
set untimed {}
foreach problem [sta::check_timing_cmd 0 1 0 1 1 0 0] {
  foreach name [lrange $problem 1 end] {
    # Skip spare flops, whose clock is tied low
    if {[string match spare_*_flop*/CLK $name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay min_max]] > 0} continue
    lappend untimed $name
  }
}
set list [open $out_dir/$mode.untimed w]
puts $list [join [lsort -unique $untimed] "\n"]
close $list
puts "$mode mode leaves [llength $untimed] endpoints untimed"

# Fail on endpoints that no mode times, once every mode has been read
# The timer stops the clock at a clock gate whose test enable is held at 1, so
# shift mode alone leaves the gated registers untimed, as sign-off allows.
set modes {func shift}
if {$mode eq [lindex $modes end]} {
  set timed_elsewhere {}
  foreach other [lrange $modes 0 end-1] {
    set untimed_there [split [exec cat $out_dir/$other.untimed] "\n"]
    foreach name $untimed {
      if {$name ni $untimed_there} {
        dict set timed_elsewhere $name 1
      }
    }
  }
  set everywhere {}
  foreach name [lsort -unique $untimed] {
    if {![dict exists $timed_elsewhere $name]} {
      puts "untimed in every mode: $name"
      lappend everywhere $name
    }
  }
  require {[llength $everywhere] == 0} "every endpoint is timed in some mode"
}
puts "PASS: $mode constraints"
