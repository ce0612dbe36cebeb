# Wire lengths of a routed layout, net by net

set database $::env(DATABASE)
set output $::env(OUTPUT)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write each net's wire length from its detailed routes
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
report_wire_length -net * -detailed_route -file $output.lengths

# Write each net's kind, driver and pin count
set stream [open $output.nets w]
puts $stream [join {net kind driver master pins} "\t"]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set driver ""
  set master ""
  set scan 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ {}} [[$iterm getInst] getName]]
      set master [[[$iterm getInst] getMaster] getName]
    } elseif {[[$iterm getMTerm] getName] in {SI SE}} {
      set scan 1
    }
  }
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : ($scan ? "scan" : "signal")}]
  puts $stream [join [list [string map {\\ {}} [$net getName]] $kind $driver $master [$net getITermCount]] "\t"]
}
close $stream

# Write the place of every register
set stream [open $output.registers w]
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  puts $stream [format "%s\t%.2f\t%.2f" [string map {\\ {}} [$inst getName]] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $stream
puts "eco_wires: $routed routed nets of $database in $output.*"
