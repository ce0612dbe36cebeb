# Clock gate groups

# Cut a group of sinks in two along its longer side until each part is small
proc split_by_location {iterms limit span} {
  set count [llength $iterms]
  set xs {}
  set ys {}
  set located {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend located [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && $width + $height <= $span || $count < 2} {
    return [list $iterms]
  }
  set located [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $located]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat \
    [split_by_location [lmap entry [lrange $located 0 $first-1] {lindex $entry 2}] $limit $span] \
    [split_by_location [lmap entry [lrange $located $first end] {lindex $entry 2}] $limit $span]]
}
