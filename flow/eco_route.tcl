# ECO routing steps

# Repair with buffers and hold cells only, so that no frozen cell changes
set eco_buffers {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set buffers_only {-skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap}
set eco_route_rounds 4
set eco_fix_route_rounds 8

# Repair hold only below a small margin
# The frozen layout signed off with 12.7 ps of hold at FF. At the flow's own
# margin of 25 ps, repair of the ECO put 1,764 hold buffers into frozen paths
# that had signed off, so the ECO repairs only what falls below this.
set eco_hold_margin 10

# List the masters of the frozen cells
proc frozen_masters {names} {
  global block
  set masters {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set masters $name [$inst getMaster]
    }
  }
  return $masters
}

# Repair slew and setup until no frozen cell is resized
# Marking every frozen cell dont_touch stops repair_design from putting a
# buffer ahead of a frozen load (RSZ-3006), so only a frozen cell that repair
# resized gets its master back and dont_touch, and repair runs again to
# buffer around it. Given its old master back without another round, a
# frozen buffer brought its slew miss back. Each round rules out the cells
# that it resized, so a path of several frozen buffers below the setup margin
# takes a round for each few of them.
proc repair_around_frozen {masters slew_margin cap_margin setup_margin} {
  global block buffers_only
  for {set round 1} {1} {incr round} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin {*}$buffers_only
    set resized 0
    dict for {name master} $masters {
      set inst [$block findInst $name]
      require {$inst ne "NULL"} "repair keeps frozen cell [string map {\\ {}} $name]"
      if {[$inst getMaster] ne $master} {
        puts "eco: repair resized frozen cell [string map {\\ {}} $name] to [[$inst getMaster] getName], given [$master getName] back"
        $inst swapMaster $master
        $inst setDoNotTouch 1
        incr resized
      }
    }
    puts "eco: repair round $round resized $resized frozen cells"
    if {$resized == 0} break
    require {$round < 8} "repair keeps every frozen master within eight rounds"
  }
}

# Fail unless every frozen cell kept its master, and free the cells again
proc check_frozen_cells {masters} {
  global block
  set changed 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    require {$inst ne "NULL"} "repair keeps frozen cell [string map {\\ {}} $name]"
    $inst setDoNotTouch 0
    if {[$inst getMaster] ne $master} {
      puts "eco: repair changed frozen cell [string map {\\ {}} $name] from [$master getName] to [[$inst getMaster] getName]"
      incr changed
    }
  }
  require {$changed == 0} "repair keeps the master of every frozen cell"
  puts "eco: [dict size $masters] frozen cells kept their masters through repair"
}

# Remove the wires of the named nets
proc destroy_wires {names label} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count nets removed ($label)"
  return $count
}

# Report the worst slack at each corner
proc report_slack {label} {
  global repair_corners
  set lines {}
  foreach corner $repair_corners {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    puts [format "eco: %s, %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
    lappend lines [format "%s setup_ps %.1f hold_ps %.1f" $corner $setup $hold]
  }
  return $lines
}

# Hold every cell of a list in place, or free it again
proc hold_cells {names status} {
  global block
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

# Fill the rows, as the frozen layout was filled before its detailed route
proc fill_rows {} {
  global vt_flavours fill_cells vt_tags
  set fill_masters {}
  foreach vt $vt_flavours {
    foreach cell $fill_cells {
      lappend fill_masters ${cell}_ASAP7_75t_[dict get $vt_tags $vt]
    }
  }
  filler_placement $fill_masters
  global_connect
  check_placement
}

# Route in detail, routing anew each net whose pin loses its access
# A new cell or wire can take the last access point of a pin whose net kept
# its wires, and the router then stops with DRT-1231. That net's wires are
# removed and the router runs again, for at most the given number of rounds.
proc route_in_detail {drc_report rounds} {
  global block route_log
  set rerouted {}
  for {set round 1} {1} {incr round} {
    puts "eco: detailed route, round $round"
    if {![catch {tee -variable route_log [list detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1]} message]} break
    require {[string match *DRT-1231* $message]} "detailed route ends without error, not with $message"
    require {$round < $rounds} "detailed route finishes within $rounds rounds"
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    require {[llength $pins] > 0} "the router names the pin that has no access point"
    set names {}
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      require {$inst ne "NULL"} "the layout has the cell of pin [string map {\\ {}} $pin]"
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set box [$inst getBBox]
      set neighbours {}
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box yMin] == [$box yMin] && \
            ([$other_box xMax] == [$box xMin] || [$other_box xMin] == [$box xMax])} {
          lappend neighbours "[string map {\\ {}} [$other getName]] ([[$other getMaster] getName])"
        }
      }
      puts "eco: pin [string map {\\ {}} $pin] has no access point, beside [join $neighbours {, }]; net [string map {\\ {}} [$net getName]] is routed anew"
      lappend names [$net getName]
      lappend rerouted [$net getName]
    }
    destroy_wires $names "no access point"
  }
  set violations 0
  set report [open $drc_report]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
  return [list $violations $rerouted]
}

# Extract the routed layout and time it on its own wires
proc extract_and_report {spef summary_file extra_lines} {
  global rcx_rules repair_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner $repair_corners {
    read_spef -corner $corner $spef
  }
  set summary [open $summary_file w]
  puts $summary [join [concat [report_slack extracted] $extra_lines] "\n"]
  close $summary
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
}
