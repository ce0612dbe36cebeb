# Clock tree

source flow/settings.tcl
source flow/common.tcl
source flow/clock_groups.tcl

set out_dir $build_dir/cts
file mkdir $out_dir

# Read the placed design at the slow and fast corners
load_checkpoint $build_dir/place/placed.odb $repair_corners
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, where the trunks run
# The kit's default clock wire is about 51 ohm/um, nearly three times M5's,
# which overstates the tree's insertion delay.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# List the nets of a clock tree below one net, through its buffers
# Each net maps to its number of flop loads and of other loads that are no
# buffers of the tree, such as clock gates and macros.
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found $net]} continue
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr flops
      } else {
        incr others
      }
    }
    dict set found $net [list $flops $others]
  }
  return $found
}

# Split each clock gate into copies beside its registers
# Left whole, every gate's output gets a tree of its own, and the builder pads
# the free branches with delay buffers to match. That put gated and free
# registers up to 400 ps apart and the insertion delay past 500 ps. Each copy
# takes the same clock, enable and test enable, so the logic is unchanged,
# and drives its few registers directly with a stronger gate. A copy's
# registers also stay within a short span, since a gate with spread loads
# broke the clock slew limit.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set span [expr {round($clock_gate_span * $dbu)}]
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  incr gates
  set index 0
  foreach group [split_by_location $sinks $clock_gate_fanout $span] {
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $block $gate_master "[$inst getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_$index"]
      [$gate findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }

    # Place the gate in the middle of its registers
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $gate setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $gate setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
puts "cts: $gates clock gates, $copies copies added"

# Disconnect the macros' clock pins
# Left on their nets, the macros get a macro tree of their own, clocked well
# ahead of the flops, which costs hold buffers at every macro input. They are
# hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![get_property $pin is_clock]} continue
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins set aside"

# Build a tree for each clock from its port
# The core clock's tree starts at its pin on the south edge and balances
# every register and clock gate of both links. The APB clock gets its own
# small tree. Only the ports' nets are named, so that no tree is built below
# a gate. With both corners loaded the builder finds no cell for its dummy
# loads (CTS-0118), so it places none.
clock_tree_synthesis \
  -clk_nets {core_clk apb_clk} \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load

# Give each macro its own clock buffer beside the nearest register leaf's
# A macro hung on a register leaf added its pin and up to 75 um of wire to
# that leaf, which broke the clock slew limit. A copy of the leaf's buffer on
# the same input net, placed at the macro's clock pin, keeps the macro's
# arrival with the leaf's registers.
set leaves {}
set macro_pins {}
set macro_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm source
  set inst [$iterm getInst]
  dict lappend macro_pins [list $inst $source] $iterm
}
dict for {key iterms} $macro_pins {
  lassign $key inst source
  if {![dict exists $leaves $source]} {
    set candidates {}
    dict for {net loads} [tree_nets $source] {
      if {[lindex $loads 0] == 0} continue
      set driver ""
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set driver [$load getInst]
        }
      }
      if {$driver eq ""} continue
      set box [$driver getBBox]
      lappend candidates [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set leaves $source $candidates
  }
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach candidate [dict get $leaves $source] {
    lassign $candidate driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  # Copy the leaf's buffer onto the leaf's input net
  set input [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_macro_$macro_buffers"]
  set net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer getFirstOutput] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "cts: %s clocked by %s, a copy of %s %.1f um away" [$inst getName] [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# Give the trunks a double spacing, and a wider wire on the upper layers
# Trunk nets are those that drive only buffers of the tree. A double width on
# M4 or M5 leaves notched metal at every via, which the router marks as
# "Rect Only" and cannot clear, so those layers keep the default width. M6
# and M7 take three times the minimum, because the kit's rules forbid an even
# multiple there (M6.W.3 flagged the short ends of a double-width trunk).
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $clock_trunk_layers {
  set layer [$tech findLayer $name]
  set factor 1.0
  if {[dict exists $clock_trunk_widths $name]} {
    set factor [dict get $clock_trunk_widths $name]
  }
  lappend widths $name [expr {$factor * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach clock {core_clk apb_clk} {
  dict for {net loads} [tree_nets [[$block findBTerm $clock] getNet]] {
    if {$loads ne {0 0}} continue
    $net setNonDefaultRule $rule
    incr trunks
  }
}
puts "cts: $trunks trunk nets on the trunk rule"

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival at each
# corner, which only a built tree gives.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks {core_clk apb_clk}

# Report the latency of the core registers by link
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner $repair_corners {
  set groups {}
  dict for {pin corners} [dict get $latencies core_clk] {
    set name [sta::get_full_name $pin]
    set group other
    regexp {^u_link\[(\d+)\]} $name -> group
    dict lappend groups $group [expr {[dict get $corners $corner] * 1e12}]
  }
  dict for {group values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "cts: %s core_clk latency, link %s: mean %.1f ps, %.1f to %.1f ps over %d registers" \
      $corner $group $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}

# Report the slack before repair
foreach corner $repair_corners {
  set scene [sta::find_scene $corner]
  puts [format "cts: before repair, %s setup %.1f ps, hold %.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}

# Repair slew and capacitance
# The gate copies share their original's enable net, which now reaches many
# more gates. Slew is repaired with a margin, because the routed wires come
# out slower than these estimates.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup, then hold, at both corners
# Hold repair may use the kit's delay cells, which the list of cells not to
# use bars with every other *xp* cell. With buffers alone it takes nearly
# twice as many cells, most of them at the macro inputs.
repair_timing -setup -setup_margin $setup_margin -verbose
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -verbose

# Legalize the repair buffers
detailed_placement
check_placement
estimate_parasitics -placement

# Report the slack after repair
set summary [open $out_dir/slack.txt w]
foreach corner $repair_corners {
  set scene [sta::find_scene $corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  puts [format "cts: after repair, %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  puts $summary [format "%s setup_ps %.1f hold_ps %.1f" $corner $setup $hold]
}
close $summary
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

write_db $out_dir/cts.odb
