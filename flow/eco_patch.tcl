# ECO patch on the frozen design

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

# Find the net on a pin of a frozen cell, giving it one if it has none
proc pin_net {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  require {$inst ne "NULL"} "the frozen design has [string map {\\ {}} $inst_name]"
  set iterm [$inst findITerm $pin]
  require {$iterm ne "NULL"} "[string map {\\ {}} $inst_name] has pin $pin"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "eco_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Find the net that an input port drives past its port buffer
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  require {$bterm ne "NULL"} "the frozen design has port $name"
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

# Read the patch
set sources {}
set gates {}
set registers {}
set changed {}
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
proc eco_changed {name net} {
  global changed
  dict set changed $name $net
}
source $patch_file
puts "eco: patch of [dict size $gates] gates and [dict size $registers] registers, [dict size $changed] registers changed"

# Give each net of the patch its net in the layout
# A source on a new register gets the new register's output net.
set nets {}
set net_index 0
proc patch_net {name} {
  global nets sources registers block net_index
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
    set net [odb::dbNet_create $block "eco_net_[incr net_index]"]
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
  set inst [odb::dbInst_create $block $master "eco_[string map {\\ {}} $name]"]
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

# Move the changed registers onto their new cones
foreach {name net} $changed {
  set inst [$block findInst $name]
  require {$inst ne "NULL"} "the frozen design has [string map {\\ {}} $name]"
  set iterm [$inst findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net]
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
