# Layout and congestion pictures

source flow/settings.tcl

set out_dir $build_dir/finish
file mkdir $out_dir

# Read the routed design and route it globally again for the congestion map
read_db $build_dir/route/final.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations

# Draw both pictures once the viewer is up
# The viewer runs the script only after its window exists, so the pictures
# are saved from inside it.
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/Fill cell} visible false
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width $picture_width $out_dir/layout.png
  save_image -width 520 $out_dir/layout_small.png

  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  gui::set_heatmap Routing ShowLegend 1
  gui::set_heatmap Routing rebuild
  save_image -width $picture_width $out_dir/congestion.png
  exit
" false
