# Spare cell list

source flow/settings.tcl
source flow/common.tcl

set database $::env(DATABASE)
set output $::env(OUTPUT)
puts "spare_cells: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the spare cells by their names
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_([a-z]+)(\d+)$} [$inst getName] -> row column kind number]} {
    lappend spares [list $row $column $kind $number $inst]
  }
}
puts "spare_cells: [llength $spares] spare cells found"
require {[llength $spares] > 0} "the database holds spare cells"

# Check that every input stays on its group's tie net and no output drives a load
set faults {}
set kinds {}
foreach spare $spares {
  lassign $spare row column kind number inst
  set name [$inst getName]
  set tie spare_${row}_${column}_tie
  dict incr kinds $kind
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} {
        lappend faults "$name/$pin has no supply"
      }
    } elseif {[$mterm getIoType] eq "INPUT" || $kind eq "tie"} {
      if {$net eq "NULL" || [$net getName] ne $tie} {
        lappend faults "$name/$pin has left $tie"
      }
    } elseif {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      lappend faults "$name/$pin drives a load on [$net getName]"
    }
  }
}

# Check that each tie net is driven by its group's tie cell and serves only its group
set groups [lsort -unique [lmap spare $spares {string cat spare_[lindex $spare 0]_[lindex $spare 1]}]]
foreach group $groups {
  set net [$block findNet ${group}_tie]
  if {$net eq "NULL"} {
    lappend faults "${group}_tie is missing"
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![string match ${group}_* $name]} {
      lappend faults "${group}_tie also reaches $name/[[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1 || [$net getBTermCount] > 0} {
    lappend faults "${group}_tie has $drivers drivers and [$net getBTermCount] ports"
  }
}
foreach fault $faults {
  puts "spare_cells: $fault"
}
require {[llength $faults] == 0} "every spare cell keeps its tie and drives nothing"

# Write the list by group
set rows {}
foreach spare $spares {
  lassign $spare row column kind number inst
  lassign [$inst getLocation] x y
  lappend rows [list $row $column $kind $number [list [$inst getName] [[$inst getMaster] getName] $kind \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] spare_${row}_${column}_tie]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 $rows]]]]
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream "# x_um and y_um give the lower-left corner of each cell"
puts $stream [join {instance master kind x_um y_um orientation tie_net} "\t"]
foreach entry $rows {
  puts $stream [join [lindex $entry 4] "\t"]
}
close $stream
puts "spare_cells: [llength $groups] groups, [join [lmap {kind count} $kinds {string cat $count " " $kind}] {, }]"
puts "spare_cells: list in $output"
