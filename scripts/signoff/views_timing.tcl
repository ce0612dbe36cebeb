# Constraints and parasitics read back

source flow/settings.tcl
source flow/common.tcl

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set netlist $views/$design.v
set sdc $views/${design}_$mode.sdc
set spef $views/${design}_$corner.spef
puts "Reading the $mode constraints and the $corner parasitics on the netlist"

# Stop at the first view fault
proc refuse {message} {
  puts "FAIL: views: $message"
  exit 1
}

foreach file [list $netlist $sdc $spef] {
  if {![file exists $file] || [file size $file] == 0} {
    refuse "$file is missing or empty"
  }
}

# Link the netlist at this corner
read_physical_views
read_timing_views $corner
read_verilog $netlist
link_design $design

# Read the constraints, which must name only objects of the netlist
if {[catch {read_sdc $sdc} message]} {
  refuse "$sdc does not read: $message"
}
if {[llength [all_clocks]] == 0} {
  refuse "$sdc defines no clock"
}

# Read the parasitics and list the drivers that they leave out
# Unread inputs and outputs that drive no net, such as those of spare cells,
# have no wire, so they are the only drivers allowed to lack one.
if {[catch {read_spef $spef} message]} {
  refuse "$spef does not read: $message"
}
set unread {}
set stream [open $::env(OUT)/ports.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name direction state
  if {$state eq "unread"} {
    lappend unread $name
  }
}
close $stream
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
  refuse "cannot read the parasitic annotation report: [string range $report 0 200]"
}
set lacking {}
set open_outputs 0
foreach line [split $report "\n"] {
  if {![regexp {^ (\S+)$} $line -> name] || $name in $unread} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
    incr open_outputs
    continue
  }
  lappend lacking $name
}
if {[llength $lacking] || [regexp {Found [1-9]\d* partially unannotated} $report]} {
  refuse "$spef leaves drivers without parasitics: [lrange $lacking 0 4]"
}
puts "every driver but [expr {$count - $open_outputs}] unread inputs and $open_outputs open outputs has parasitics from [file tail $spef]"

# Report the worst slacks as read back
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s at %s: worst setup slack %.1f ps, worst hold slack %.1f ps, %d clocks" $mode [string toupper $corner] $setup $hold [llength [all_clocks]]]
puts "PASS: views: $mode constraints and $corner parasitics"
