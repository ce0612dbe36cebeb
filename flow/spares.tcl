# Spare cells

# Take the parts of one interval list that lie outside another
proc interval_difference {intervals cuts} {
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set kept {}
    foreach interval $intervals {
      lassign $interval low high
      if {$cut_high <= $low || $high <= $cut_low} {
        lappend kept $interval
        continue
      }
      if {$low < $cut_low} {
        lappend kept [list $low $cut_low]
      }
      if {$cut_high < $high} {
        lappend kept [list $cut_high $high]
      }
    }
    set intervals $kept
  }
  return $intervals
}

# Take the parts that two interval lists share
proc interval_intersection {first second} {
  set shared {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low < $high} {
        lappend shared [list $low $high]
      }
    }
  }
  return $shared
}

# Create the spare groups on a grid over the standard-cell rows
# Every group holds the masters of spare_group on the first threshold flavour
# and one tie-low cell, whose net drives every input of the group. The flop's
# clock is tied too, so the tree builder sees no sink, and DFFHQN has no scan
# input, so no chain takes it. Flops are left without dont_touch, since a
# dont_touch flop can stop the tree builder (ODB-0370). Cells are placed, not
# fixed, so that detailed placement legalizes them.
proc insert_spare_cells {} {
  global spare_group spare_grid synth_tie_low vt_flavours vt_tags macro_halo
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tag [dict get $vt_tags [lindex $vt_flavours 0]]

  # Resolve the masters and name each member by kind
  set members {}
  set numbers {}
  foreach {kind cell count} $spare_group {
    set master [$db findMaster ${cell}_ASAP7_75t_$tag]
    require {$master ne "NULL"} "the kit has ${cell}_ASAP7_75t_$tag"
    for {set copy 0} {$copy < $count} {incr copy} {
      dict incr numbers $kind
      lappend members [list $kind[expr {[dict get $numbers $kind] - 1}] $kind $master]
    }
  }
  lassign $synth_tie_low tie_name tie_pin
  set tie_master [$db findMaster $tie_name]
  require {$tie_master ne "NULL"} "the kit has $tie_name"
  lappend members [list tie0 tie $tie_master]

  # Pack the members into a few cell rows of about equal width
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set total 0
  foreach member $members {
    incr total [[lindex $member 2] getWidth]
  }
  set line_count [expr {max(1, round(sqrt(double($total) / $row_height)))}]
  set lines [lrepeat $line_count {}]
  set widths [lrepeat $line_count 0]
  foreach member [lsort -decreasing -command {apply {{a b} {expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $members] {
    set line [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset lines $line [linsert [lindex $lines $line] end $member]
    lset widths $line [expr {[lindex $widths $line] + [[lindex $member 2] getWidth]}]
  }
  set group_width [tcl::mathfunc::max {*}$widths]

  # Collect the free stretches of every row, clear of macro halos and blockages
  set halo [expr {round($macro_halo * $dbu)}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set stretches {}
  set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cuts {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y1 > $y && $y0 < [$box yMax]} {
        lappend cuts [list $x0 $x1]
      }
    }
    dict lappend stretches $y {*}[interval_difference [list [list [$box xMin] [$box xMax]]] $cuts]
    dict set orients $y [$row getOrient]
  }
  set row_ys [lsort -integer [dict keys $stretches]]

  # Find, in each cell of the grid, the free spot nearest its centre
  lassign $spare_grid columns grid_rows
  set core [$block getCoreArea]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $grid_rows}]
  set groups {}
  set skipped {}
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $columns} {incr column} {
      set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
      set center_y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
      set best ""
      set best_distance 0
      for {set start 0} {$start + $line_count <= [llength $row_ys]} {incr start} {
        set bottom [lindex $row_ys $start]
        set middle_y [expr {$bottom + $line_count * $row_height / 2.0}]
        if {abs($middle_y - $center_y) > $pitch_y / 2.0} continue
        set free [dict get $stretches $bottom]
        for {set line 1} {$line < $line_count} {incr line} {
          set y [lindex $row_ys [expr {$start + $line}]]
          if {$y != $bottom + $line * $row_height} {
            set free {}
          } else {
            set free [interval_intersection $free [dict get $stretches $y]]
          }
        }
        set target_x [expr {$center_x - $group_width / 2.0}]
        foreach interval $free {
          lassign $interval low high
          set low [expr {$low + ($site_width - ($low - [$core xMin]) % $site_width) % $site_width}]
          set high [expr {$high - $group_width}]
          if {$low > $high} continue
          set x [expr {min(max($target_x, $low), $high)}]
          set x [expr {$low + int(($x - $low) / $site_width) * $site_width}]
          if {abs($x + $group_width / 2.0 - $center_x) > $pitch_x / 2.0} continue
          set distance [expr {abs($x + $group_width / 2.0 - $center_x) + abs($middle_y - $center_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $x $start]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} {
        lappend skipped "${grid_row}_$column"
      } else {
        lappend groups [list $grid_row $column {*}$best]
      }
    }
  }

  # Create each group's cells and its tie net
  set created 0
  set area 0
  set protected {}
  foreach group $groups {
    lassign $group grid_row column x start
    set prefix spare_${grid_row}_$column
    set net [odb::dbNet_create $block ${prefix}_tie]
    set insts {}
    for {set line 0} {$line < $line_count} {incr line} {
      set y [lindex $row_ys [expr {$start + $line}]]
      set cell_x $x
      foreach member [lindex $lines $line] {
        lassign $member suffix kind master
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient [dict get $orients $y]
        $inst setLocation $cell_x $y
        $inst setPlacementStatus PLACED
        incr cell_x [$master getWidth]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
        incr created
        lappend insts [list $inst $kind]
      }
    }

    # Tie every input low and leave the outputs open
    foreach entry $insts {
      lassign $entry inst kind
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" || ($kind eq "tie" && [$mterm getName] eq $tie_pin)} {
          $iterm connect $net
        }
      }
      if {$kind ne "flop"} {
        lappend protected $inst
      }
    }
    lappend protected $net
  }

  # Protect all but the flops, once their pins and supplies are connected
  # Neither odb nor global_connect connects a pin of a dont_touch cell.
  global_connect
  foreach object $protected {
    $object setDoNotTouch 1
  }

  # Report the groups and their share of the rows
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
  }
  puts [format "spares: %d groups of %d cells in %d rows, %.3f by %.3f um each, on a %s grid" \
    [llength $groups] [llength $members] $line_count [expr {double($group_width) / $dbu}] [expr {$line_count * double($row_height) / $dbu}] [join $spare_grid x]]
  puts [format "spares: %d cells, %.1f um2, %.2f%% of the row area" $created [expr {double($area) / $dbu / $dbu}] [expr {100.0 * $area / $row_area}]]
  if {[llength $skipped]} {
    puts "spares: no free spot in grid cells [join $skipped { }]"
  }
  require {[llength $groups] > 0} "spare groups find room in the rows"
}
