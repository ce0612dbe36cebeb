# Timing budget by path group

source flow/settings.tcl
source flow/common.tcl

# Stop when a figure cannot be measured
proc refuse {message} {
  puts "FAIL: timing_budget: $message"
  exit 1
}

foreach name {DATABASE SPEF SDC OUTPUT} {
  if {![info exists ::env($name)]} {
    refuse "$name is not set"
  }
}
set database $::env(DATABASE)
set spef $::env(SPEF)
set sdc $::env(SDC)
set output $::env(OUTPUT)
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    refuse "$file is missing"
  }
}
puts "Timing budget at SS: $database with $spef and $sdc"

# Read the slow corner, the layout and its parasitics
read_timing_views ss
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Silence the warning that the two clocks share no period
# Every search across the asynchronous clocks would repeat it.
suppress_message STA 1010

# Read the functional constraints with the tree built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  refuse "$sdc: $message"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set period [get_property [get_clocks core_clk] period]
puts "core_clk period $period ps"

# Keep the cells and ports of each set by name
proc keep {set_name objects} {
  foreach object $objects {
    dict set ::members($set_name) [get_full_name $object] $object
  }
  if {![info exists ::members($set_name)]} {
    set ::members($set_name) {}
  }
}

# Take the ports of each pattern, every pattern matching some port
proc keep_ports {set_name patterns} {
  keep $set_name {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      refuse "port pattern $pattern of $set_name matches no port"
    }
    keep $set_name $ports
  }
}

# Take the cells whose names match each pattern, every pattern matching some cell
proc keep_cells {set_name cells patterns} {
  keep $set_name {}
  foreach pattern $patterns {
    set found 0
    dict for {name cell} $cells {
      if {[regexp -- $pattern $name]} {
        dict set ::members($set_name) $name $cell
        incr found
      }
    }
    if {!$found} {
      refuse "cell pattern $pattern of $set_name matches no cell"
    }
  }
}

# Collect the ports by interface
keep_ports ref_inputs {ref_tdata* ref_tvalid ref_tlast}
keep_ports ref_outputs {ref_tready}
keep_ports evt_inputs {evt_tready}
keep_ports evt_outputs {evt_tdata* evt_tvalid evt_tlast}
keep_ports phy_inputs {phy_dl_rx_* phy_ul_rx_*}
keep_ports phy_outputs {phy_dl_tx_* phy_ul_tx_*}
keep_ports reset_inputs {core_rst_n apb_rst_n}
keep_ports scan_inputs {scan_in*}
keep_ports scan_outputs {scan_out*}
keep_ports apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}

# Sort the registers, macros and clock gates by clock
set core_cells {}
foreach cell [all_registers -cells -clock core_clk] {
  dict set core_cells [get_full_name $cell] $cell
}
set apb_cells {}
foreach cell [all_registers -cells -clock apb_clk] {
  dict set apb_cells [get_full_name $cell] $cell
}
keep core_starts [dict values $core_cells]
keep macros [get_cells -filter "ref_name =~ fake*" *]
if {![dict size $members(macros)]} {
  refuse "no macro found"
}
set core_gates {}
set apb_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set clocks [get_property [get_pins -of_objects $gate -filter "name == CLK"] clocks]
  set names [lmap clock $clocks {get_name $clock}]
  if {$names eq "core_clk"} {
    dict set core_gates [get_full_name $gate] $gate
  } elseif {$names eq "apb_clk"} {
    dict set apb_gates [get_full_name $gate] $gate
  } else {
    refuse "clock gate [get_full_name $gate] is clocked by {$names}"
  }
}
keep core_gates [dict values $core_gates]
keep apb_ends [concat [dict values $apb_cells] [dict values $apb_gates] [get_ports {apb_prdata* apb_pready apb_pslverr}]]
keep apb_starts [concat [dict values $apb_cells] [dict values $members(apb_inputs)]]
set core_ends [dict merge $core_cells $core_gates]
puts "[dict size $core_cells] core_clk registers and macros, [dict size $core_gates] core_clk clock gates, [dict size $apb_cells] apb_clk registers"

# Take the synchronized core resets, which fan out to every unit and clock gate
keep_cells reset_syncs $core_cells {
  {^u_(core_reset_sync|apb_reset_to_core)\.stage2}
}

# Take the decoder units by their registers and the outputs that they register
keep_cells ribm $core_ends {
  {^u_link\[\d+\]\.u_decoder\.u_ribm\.}
  {^u_link\[\d+\]\.u_decoder\.evaluator\[}
}
keep_cells chien_forney $core_ends {
  {^u_link\[\d+\]\.u_decoder\.u_chien\.}
  {^u_link\[\d+\]\.u_decoder\.u_forney\.}
  {^u_link\[\d+\]\.u_decoder\.(eval_valid|eval_word\[|odd_values\[|over\$|out_uncorrectable)}
  {^u_link\[\d+\]\.u_decoder\.(fetch_valid|fetch_word\[|error_valid|error_word\[|error_values\[)}
}
keep_cells syndrome $core_ends {
  {^u_link\[\d+\]\.u_decoder\.u_syndrome\.}
}

# Take the CRC checks by the registers that hold their results
# pec_crc16_word and pec_crc8 hold no register, so their paths end in the
# parent's registers: the lane CRC, the frame CRC, the check byte of the link
# header and of the uplink word, and the header check. The window's uplink
# check starts at the registered uplink word, which synthesis names after the
# checker's input.
keep_cells crc_ends $core_ends {
  {^u_reassembler\.gen_lane\[\d+\]\.u_lane\.(u_crc\.|checked_flags\[)}
  {^u_link\[\d+\]\.u_generator\.u_frames\.crc\[}
  {^u_link\[\d+\]\.u_generator\.info_word\[(2[4-9]|3[01])\]}
  {^u_link\[\d+\]\.u_tracker\.u_uplink\.ul_tx_data\[(2[4-9]|3[01])\]}
  {^u_link\[\d+\]\.u_tracker\.rpt_header_ok}
}
keep_cells crc_starts $core_cells {
  {^u_link\[\d+\]\.u_generator\.u_window\.u_check\.data\[}
}
keep_cells compare $core_ends {
  {^u_reassembler\.gen_lane\[\d+\]\.u_lane\.(u_compare\.|byte_errors\[|read_row\[|read_valid)}
}

# List the path groups in order
# A path belongs to the first group that it matches. Each group is a list of
# regions {from to}, where either side is a set or any, and the capture side
# can also name the capturing clock.
set groups {
  ref_gates {{ref_inputs core_gates}}
  ref_inputs {{ref_inputs any}}
  ref_outputs {{core_starts ref_outputs}}
  evt_inputs {{evt_inputs any}}
  evt_outputs {{core_starts evt_outputs}}
  phy_inputs {{phy_inputs any}}
  phy_outputs {{core_starts phy_outputs}}
  reset_fanout {{reset_syncs any}}
  ribm {{core_starts ribm}}
  chien_forney {{core_starts chien_forney}}
  syndrome {{core_starts syndrome}}
  crc {{core_starts crc_ends} {crc_starts any}}
  compare {{core_starts compare}}
  clock_gates {{core_starts core_gates}}
  macros {{core_starts macros} {macros any}}
  crossings {{apb_starts clock:core_clk} {core_starts clock:apb_clk}}
  resets {{reset_inputs any}}
  scan_ports {{scan_inputs any} {any scan_outputs}}
  apb {{apb_starts clock:apb_clk}}
  core_other {{core_starts any}}
}

# Name the cell or port at a path's start or end
proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [$pin instance]]
}

# Match one side of a path against one side of a region
proc matches {spec name path_end} {
  if {$spec eq "any"} {
    return 1
  }
  if {[regexp {^clock:(.+)$} $spec -> clock]} {
    set target [$path_end target_clk]
    return [expr {$target ne "NULL" && [get_name $target] eq $clock}]
  }
  return [dict exists $::members($spec) $name]
}

# Find the first group of a path
proc group_of {path_end} {
  set start [owner [[[$path_end path] start_path] pin]]
  set end [owner [$path_end pin]]
  foreach {group regions} $::groups {
    foreach region $regions {
      lassign $region from to
      if {[matches $from $start $path_end] && [matches $to $end $path_end]} {
        return $group
      }
    }
  }
  return ""
}

# Give the objects of a set or a clock to a path search
proc objects {spec} {
  if {[regexp {^clock:(.+)$} $spec -> clock]} {
    return [get_clocks $clock]
  }
  return [dict values $::members($spec)]
}

# Split the worst path of a group as report_checks gives it
proc split_path {text} {
  set figures [dict create launch_edge 0 launch_clock 0 input_delay 0 clock_to_output 0 cells 0 wires 0 \
    cell_count 0 capture_edge 0 capture_clock 0 output_delay 0 setup 0 uncertainty 0 crpr 0 bound {} \
    arrival {} slack {}]
  set side launch
  set previous ""
  set register_start 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$|^-+$|^\s*Delay\s+Time|^(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(.*\)$} $line]} {
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time$} $line -> time]} {
      if {$side eq "launch"} {
        dict set figures arrival $time
        set side capture
      }
      continue
    }
    if {$side eq "capture" && [regexp {^\s*(-?[\d.]+)\s+[\^v]\s+\S+ \(.+\)$} $line]} {
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+data required time$} $line]} {
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
      dict set figures slack $slack
      continue
    }
    if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.+?)\s*$} $line -> delay time description]} {
      refuse "report_checks line not understood: $line"
    }
    switch -regexp -matchvar match -- $description {
      {^clock \S+ \((rise|fall) edge\)$} {
        dict set figures ${side}_edge $delay
      }
      {^clock network delay \((propagated|ideal)\)$} {
        dict set figures ${side}_clock $delay
      }
      {^input external delay$} {
        dict set figures input_delay $delay
      }
      {^output external delay$} {
        dict set figures output_delay [expr {-$delay}]
      }
      {^max_delay$} {
        dict set figures bound $delay
      }
      {^clock uncertainty$} {
        dict set figures uncertainty [expr {-$delay}]
      }
      {^clock reconvergence pessimism$} {
        dict set figures crpr $delay
      }
      {^(library setup time|clock gating setup time)$} {
        dict set figures setup [expr {-$delay}]
      }
      {^(\S+) \((.+)\)$} {
        set point [lindex $match 1]
        set cell [lindex $match 2]
        if {$side eq "capture"} {
          continue
        }
        set slash [string last / $point]
        set instance [expr {$slash < 0 ? "" : [string range $point 0 [expr {$slash - 1}]]}]

        # Sort each point into the driver of an input port, the launching
        # register's clock to output, a cell arc or a wire
        if {$cell eq "in"} {
          dict set figures cells [expr {[dict get $figures cells] + $delay}]
        } elseif {$previous eq ""} {
          set register_start 1
        } elseif {$instance ne "" && $instance eq $previous} {
          if {$register_start} {
            dict set figures clock_to_output $delay
            set register_start 0
          } else {
            dict set figures cells [expr {[dict get $figures cells] + $delay}]
            dict incr figures cell_count
          }
        } else {
          dict set figures wires [expr {[dict get $figures wires] + $delay}]
        }
        set previous [expr {$cell eq "in" ? "port" : $instance}]
      }
      default {
        refuse "report_checks line not understood: $line"
      }
    }
  }
  if {[dict get $figures arrival] eq "" || [dict get $figures slack] eq ""} {
    refuse "report_checks gave no arrival or slack:\n$text"
  }
  if {[dict get $figures bound] eq ""} {
    dict set figures bound [expr {[dict get $figures capture_edge] - [dict get $figures launch_edge]}]
  }

  # Check that the parts add up to the arrival
  set parts [expr {[dict get $figures launch_edge] + [dict get $figures launch_clock] + [dict get $figures input_delay] + \
    [dict get $figures clock_to_output] + [dict get $figures cells] + [dict get $figures wires]}]
  if {abs($parts - [dict get $figures arrival]) > 0.05} {
    refuse "the parts of the path add up to $parts ps, not its arrival [dict get $figures arrival] ps:\n$text"
  }
  return $figures
}

# Find the centre of a cell or port, in um
proc location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Collect the worst path to every endpoint of each group
# An earlier region that takes every endpoint from a set of starts owns their
# paths, so later searches leave those starts out. Otherwise the worst path to
# an endpoint could belong to the earlier group and hide the later group's.
set owned_starts {}
set failing_ends {}
set results {}
foreach {group regions} $groups {
  set ends {}
  set elsewhere 0
  foreach region $regions {
    lassign $region from to
    set options [list -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    if {$from ne "any"} {
      set starts {}
      dict for {name object} $members($from) {
        if {![dict exists $owned_starts $name]} {
          lappend starts $object
        }
      }
      if {![llength $starts]} {
        refuse "every start of $from in group $group belongs to an earlier group"
      }
      lappend options -from $starts
    }
    if {$to ne "any"} {
      lappend options -to [objects $to]
    }
    foreach path_end [find_timing_paths {*}$options] {
      if {[group_of $path_end] ne $group} {
        incr elsewhere
        continue
      }
      set pin [$path_end pin]
      set end [get_full_name $pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $ends $end] || $slack < [lindex [dict get $ends $end] 0]} {
        dict set ends $end [list $slack [[[$path_end path] start_path] pin] $pin]
      }
    }
  }
  foreach region $regions {
    lassign $region from to
    if {$to eq "any" && $from ne "any"} {
      set owned_starts [dict merge $owned_starts $members($from)]
    }
  }
  if {![dict size $ends]} {
    refuse "group $group matches no endpoint"
  }

  # Count the endpoints that fail or come within 20 ps
  set failing 0
  set near 0
  set worst ""
  dict for {end record} $ends {
    set slack [lindex $record 0]
    if {$slack < 0} {
      incr failing
      dict set failing_ends $end 1
    }
    if {$slack < 20} {
      incr near
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst $record
    }
  }
  lassign $worst slack start_pin end_pin
  puts [format "Group %s: %d endpoints, %d failing, %d within 20 ps, worst %.1f ps (%d paths of earlier groups left out)" \
    $group [dict size $ends] $failing $near $slack $elsewhere]

  # Report the worst path and split its delay
  if {[$start_pin is_top_level_port]} {
    set start_object $start_pin
    set start [get_full_name $start_pin]
  } else {
    set start_object [$start_pin instance]
    set start [get_full_name $start_object]
  }
  sta::redirect_string_begin
  report_checks -path_delay max -from $start_object -to $end_pin -format full -fields {input_pins} -digits 2
  set text [sta::redirect_string_end]
  puts $text
  set figures [split_path $text]
  if {abs([dict get $figures slack] - $slack) > 0.01} {
    refuse "report_checks gives [dict get $figures slack] ps from $start to [get_full_name $end_pin], not the group's $slack ps"
  }
  lassign [location $start_pin] start_x start_y
  lassign [location $end_pin] end_x end_y
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  lappend results [list $group [dict size $ends] $failing $near $slack $start [get_full_name $end_pin] $figures $distance]
}

# Check that the groups hold the block's worst path and every failing endpoint
set block_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set group_worst [tcl::mathfunc::min {*}[lmap row $results {lindex $row 4}]]
if {abs($block_worst - $group_worst) > 0.01} {
  refuse [format "the block's worst slack is %.2f ps, the groups' %.2f ps" $block_worst $group_worst]
}
set outside 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  if {[sta::time_sta_ui [$path_end slack]] < 0 && ![dict exists $failing_ends [get_full_name [$path_end pin]]]} {
    puts "failing endpoint in no group: [get_full_name [$path_end pin]]"
    incr outside
  }
}
if {$outside} {
  refuse "$outside failing endpoints fall in no group"
}
puts [format "Block worst slack %.2f ps, %d failing endpoints, all in their groups" $block_worst [dict size $failing_ends]]

# Write the table
set columns {group endpoints failing within_20ps worst_slack_ps startpoint endpoint bound_ps launch_clock_ps \
  input_delay_ps clock_to_output_ps cells_ps wires_ps cells capture_clock_ps output_delay_ps setup_ps \
  uncertainty_ps crpr_ps distance_um}
set table [open $output w]
puts $table [join $columns \t]
foreach row $results {
  lassign $row group endpoints failing near slack start end figures distance
  set fields [list $group $endpoints $failing $near [format %.1f $slack] $start $end]
  foreach key {bound launch_clock input_delay clock_to_output cells wires} {
    lappend fields [format %.1f [dict get $figures $key]]
  }
  lappend fields [dict get $figures cell_count]
  foreach key {capture_clock output_delay setup uncertainty crpr} {
    lappend fields [format %.1f [dict get $figures $key]]
  }
  lappend fields [format %.1f $distance]
  puts $table [join $fields \t]
  puts [format "%-14s %6d %6d %6d %9.1f  %s -> %s" $group $endpoints $failing $near $slack $start $end]
}
close $table
puts "Wrote $output"
