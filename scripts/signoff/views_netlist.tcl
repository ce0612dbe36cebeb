# Netlist and chain list read back

source flow/settings.tcl
source flow/common.tcl

set views $::env(VIEWS_DIR)
set out $::env(OUT)
set netlist $views/$design.v
puts "Reading the netlist $netlist"

# Stop at the first view fault
proc refuse {message} {
  puts "FAIL: views: $message"
  exit 1
}

foreach file [list $netlist $views/scan_chains.tsv $views/${design}_func.sdc $out/lef_pins.tsv] {
  if {![file exists $file] || [file size $file] == 0} {
    refuse "$file is missing or empty"
  }
}

# Link the netlist against the kit and the macros
read_physical_views
read_timing_views $place_corner
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Count cells and macros
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  } else {
    incr cells
  }
}
if {$cells == 0} {
  refuse "the netlist holds no standard cell"
}
foreach master $macro_masters {
  if {![dict exists $macros $master]} {
    refuse "the netlist holds no $master"
  }
}
puts "$cells standard cells, macros: [join [lmap {master count} $macros {string cat "$count $master"}] {, }]"

# Compare the ports with the LEF's signal pins
set pins {}
set stream [open $out/lef_pins.tsv]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] name direction
  dict set pins $name $direction
}
close $stream
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
foreach name [dict keys $ports] {
  if {![dict exists $pins $name]} {
    refuse "port $name of the netlist has no pin in the LEF"
  }
  if {[dict get $pins $name] ne [dict get $ports $name]} {
    refuse "port $name is [dict get $ports $name] in the netlist and [dict get $pins $name] in the LEF"
  }
}
foreach name [dict keys $pins] {
  if {![dict exists $ports $name]} {
    refuse "pin $name of the LEF is no port of the netlist"
  }
}
puts "[dict size $ports] ports, the same names and directions as the LEF's pins"

# Find each port's clock in the functional constraints
set clocks {}
set clock_ports {}
set stream [open $views/${design}_func.sdc]
while {[gets $stream line] >= 0} {
  if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]$} $line -> port]} {
    lappend clock_ports $port
  }
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    refuse "cannot read '$line' from the functional constraints"
  }
  dict set clocks $port $clock
}
close $stream

# Find whether a net is driven by a tie cell through buffers or inverters
proc tied {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return 0
    }
    set inst [[lindex $drivers 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return 1
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Sort the ports for the Liberty check
# An input that reaches no cell and an output driven by a tie cell carry no
# timing, so the model has no arc for them.
set classes {}
set stream [open $out/ports.tsv w]
puts $stream [join {port direction state clock} "\t"]
foreach name [lsort -dictionary [dict keys $ports]] {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set state live
  if {$net eq "NULL"} {
    set state open
  } elseif {$name in $clock_ports} {
    set state clock
  } elseif {[$bterm getIoType] eq "INPUT"} {
    if {[llength [$net getITerms]] == 0} {
      set state unread
    }
  } else {
    if {[tied $net]} {
      set state constant
    }
  }
  set clock [expr {[dict exists $clocks $name] ? [dict get $clocks $name] : "-"}]
  puts $stream [join [list $name [string tolower [$bterm getIoType]] $state $clock] "\t"]
  dict incr classes "[string tolower [$bterm getIoType]] $state"
}
close $stream
puts "ports: [join [lmap {class count} $classes {string cat "$count $class"}] {, }]"
if {[dict exists $classes "input open"] || [dict exists $classes "output open"]} {
  refuse "a port of the netlist connects to nothing"
}

# Check the chain list against the netlist
# Each chain runs from its scan input through scan flops on one clock to its
# scan output, in unbroken positions.
set chains {}
set stream [open $views/scan_chains.tsv]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string match "chain\t*" $line]} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 5} {
    refuse "cannot read '$line' from the chain list"
  }
  lassign $fields chain clock position name inverted
  dict lappend chains $chain [list $clock $position $name]
}
close $stream
set inputs [llength [lsearch -all -glob [dict keys $ports] {scan_in\[*}]]
if {[dict size $chains] != $inputs} {
  refuse "the chain list has [dict size $chains] chains for $inputs scan inputs"
}
set lengths {}
dict for {chain members} $chains {
  set expected 0
  set chain_clocks {}
  foreach member [lrange $members 0 end-1] {
    lassign $member clock position name
    if {$position != $expected} {
      refuse "chain $chain skips from position [expr {$expected - 1}] to $position"
    }
    incr expected
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      refuse "flop $name of chain $chain is not in the netlist"
    }
    if {[$inst findITerm SI] eq "NULL"} {
      refuse "member $name of chain $chain is no scan flop"
    }
    dict set chain_clocks $clock 1
  }
  if {[lindex $members end 2] ne "scan_out\[$chain\]"} {
    refuse "chain $chain does not end on scan_out\[$chain\]"
  }
  if {[dict size $chain_clocks] != 1} {
    refuse "chain $chain mixes the clocks [dict keys $chain_clocks]"
  }
  dict lappend lengths "[dict keys $chain_clocks] [expr {[llength $members] - 1}]" $chain
}
dict for {key list} $lengths {
  puts "[llength $list] [expr {[llength $list] == 1 ? "chain" : "chains"}] of [lindex $key 1] flops on [lindex $key 0]: [join $list {, }]"
}
puts "PASS: views: netlist and chain list"
