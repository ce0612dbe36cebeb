# deliberate test bug: ref_tvalid moves one track along the south edge
# check: make check-slot
# says: FAIL: signal pins by name, direction, layer and box

read_db $::env(DATABASE)
set block [ord::get_db_block]
set bterm [$block findBTerm ref_tvalid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set status [$bpin getPlacementStatus]

# Find the next track of the pin's layer
set tracks [[$block findTrackGrid $layer] getGridX]
set center [expr {([$box xMin] + [$box xMax]) / 2}]
set index [lsearch -exact $tracks $center]
if {$index < 0} {
  error "ref_tvalid is not centred on a [$layer getName] track"
}
set step [expr {[lindex $tracks [expr {$index + 1}]] - $center}]

# Put the pin there
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
lassign $corners x_min y_min x_max y_max
odb::dbBox_create $bpin $layer [expr {$x_min + $step}] $y_min [expr {$x_max + $step}] $y_max
$bpin setPlacementStatus $status
puts "ref_tvalid moved by $step DBU on [$layer getName]"
write_db $::env(DATABASE)
