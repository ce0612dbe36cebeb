# ECO patch on the frozen design

# Name the new cells and nets after the level
# The fix goes on a database that already holds the late change's eco_*
# cells and nets, whose names it must not take.
set eco_level [expr {[info exists ::env(ECO_LEVEL)] ? $::env(ECO_LEVEL) : "eco"}]
require {$eco_level in {eco fix}} "ECO_LEVEL is eco or fix, not $eco_level"

# List the frozen cells
set frozen_insts {}
foreach inst [$block getInsts] {
  dict set frozen_insts [$inst getName] 1
}
puts "eco: [dict size $frozen_insts] cells in the frozen design"

# Note each net whose pins change, where the sweep of dead gates starts
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Create a net or cell under a new name, failing if the name is taken
proc new_net {name} {
  global block eco_level
  set net [odb::dbNet_create $block $name]
  require {$net ne "NULL"} "net name [string map {\\ {}} $name] of level $eco_level (ECO_LEVEL) is free"
  return $net
}
proc new_inst {master name} {
  global block eco_level
  set inst [odb::dbInst_create $block $master $name]
  require {$inst ne "NULL"} "cell name [string map {\\ {}} $name] of level $eco_level (ECO_LEVEL) is free"
  return $inst
}

# Find the net on a pin of a frozen cell, giving it one if it has none
proc pin_net {inst_name pin} {
  global block eco_level
  set inst [$block findInst $inst_name]
  require {$inst ne "NULL"} "the frozen design has [string map {\\ {}} $inst_name]"
  set iterm [$inst findITerm $pin]
  require {$iterm ne "NULL"} "[string map {\\ {}} $inst_name] has pin $pin"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net "${eco_level}_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Find the net that an input port drives past its port buffer
# A port that drove no cell before has no buffer, and in the layout it gets
# one of the master that buffer_ports gave the other inputs, at its pin.
proc port_net {name} {
  global block db eco_level eco_scan_registers
  set bterm [$block findBTerm $name]
  require {$bterm ne "NULL"} "the frozen design has port $name"
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  } elseif {[llength $loads] == 0 && $eco_scan_registers} {
    set buffer [new_inst [$db findMaster BUFx2_ASAP7_75t_L] "input_${eco_level}_$name"]
    [$buffer findITerm A] connect $net
    set net [new_net "${name}_$eco_level"]
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "eco: port $name drove no cell and gets buffer [$buffer getName]"
  }
  return $net
}

# Read the patch
set sources {}
set gates {}
set registers {}
set changed {}
set removed_registers {}
proc eco_source {net kind args} {
  global sources
  dict set sources $net [list $kind {*}$args]
}
proc eco_gate {name master pins} {
  global gates
  dict set gates $name [list $master $pins]
}
proc eco_register {name master pins clock} {
  global registers
  dict set registers $name [list $master $pins $clock]
}
proc eco_changed {name net {pin D}} {
  global changed
  dict set changed $name [list $net $pin]
}
proc eco_removed {name} {
  global removed_registers
  lappend removed_registers $name
}
source $patch_file
puts "eco: patch of [dict size $gates] gates and [dict size $registers] registers, [dict size $changed] registers changed, [llength $removed_registers] removed"

# Give each net of the patch its net in the layout
# A source on a new register gets the new register's output net.
set nets {}
set net_index 0
proc patch_net {name} {
  global nets sources registers block net_index eco_level
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  set net ""
  if {[dict exists $sources $name]} {
    set source [dict get $sources $name]
    switch [lindex $source 0] {
      port {
        set net [port_net [lindex $source 1]]
      }
      pin {
        lassign $source kind inst pin
        if {![dict exists $registers $inst]} {
          set net [pin_net $inst $pin]
        }
      }
    }
  }
  if {$net eq ""} {
    set net [new_net "${eco_level}_net_[incr net_index]"]
  }
  touch $net
  dict set nets $name $net
  return $net
}

# Create the gates of the cones under new names
set new_insts {}
set gate_insts {}
dict for {name entry} $gates {
  lassign $entry master_name pins
  set master [$db findMaster $master_name]
  require {$master ne "NULL"} "the kit has $master_name"
  set inst [new_inst $master "${eco_level}_[string map {\\ {}} $name]"]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend new_insts $inst
  lappend gate_insts $inst
}

# Create the new registers under their own names
# In the layout each takes its scan twin, as the flow's scan step gives the
# frozen registers theirs.
set new_flops {}
dict for {name entry} $registers {
  lassign $entry master_name pins clock
  if {$eco_scan_registers} {
    set scan_name ""
    foreach {plain scan} $scan_flop_map {
      if {[regsub "^${plain}(\\d+)_" $master_name "${scan}\\1_" scan_name]} break
      set scan_name ""
    }
    require {$scan_name ne ""} "new register [string map {\\ {}} $name] ($master_name) has a scan twin"
    set master_name $scan_name
  }
  require {[$block findInst $name] eq "NULL"} "new register [string map {\\ {}} $name] is not in the frozen design"
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend new_insts $inst
  lappend new_flops [list $inst $clock]
}

# Move the changed registers and clock gates onto their new cones
# The tree step split each clock gate into copies named after it with a
# number, and every copy takes the new enable. A copy that an ECO made takes
# its enable through a buffer of its own, which this does not move.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
dict for {name entry} $changed {
  lassign $entry net pin
  set inst [$block findInst $name]
  require {$inst ne "NULL"} "the frozen design has [string map {\\ {}} $name]"
  set insts [list $inst]
  if {$pin eq "ENA"} {
    foreach gate $clock_gates {
      set suffix [string range [$gate getName] [string length $name] end]
      if {![string equal -length [string length $name] $name [$gate getName]] || ![string match _* $suffix]} continue
      require {[regexp {^_\d+$} $suffix]} "changed clock gate [string map {\\ {}} $name] has no copy made by an ECO, but [string map {\\ {}} [$gate getName]]"
      lappend insts $gate
    }
  }
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [patch_net $net]
  }
}

# Take the removed registers off their inputs
# A removed register keeps its scan input and output until the sweep below
# has removed the gates that it fed.
foreach name $removed_registers {
  set inst [$block findInst $name]
  require {$inst ne "NULL"} "the frozen design has [string map {\\ {}} $name]"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "SI"} continue
    touch [$iterm getNet]
    $iterm disconnect
  }
}

# Remove the frozen gates that now drive nothing
# Each removal can free the gates behind it, so the sweep runs until none is
# left. Registers, clock gates, macros and cells without outputs stay.
set removed {}
set candidates [dict keys $touched]
while {[llength $candidates]} {
  set next {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![dict exists $frozen_insts [$inst getName]]} continue
      if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
      set used 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set out_net [$output getNet]
        if {[$out_net getBTermCount] > 0} {
          set used 1
        }
        foreach load [$out_net getITerms] {
          if {[$load isInputSignal]} {
            set used 1
          }
        }
      }
      if {$used} continue
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [[$input getNet] getName]
        }
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set out_net [$output getNet]
          dict unset touched [$out_net getName]
          odb::dbNet_destroy $out_net
        }
      }
      lappend removed [string map {\\ {}} [$inst getName]]
      odb::dbInst_destroy $inst
      foreach input $inputs {
        dict set touched $input 1
        lappend next $input
      }
    }
  }
  set candidates $next
}
puts "eco: [llength $removed] frozen gates removed"

# Check that a net feeds only scan inputs, through buffers and hold cells
proc scan_only {net register} {
  require {[$net getBTermCount] == 0} "removed register $register drives no port, found on net [$net getName]"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} continue
    require {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} \
      "removed register $register drives only scan inputs after the sweep, but also [string map {\\ {}} [$inst getName]]/$pin"
    scan_only [[$inst getFirstOutput] getNet] $register
  }
}

# Take the removed registers out of their scan chains
# The loads of a removed register's output, the next scan input or the
# buffer or hold cell ahead of it, move to the net on its own scan input.
foreach name $removed_registers {
  set inst [$block findInst $name]
  set plain [string map {\\ {}} $name]
  set output [[$inst findITerm QN] getNet]
  set input [$inst findITerm SI]
  if {$output ne "NULL"} {
    scan_only $output $plain
    set loads {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    require {[llength $loads] == 0 || ($input ne "NULL" && [$input getNet] ne "NULL")} "removed register $plain has a scan input"
    if {[llength $loads]} {
      touch [$input getNet]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [$input getNet]
      puts "eco: removed register $plain, [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] joined to [string map {\\ {}} [[$input getNet] getName]]"
    }
    odb::dbNet_destroy $output
  }
  odb::dbInst_destroy $inst
  lappend removed $plain
}
puts "eco: [llength $removed_registers] frozen registers removed"
