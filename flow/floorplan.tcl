# Floorplan

source flow/settings.tcl
source flow/common.tcl

set out_dir $build_dir/floorplan
file mkdir $out_dir

# Read the netlist
read_physical_views
read_timing_views $place_corner
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Solve for the outline height
# The placeable area is the core less the part of the keep-out that lies in it,
# a quadratic in the die height H for a fixed aspect ratio and core margin.
# A grade that takes over another release's slot gives the height instead.
set margin $core_margin
if {[info exists outline_height]} {
  set height $outline_height
} else {
  set needed [expr {($cell_area + $macro_area) / $core_utilization}]
  set a [expr {$aspect_ratio - $keepout_fraction ** 2}]
  set b [expr {-(2 * $margin * ($aspect_ratio + 1) - 2 * $keepout_fraction * $margin)}]
  set c [expr {3 * $margin ** 2 - $needed}]
  set height [expr {(-$b + sqrt($b ** 2 - 4 * $a * $c)) / (2 * $a)}]
}

# Round the outline to whole rows and sites
set row_height 0.27
set site_width 0.054
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {round($aspect_ratio * $height / $site_width) * $site_width}]
set keepout [expr {round($keepout_fraction * $height / $row_height) * $row_height}]

# Create the die, core and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Block the monitor keep-out for cells and for M1 to M5
set keepout_x [expr {$width - $keepout}]
set keepout_y [expr {$height - $keepout}]
create_blockage -region [list $keepout_x $keepout_y $width $height]
set tech [ord::get_db_tech]
foreach name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
}

# Shorten the rows that reach into the keep-out or share a rail with it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < round($keepout_y * $dbu)} continue
  set row_site [$row getSite]
  set sites [expr {(round($keepout_x * $dbu) - [$box xMin]) / [$row_site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
}

# Report the outline
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
set keepout_in_core [expr {($keepout - $margin) ** 2}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
set outline [open $out_dir/outline.txt w]
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "die_um %.3f %.3f" $width $height]
puts $outline [format "keepout_um %.3f" $keepout]
puts $outline [format "utilization %.4f" $utilization]
close $outline
puts [exec cat $out_dir/outline.txt]
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area

# Find each macro group by master and by the unit that holds it
# Names from the netlist escape their brackets, so compare them without the escapes.
proc macros_of {master prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[string first "$prefix." [string map {\\ {}} [$inst getName]]] != 0} continue
    lappend found [$inst getName]
  }
  return [lsort -dictionary $found]
}

# Place macros left to right as facing pairs, pins toward a shared channel
# The left macro of a pair is mirrored so that its pins, on the left edge of
# the master, face the channel; pairs stand back to back across a small gap.
# Each macro starts on a site of the rows.
proc place_pairs {names x y} {
  global macro_channel macro_gap core_margin site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {left right} $names {
    set macro_width [expr {double([[[$block findInst $left] getMaster] getWidth]) / $dbu}]
    set x [expr {$core_margin + ceil(($x - $core_margin) / $site_width) * $site_width}]
    place_macro -macro_name $left -location [list $x $y] -orientation MY
    set x [expr {$x + $macro_width + $macro_channel}]
    set x [expr {$core_margin + ceil(($x - $core_margin) / $site_width) * $site_width}]
    place_macro -macro_name $right -location [list $x $y] -orientation R0
    set x [expr {$x + $macro_width + $macro_gap}]
  }
  return $x
}

# Place each link's replay and reorder macros along its edge, from the west
# place_macro rounds a macro up onto the M4 track pitch, so aim one pitch
# inside the core to keep the rounding from pushing it over the edge.
set track_margin 0.048
set core_left $margin
set core_right [expr {$width - $margin}]
set core_bottom $margin
set core_top [expr {$height - $margin}]
require {$links <= 2} "the floorplan has edges for two links"
for {set n 0} {$n < $links} {incr n} {
  set replay [macros_of fakeram_256x64 "u_link\[$n\].u_generator"]
  set reorder [macros_of fakeram_256x64 "u_link\[$n\].u_tracker"]
  require {[llength $replay] == 2 && [llength $reorder] == 4} "link $n has two replay and four reorder macros"
  set macro_height [expr {double([[[$block findInst [lindex $replay 0]] getMaster] getHeight]) / $dbu}]
  set y [expr {$n == 0 ? $core_top - $macro_height - $track_margin : $core_bottom}]
  set edge_end($n) [place_pairs [concat $replay $reorder] [expr {$core_left + $west_edge_room}] $y]
}

# Place the delay macros mid-band beside each decoder
set middle [expr {($core_bottom + $core_top) / 2}]
for {set n 0} {$n < $links} {incr n} {
  set delay [macros_of fakeregfile_64x64 "u_link\[$n\].u_decoder"]
  require {[llength $delay] == 2} "link $n has two delay macros"
  set macro_height [expr {double([[[$block findInst [lindex $delay 0]] getMaster] getHeight]) / $dbu}]
  set edge_height [expr {double([[[$block findInst [lindex [macros_of fakeram_256x64 "u_link\[$n\].u_tracker"] 0]] getMaster] getHeight]) / $dbu}]
  if {$n == 0} {
    set band_center [expr {($middle + $core_top - $edge_height) / 2}]
  } else {
    set band_center [expr {($core_bottom + $edge_height + $middle) / 2}]
  }
  set x [expr {$core_left + $delay_macro_x_fraction * ($core_right - $core_left)}]
  place_pairs $delay $x [expr {$band_center - $macro_height / 2}]
}

# Place the reference macros flush east, under the keep-out
set reference [macros_of fakeram_256x128 u_reassembler]
require {[llength $reference] == 4} "the reassembler has four reference macros"
set master [[$block findInst [lindex $reference 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set group_width [expr {4 * $macro_width + 2 * $macro_channel + $macro_gap}]
set x [expr {$core_right - $group_width - 2 * $site_width}]
place_pairs $reference $x [expr {$keepout_y - $macro_halo - $macro_height - $track_margin}]

# Check that every macro is legal
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  require {[$inst getPlacementStatus] in {FIRM LOCKED}} "$name is fixed"
  require {[$inst getOrient] in {R0 MY}} "$name stands upright"
  require {[$box xMin] >= round($core_left * $dbu) && [$box xMax] <= round($core_right * $dbu) && [$box yMin] >= round($core_bottom * $dbu) && [$box yMax] <= round($core_top * $dbu)} "$name lies in the core"
  require {[$box xMax] <= round($keepout_x * $dbu) || [$box yMax] <= round($keepout_y * $dbu)} "$name stays out of the keep-out"
  set grid [$tech getManufacturingGrid]
  require {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name is on the manufacturing grid"
  foreach {other other_box} $boxes {
    set apart [expr {[$box xMax] <= [lindex $other_box 0] || [lindex $other_box 2] <= [$box xMin] || [$box yMax] <= [lindex $other_box 1] || [lindex $other_box 3] <= [$box yMin]}]
    require $apart "$name does not overlap $other"
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[dict get $vt_tags [lindex $vt_flavours 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[dict get $vt_tags [lindex $vt_flavours 0]] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the core clock just east of the south edge's macros
set south_end 0.0
for {set n 0} {$n < $links} {incr n} {
  set south_end [expr {max($south_end, $edge_end($n))}]
}
place_pin -pin_name core_clk -layer $pin_ver_layer \
  -location [list [expr {$south_end + $clock_pin_offset}] 0] -pin_size {0.024 0.288} -force_to_die_boundary

# Place the other pins on their edges
constrain_pins
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Route signals from M2, with M1 left to the cells' pins
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

write_db $out_dir/floorplan.odb
