# Logic that the ECO changes

# The ECO netlist is synthesized from the patched RTL with the frozen flow's
# own script, so every register keeps the name that it has in the frozen
# netlist. The patch is the fan-in cone of each new register and of each
# register named in the list of changed registers, back to registers, ports
# and macros, and behind the enable of each changed clock gate. Gate and net
# names of the two netlists do not match, so every gate of a cone is copied,
# and its sources are found again by register name.

source flow/settings.tcl
source flow/common.tcl

set eco_netlist $::env(ECO_NETLIST)
set frozen_netlist $::env(FROZEN_NETLIST)
set changed_file $::env(ECO_CHANGED)
set removed_file [expr {[info exists ::env(ECO_REMOVED)] ? $::env(ECO_REMOVED) : ""}]
set patch_file $::env(ECO_PATCH)

# Name an instance as odb does, with its brackets escaped
proc odb_name {verilog_name} {
  set name [string trimleft $verilog_name "\\"]
  return [string map {\[ \\\[ \] \\\]} $name]
}

# Tell whether a master holds state or is a macro
proc sequential_master {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

# Name the pin that a changed register or clock gate takes its next state from
proc data_pin {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "ENA" : "D"}]
}

# Read the registers and clock gates of the frozen netlist
# A netlist that OpenROAD wrote, such as the logical netlist of an earlier
# ECO, has the first pin on the line of the cell's name.
set frozen {}
set stream [open $frozen_netlist]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*((?:DFF|SDF|ICG|DHL|DLL)\S*)\s+(\S+)\s*\(} $line -> master name]} {
    dict set frozen [odb_name $name] $master
  }
}
close $stream
require {[dict size $frozen] > 1000} "the frozen netlist $frozen_netlist lists its registers"
puts "eco: [dict size $frozen] registers and clock gates in the frozen netlist"

# Read a list of register patterns
proc read_patterns {file} {
  set patterns {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend patterns $line
  }
  close $stream
  return $patterns
}

# Read the lists of changed and removed registers
set changed_patterns [read_patterns $changed_file]
require {[llength $changed_patterns] > 0} "$changed_file names the changed registers"
set removed_patterns {}
if {$removed_file ne ""} {
  set removed_patterns [read_patterns $removed_file]
  require {[llength $removed_patterns] > 0} "$removed_file names the removed registers"
}

# Read the ECO netlist
read_physical_views
read_timing_views $synth_corner
read_verilog $eco_netlist
link_design $design
set block [ord::get_db_block]

# Find the frozen registers that the ECO netlist no longer has
# Synthesis names a register after its cell type too, so a changed register
# can come back under another name (global_count[0][1]$_SDFFCE_PN0P_ as
# $_DFFE_PP_). Such a register keeps its frozen name in the patch.
proc register_stem {name} {
  regsub {\$_[A-Z0-9_]+$} $name "" stem
  return $stem
}
set missing {}
foreach name [dict keys $frozen] {
  if {[$block findInst $name] eq "NULL"} {
    dict set missing [register_stem $name] $name
  }
}

# Find the new registers and the changed ones
set new_flops {}
set changed {}
set renamed {}
set matched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![sequential_master $master] || [$master isBlock]} continue
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {![dict exists $frozen $name]} {
    require {![string match ICG* [$master getName]]} "the ECO adds no clock gate, but $plain is new"
    if {![dict exists $missing [register_stem $name]]} {
      lappend new_flops $inst
      continue
    }
    set frozen_name [dict get $missing [register_stem $name]]
    dict unset missing [register_stem $name]
    dict set renamed $name $frozen_name
    set plain [string map {\\ {}} $frozen_name]
    puts "eco: frozen register $plain is [string map {\\ {}} $name] in the ECO netlist"
  }
  set listed 0
  foreach pattern $changed_patterns {
    if {[string match $pattern $plain]} {
      lappend changed $inst
      dict incr matched $pattern
      set listed 1
      break
    }
  }
  require {$listed || ![dict exists $renamed $name]} "frozen register $plain, renamed by synthesis, is a changed register"
}
foreach pattern $changed_patterns {
  require {[dict exists $matched $pattern]} "the changed register pattern '$pattern' matches a register"
}

# Check that every other frozen register is kept, and list the removed ones
set removed {}
set matched {}
foreach name [dict keys $frozen] {
  set plain [string map {\\ {}} $name]
  set listed 0
  foreach pattern $removed_patterns {
    if {[string match $pattern $plain]} {
      dict incr matched $pattern
      set listed 1
      break
    }
  }
  if {$listed} {
    require {[dict exists $missing [register_stem $name]]} "the ECO netlist removes the frozen register $plain, as listed"
    require {![string match ICG* [dict get $frozen $name]]} "the ECO removes no clock gate, but $plain is listed"
    lappend removed $name
  } else {
    require {[$block findInst $name] ne "NULL" || [lsearch -exact [dict values $renamed] $name] >= 0} \
      "the ECO netlist keeps the frozen register $plain"
  }
}
foreach pattern $removed_patterns {
  require {[dict exists $matched $pattern]} "the removed register pattern '$pattern' matches a register"
}
puts "eco: [llength $new_flops] new registers, [llength $changed] changed registers and clock gates, [llength $removed] removed registers"

# Name a register as the frozen netlist does
proc frozen_name {name} {
  global renamed
  if {[dict exists $renamed $name]} {
    return [dict get $renamed $name]
  }
  return $name
}

# Find the driver of a net: a cell pin, or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return [list none ""]
}

# Collect the cone behind each register's data input
set cone {}
set sources {}
set pending {}
foreach inst $new_flops {
  lappend pending [[$inst findITerm D] getNet]
}
foreach inst $changed {
  lappend pending [[$inst findITerm [data_pin $inst]] getNet]
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  set key [$net getName]
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  lassign [net_driver $net] kind driver
  require {$kind ne "none"} "net $key of the ECO netlist has a driver"
  if {$kind eq "port"} {
    dict set sources $key [list port [$driver getName]]
    continue
  }
  set inst [$driver getInst]
  if {[sequential_master [$inst getMaster]]} {
    dict set sources $key [list pin [frozen_name [$inst getName]] [[$driver getMTerm] getName]]
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
puts "eco: [dict size $cone] gates in the cones, [dict size $sources] source nets"

# Find the clock source of each new register
proc clock_of {iterm} {
  set net [$iterm getNet]
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    return [list port [$driver getName]]
  }
  require {$kind eq "cell"} "clock net [$net getName] has a driver"
  set inst [$driver getInst]
  require {[string match ICG* [[$inst getMaster] getName]]} "a new register is clocked by a port or a clock gate, not by [$inst getName]"
  return [list gate [$inst getName]]
}

# List the connections of a cell, pin by pin
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
  }
  return $pins
}

# Write the patch
set stream [open $patch_file w]
puts $stream "# ECO patch, written by flow/eco_cones.tcl from $eco_netlist"
dict for {key source} $sources {
  puts $stream [list eco_source $key {*}$source]
}
dict for {name inst} $cone {
  puts $stream [list eco_gate $name [[$inst getMaster] getName] [connections $inst]]
}
foreach inst $new_flops {
  set pins {}
  foreach pin {D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend pins $pin [$net getName]
    }
  }
  puts $stream [list eco_register [$inst getName] [[$inst getMaster] getName] $pins [clock_of [$inst findITerm CLK]]]
}
foreach inst $changed {
  set pin [data_pin $inst]
  set line [list eco_changed [frozen_name [$inst getName]] [[[$inst findITerm $pin] getNet] getName]]
  if {$pin ne "D"} {
    lappend line $pin
  }
  puts $stream $line
}
foreach name $removed {
  puts $stream [list eco_removed $name]
}
close $stream
puts "eco: patch in $patch_file"
