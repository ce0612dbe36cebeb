# ECO on the frozen routed database

source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
source flow/clock_groups.tcl
source flow/eco_route.tcl

set frozen_db $::env(FROZEN_DB)
set patch_file $::env(ECO_PATCH)
set out_dir $::env(ECO_OUT)
file mkdir $out_dir/route $out_dir/place

# Read the frozen layout at the slow and fast corners, with the tree built
set ::clock_tree_built 1
load_checkpoint $frozen_db $repair_corners
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_delay_cells]
set_thread_count $route_threads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Take the fill out
remove_fillers

# Apply the patch
set eco_scan_registers 1
source flow/eco_patch.tcl

# Find a macro's box, a list of boxes' bounding box, and an instance's middle
proc box_of {insts} {
  set x0 {}
  set y0 {}
  set x1 {}
  set y1 {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend x0 [$box xMin]
    lappend y0 [$box yMin]
    lappend x1 [$box xMax]
    lappend y1 [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
}
proc middle {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the object of the entry nearest to a point, from {object x y} entries
proc nearest {entries x y} {
  set best ""
  set best_distance 0
  foreach entry $entries {
    lassign $entry object entry_x entry_y
    set distance [expr {abs($entry_x - $x) + abs($entry_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $object
      set best_distance $distance
    }
  }
  return $best
}

# Put each link's new registers in a band beside its reorder macros
# The band runs along the macros' inner edge, a few rows deep, so that the
# counts sit beside the reorder buffers, as the floorplan keeps room for.
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
# On the late change's level, a register without a link in its name, such as
# a snapshot word, takes the link of the nearest named register in its data
# cone. On the fix's level such a register belongs to no link.
proc link_of {inst} {
  set pending [list [$inst findITerm D]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[regexp {u_link\\\[(\d+)\\\]} [$source getName] -> link]} {
        return $link
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return ""
}
set by_link {}
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set link ""
  if {![regexp {u_link\\\[(\d+)\\\]} [$inst getName] -> link] && $eco_level eq "eco"} {
    set link [link_of $inst]
  }
  require {$link ne "" || $eco_level ne "eco"} "new register [string map {\\ {}} [$inst getName]] belongs to a link"
  dict lappend by_link $link $inst
}
set band_rows 16
set row_pitch [expr {round(2.16 * $dbu)}]
set band_offset [expr {round(4.0 * $dbu)}]
dict for {link flops} $by_link {
  if {$link eq ""} continue
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match "u_link\\\[$link\\\].u_tracker.u_buffer.*u_macro" [string map {\\ {}} [$inst getName]]]} {
      lappend macros $inst
    }
  }
  require {[llength $macros] == 4} "link $link has four reorder macros"
  lassign [box_of $macros] x0 y0 x1 y1
  set inward [expr {($y0 + $y1) / 2 > $die_middle ? -1 : 1}]
  set edge [expr {$inward < 0 ? $y0 : $y1}]
  set columns [expr {([llength $flops] + $band_rows - 1) / $band_rows}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    set column [expr {$index / $band_rows}]
    set row [expr {$index % $band_rows}]
    set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
    set y [expr {$edge + $inward * ($band_offset + $row * $row_pitch)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  puts [format "eco: link %d, %d new registers beside the reorder macros at y %.1f um" $link [llength $flops] [expr {double($edge) / $dbu}]]
}

# Put each register of no link at the middle of the placed cells it connects to
# These are the sources of its cone and the loads of its output, both found
# through the new gates, which are not placed yet.
if {[dict exists $by_link ""]} {
  foreach inst [dict get $by_link ""] {
    set pending [list [list [[$inst findITerm D] getNet] back] [list [[$inst findITerm QN] getNet] forward]]
    set seen {}
    set ends {}
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net direction
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] != ($direction eq "back")} continue
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {[$other isPlaced]} {
          dict set ends [$other getName] [middle $other]
        } elseif {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$other getMaster] getName]]} {
          foreach next [$other getITerms] {
            if {[$next getSigType] in {POWER GROUND} || [$next getNet] eq "NULL"} continue
            if {[$next isOutputSignal] == ($direction eq "forward")} {
              lappend pending [list [$next getNet] $direction]
            }
          }
        }
      }
    }
    require {[dict size $ends] > 0} "new register [string map {\\ {}} [$inst getName]] connects to a placed cell"
    set xs [lmap point [dict values $ends] {lindex $point 0}]
    set ys [lmap point [dict values $ends] {lindex $point 1}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "eco: %s at (%.1f, %.1f) um, the middle of %d placed cells" [string map {\\ {}} [$inst getName]] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict size $ends]]
  }
}

# Start each gate at the middle of what it connects to
# Nets with many pins, such as enables, say little about where a gate
# belongs and are left out. A few rounds let the gates between new registers
# settle between them.
set located {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $gate_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$net getITermCount] > 24} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {![$other_inst isPlaced] && ![dict exists $located [$other_inst getName]]} continue
        lassign [middle $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    dict set located [$inst getName] 1
  }
}
foreach inst $gate_insts {
  require {[dict exists $located [$inst getName]]} "gate [$inst getName] connects to a placed cell"
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every frozen cell held in place
proc hold_frozen {status} {
  global block frozen_insts
  foreach inst [$block getInsts] {
    if {[dict exists $frozen_insts [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}
hold_frozen LOCKED
detailed_placement
hold_frozen PLACED

# Spread the gates with the global placer, every other cell held
# Legalized from these starting points alone, the copied read multiplexer
# and the counters' adders filled 90 to 95% of the 10 um squares around the
# APB registers and the bands, and the global route then did not converge.
# Spread by the placer at the flow's density, they routed without overflow.
set gate_names {}
foreach inst $gate_insts {
  dict set gate_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $gate_names [$inst getName]]} {
    lappend held $inst
    $inst setPlacementStatus FIRM
  }
}
global_placement -skip_initial_place -skip_io -routability_driven -density $place_density
foreach inst $held {
  $inst setPlacementStatus PLACED
}

hold_frozen LOCKED
detailed_placement
hold_frozen PLACED

# Clock the new registers from copies of the tree's nearest leaf cells
# Each group of registers gets a copy of the nearest leaf buffer, or of its
# clock gate, hung on that leaf buffer's own input net and placed among the
# registers, so that the new registers arrive with the frozen leaves. Gate
# copies hung below a leaf buffer made the snapshot registers a leaf, a gate
# and a wire later than their counters, which cost hold buffers, core skew
# and port skew. The registers are grouped as the tree step groups a gate's
# registers, by fanout and span.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst getFirstOutput] getNet]
  if {$output eq "NULL" || ![string match clknet_leaf_*_core_clk* [$output getName]]} continue
  lappend leaf_buffers [list $inst {*}[middle $inst]]
}
require {[llength $leaf_buffers] > 10} "the frozen layout has leaf buffers on the core clock"
set by_clock {}
foreach entry $new_flops {
  lassign $entry inst clock
  dict lappend by_clock $clock $inst
}
set flop_link {}
dict for {link flops} $by_link {
  foreach inst $flops {
    dict set flop_link [$inst getName] $link
  }
}

# Find the frozen scan enable's source, the buffer behind the scan_en port
set scan_enable_port [$block findBTerm scan_en]
require {$scan_enable_port ne "NULL"} "the layout has a scan_en port"
set scan_enable_loads [[$scan_enable_port getNet] getITerms]
require {[llength $scan_enable_loads] == 1 && [string match BUF* [[[[lindex $scan_enable_loads 0] getInst] getMaster] getName]]} \
  "the scan_en port drives one buffer"
set scan_enable_source [[[lindex $scan_enable_loads 0] getInst] getFirstOutput]
set scan_enable_source [$scan_enable_source getNet]
touch $scan_enable_source

set span [expr {round($clock_gate_span * $dbu)}]
set enable_buffer_master BUFx12f_ASAP7_75t_R
set group_scan_buffer_master BUFx4_ASAP7_75t_R
set clock_cells 0
set clock_insts {}
set enable_buffers {}
set scan_buffers {}
set group_scan_buffers {}
dict for {clock flops} $by_clock {
  lassign $clock kind source
  set clock_pins [lmap inst $flops {$inst findITerm CLK}]
  foreach group_pins [split_by_location $clock_pins $clock_gate_fanout $span] {
    set group [lmap iterm $group_pins {$iterm getInst}]
    set xs [lmap inst $group {lindex [middle $inst] 0}]
    set ys [lmap inst $group {lindex [middle $inst] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set leaf [nearest $leaf_buffers $x $y]
    set leaf_input [[$leaf findITerm A] getNet]
    set link [dict get $flop_link [[lindex $group 0] getName]]
    set net [new_net "clknet_${eco_level}_$clock_cells"]
    $net setSigType CLOCK

    # Give the group a scan enable buffer, fed by the link's own
    # Joined to the nearest frozen enable net instead, 1,170 new pins spread
    # over the frozen nets with no bound on fanout or span. The buffer of a
    # group of no link is fed by the buffer behind the port itself.
    set scan_source $scan_enable_source
    if {$link ne ""} {
      if {![dict exists $scan_buffers $link]} {
        set buffer [new_inst [$db findMaster $enable_buffer_master] "scan_enable_buffer_${eco_level}_link_$link"]
        [$buffer findITerm A] connect $scan_enable_source
        [$buffer findITerm Y] connect [new_net "scan_enable_${eco_level}_link_$link"]
        dict set scan_buffers $link $buffer
      }
      set scan_source [[[dict get $scan_buffers $link] findITerm Y] getNet]
    }
    # Name the buffers apart from their nets, since a SPEF reader takes a
    # node of a net named as a cell for a pin of that cell.
    set scan_buffer [new_inst [$db findMaster $group_scan_buffer_master] "scan_enable_buffer_${eco_level}_$clock_cells"]
    [$scan_buffer findITerm A] connect $scan_source
    set scan_net [new_net "scan_enable_${eco_level}_$clock_cells"]
    [$scan_buffer findITerm Y] connect $scan_net
    foreach inst $group {
      [$inst findITerm SE] connect $scan_net
    }
    lappend group_scan_buffers $scan_buffer

    if {$kind eq "port"} {
      require {$source eq "core_clk"} "new registers on a port clock are on core_clk, not $source"
      set cell [new_inst [$leaf getMaster] "clkbuf_${eco_level}_$clock_cells"]
    } else {
      set original [$block findInst $source]
      require {$original ne "NULL"} "the frozen layout has clock gate [string map {\\ {}} $source]"
      set cell [new_inst [$original getMaster] "[$original getName]_${eco_level}_$clock_cells"]
      [$cell findITerm SE] connect $scan_net

      # Take the enable from a buffer of the link's own
      # Straight from the frozen enable net, gate copies in both links'
      # bands, over 100 um from its driver, missed setup at SS.
      set key [list $source $link]
      if {![dict exists $enable_buffers $key]} {
        set enable [[$original findITerm ENA] getNet]
        set buffer [new_inst [$db findMaster $enable_buffer_master] [string trimright "[$original getName]_${eco_level}_enable_$link" _]]
        [$buffer findITerm A] connect $enable
        touch $enable
        set buffered [new_net [string trimright "[$enable getName]_${eco_level}_$link" _]]
        [$buffer findITerm Y] connect $buffered
        dict set enable_buffers $key $buffer
      }
      [$cell findITerm ENA] connect [[[dict get $enable_buffers $key] findITerm Y] getNet]
    }
    [$cell findITerm [expr {$kind eq "port" ? "A" : "CLK"}]] connect $leaf_input
    touch $leaf_input
    [$cell getFirstOutput] connect $net
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $scan_buffer setLocation $x $y
    $scan_buffer setPlacementStatus PLACED
    lappend clock_insts $cell
    incr clock_cells
  }
}

# Put each enable and scan enable buffer in the middle of its loads
foreach buffer [concat [dict values $enable_buffers] [dict values $scan_buffers]] {
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  lassign [box_of $loads] x0 y0 x1 y1
  $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $buffer setPlacementStatus PLACED
  lappend clock_insts $buffer
}
puts "eco: $clock_cells clock buffers and gate copies, [dict size $enable_buffers] enable buffers, [dict size $scan_buffers] link and $clock_cells group scan enable buffers for the new registers"

# Report the scan enable buffers' fanout and span
foreach buffer [concat [dict values $scan_buffers] $group_scan_buffers] {
  set loads {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  lassign [box_of [concat $loads [list $buffer]]] x0 y0 x1 y1
  puts [format "eco: scan enable buffer %s, fanout %d, span %.1f um" [$buffer getName] [llength $loads] \
    [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]]
}

# Stitch the new registers into the core chains
# The registers are shared out so that every core chain ends equally long,
# each chain taking a run of them in order of x. A chain takes its run just
# ahead of its last frozen register, which keeps driving the scan output, so
# that the ECO changes no port register. Appended after it, snapshot
# registers behind the gate copies drove two scan outputs and missed the
# port skew limit.
set chains [trace_scan_chains]
set chain_middles {}
set lengths {}
foreach entry $chains {
  lassign $entry chain clock members
  if {$clock ne "core_clk"} continue
  set xs {}
  foreach member [lrange $members 0 end-1] {
    lappend xs [lindex [middle [$block findInst [string map {\[ \\\[ \] \\\]} [lindex $member 0]]]] 0]
  }
  lappend chain_middles [list $chain [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]]
  dict set lengths $chain [expr {[llength $members] - 1}]
}

# Find each chain's share, filling the shortest first
set shares {}
dict for {chain length} $lengths {
  dict set shares $chain 0
}
for {set index 0} {$index < [llength $new_flops]} {incr index} {
  set shortest ""
  dict for {chain length} $lengths {
    set total [expr {$length + [dict get $shares $chain]}]
    if {$shortest eq "" || $total < $shortest_total} {
      set shortest $chain
      set shortest_total $total
    }
  }
  dict incr shares $shortest
}

# Give the chains runs of registers from west to east
set by_x [lsort -integer -index 1 [lmap entry $new_flops {list [lindex $entry 0] [lindex [middle [lindex $entry 0]] 0]}]]
set joining {}
set first 0
foreach chain_entry [lsort -integer -index 1 $chain_middles] {
  set chain [lindex $chain_entry 0]
  set count [dict get $shares $chain]
  if {$count == 0} continue
  dict set joining $chain [lmap entry [lrange $by_x $first [expr {$first + $count - 1}]] {lindex $entry 0}]
  incr first $count
}
require {$first == [llength $new_flops]} "every new register joins a chain"

# Put each chain's run between its last two registers
dict for {chain flops} $joining {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    require {$driver ne ""} "the scan output of chain $chain has a driver"
    if {[$driver findITerm SI] ne "NULL"} break
    require {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} "chain $chain ends in buffers after its last register"
    set net [[$driver findITerm A] getNet]
  }
  require {[dict exists $frozen_insts [$driver getName]]} "chain $chain ends in a frozen register"
  set last [$driver findITerm SI]
  set net [$last getNet]
  touch $net
  $last disconnect

  # Take one link's band after the other, so the chain crosses between them once
  set order {}
  set reverse 0
  foreach link [lsort -dictionary [dict keys $by_link]] {
    set members [lsort -integer -index 1 [lmap inst $flops {
      if {[dict get $flop_link [$inst getName]] ne $link} continue
      list $inst [lindex [middle $inst] 0]
    }]]
    if {$reverse} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap entry $members {lindex $entry 0}]
    set reverse [expr {!$reverse}]
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    touch $net
  }
  $last connect $net
  puts "eco: chain $chain takes [llength $flops] new registers ahead of [string map {\\ {}} [$driver getName]]"
}
write_scan_chains [trace_scan_chains] $out_dir/place/scan_chains.tsv

# Legalize the clock cells and route the new nets globally
global_connect
hold_frozen LOCKED
detailed_placement
hold_frozen PLACED
check_placement
# Route every signal net anew
# With the frozen wires kept, and only the changed nets routed again, the
# detailed router stopped on frozen pins without an access point (DRT-1231),
# one pin a round, and after two such rounds it stalled at 10,504 shorts and
# spacing violations between the new routes and the kept wires. Every signal
# wire is therefore removed, and the nets are routed as the frozen flow
# routed them.
set patch_nets [dict size $touched]
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend signal_nets [$net getName]
  }
}
destroy_wires $signal_nets "every signal net"
write_db $out_dir/route/eco_placed.odb
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out_dir/route/congestion_eco.rpt

# Repair with buffers only, against the global routes
estimate_parasitics -global_routing
report_slack "before repair"
set masters [frozen_masters [dict keys $frozen_insts]]
set_dont_use [get_lib_cells *]
if {$eco_level eq "eco"} {
  unset_dont_use [get_lib_cells [concat $eco_buffers $hold_delay_cells]]
} else {
  unset_dont_use [get_lib_cells $eco_buffers]
}

# Keep repair off the nets that the fix leaves unchanged
# Their routes met the slew limit in the base layout, and the global route
# overstates long ones. Repaired here, the port net ref_tdata[124] of
# release 1.1 took a chain of five wire buffers, three of them hold cells,
# and its path lost 281 ps of setup. On release 1.1's database the same
# repair put nine buffers, five of them hold cells, into four unchanged
# nets, so on this level the hold cells serve hold repair only.
set kept_nets {}
if {$eco_level eq "fix"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set kept 1
    foreach iterm [$net getITerms] {
      if {![dict exists $frozen_insts [[$iterm getInst] getName]]} {
        set kept 0
        break
      }
    }
    if {$kept} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  puts "eco: [llength $kept_nets] nets that the patch leaves unchanged are kept from repair"
}
repair_around_frozen $masters $slew_margin $cap_margin $setup_margin
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Repair only outright hold misses before routing
# The fix stage repairs hold to its margin on the extracted wires.
if {$eco_level eq "fix"} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin 0 {*}$buffers_only
check_frozen_cells $masters
hold_frozen LOCKED
detailed_placement
hold_frozen PLACED
check_placement
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out_dir/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "at global route"

# Fill and route in detail
fill_rows
lassign [route_in_detail $out_dir/route/drc_eco.rpt $eco_route_rounds] violations access_nets
set antennas [check_antennas -report_file $out_dir/route/antenna_eco.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"
puts "eco: $patch_nets nets changed by the patch, [llength $access_nets] routed anew for pin access"
write_db $out_dir/route/eco_routed.odb

# Record what the ECO changed
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_insts [$inst getName]]} {
    incr added
  }
}
set stream [open $out_dir/route/removed_cells.txt w]
puts $stream [join $removed "\n"]
close $stream
puts "eco: [llength $removed] frozen cells removed, $added cells added, fill included"

# Report the slack on extracted wires
extract_and_report $out_dir/route/eco_routed.spef $out_dir/route/slack_routed.txt [list \
  "routing_violations $violations" "antenna_violations $antennas" \
  "patch_nets $patch_nets" "access_rerouted_nets [llength $access_nets]"]
