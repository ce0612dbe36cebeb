# Logical ECO of the frozen netlist

# The patch is applied to the frozen synthesized netlist, as the ECO applies
# it to the frozen layout, so that every unchanged unit keeps the frozen
# netlist's own gates. This netlist is the reference that the ECO layout is
# compared with.

source flow/settings.tcl
source flow/common.tcl

set patch_file $::env(ECO_PATCH)
set logical_netlist $::env(ECO_LOGICAL_NETLIST)

# Read the frozen netlist
read_physical_views
read_timing_views $synth_corner
read_verilog $::env(FROZEN_NETLIST)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Apply the patch with the registers' own masters
set eco_scan_registers 0
source flow/eco_patch.tcl

# Clock each new register from its port or clock gate
foreach entry $new_flops {
  lassign $entry inst clock
  lassign $clock kind source
  if {$kind eq "port"} {
    set bterm [$block findBTerm $source]
    require {$bterm ne "NULL"} "the frozen netlist has clock port $source"
    set net [$bterm getNet]
  } else {
    set gate [$block findInst $source]
    require {$gate ne "NULL"} "the frozen netlist has clock gate [string map {\\ {}} $source]"
    set net [[$gate findITerm GCLK] getNet]
  }
  [$inst findITerm CLK] connect $net
}

# Write the netlist
set unclocked 0
foreach entry $new_flops {
  if {[[[lindex $entry 0] findITerm CLK] getNet] eq "NULL"} {
    incr unclocked
  }
}
require {$unclocked == 0} "every new register has a clock"
write_verilog $logical_netlist
puts "eco: logical ECO netlist in $logical_netlist, [llength $removed] frozen cells removed, [dict size $gates] gates and [llength $new_flops] registers added"
