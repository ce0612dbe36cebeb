# Synthesis

yosys -import
source flow/settings.tcl
source flow/common.tcl

set out_dir $build_dir/synth
file mkdir $out_dir

# Read cells and macros as black boxes
set libs [corner_libs $synth_corner]
foreach file [concat $libs [macro_libs]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Elaborate with one module per instance
set sources [lsort [glob rtl/*.sv]]
read_slang --keep-hierarchy --ignore-assertions --top $design -G LINKS=$links {*}$sources
hierarchy -check -top $design

# Keep each unit apart until its cells are counted
foreach unit $synth_units {
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
flatten

# Map register arrays to flops element by element, named as in the RTL
# Left to synth, the arrays that are read whole were widened into one word,
# whose flops then had other names than the RTL's registers.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# Map to generic gates, with fast carry chains and no adder cells
# Registers stay out of the read ports of inferred tables, where they would
# lose their names. State machines keep the RTL's encoding: with the
# generator's frame state machine re-encoded, the sign-off comparison with the
# RTL failed on it and on every register that it feeds.
synth -top $design -noabc -nordff -nofsm -extra-map $synth_extra_map

# Name each flop after its register
splitnets
opt_clean -purge
yosys rename -wire t:*DFF*

# Map flops to the first flavour, keeping out cells without a scan twin
set dont_use {}
foreach pattern $dont_use_cells {
  lappend dont_use -dont_use $pattern
}
set flop_lib [lsearch -inline [lsearch -all -inline $libs *SEQ*] *_[lindex $vt_flavours 0]_*]
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay at the slow corner
set lib_args {}
foreach file $libs {
  lappend lib_args -liberty $file
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints
abc -script $synth_abc_script {*}$lib_args {*}$dont_use -constr $out_dir/abc.constr -D $synth_period_ps
opt_clean -purge

# Count cells per unit instance
tee -q -o $out_dir/stat.json stat -json {*}$lib_args
package require json
proc read_stat {file} {
  set text [exec cat $file]
  return [json::json2dict [string range $text [string first "\{" $text] end]]
}
set stat [read_stat $out_dir/stat.json]
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-34s %8s %12s" instance cells area_um2]
set unit_cells 0
set rows {}
dict for {module figures} [dict get $stat modules] {
  if {![regexp "^\\\\?(\[a-z_\]+)\\\$$design\\.(.*)\$" $module -> unit instance]} continue
  if {$unit ni $synth_units} continue
  set cells [dict get $figures num_cells]
  incr unit_cells $cells
  lappend rows [format "%-34s %8d %12.1f" $instance $cells [dict get $figures area]]
}
puts $report [join [lsort $rows] "\n"]

# Flatten and tie constants
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$synth_tie_high -locell {*}$synth_tie_low
insbuf -buf {*}$synth_buffer
check -assert -mapped

# Count the whole design and its threshold flavours
tee -q -o $out_dir/stat_flat.json stat -json {*}$lib_args
set flat [dict get [read_stat $out_dir/stat_flat.json] design]
set total [dict get $flat num_cells]
set cell_types [dict get $flat num_cells_by_type]
set flavour_counts {}
dict for {cell count} $cell_types {
  set flavour macro
  regexp {_ASAP7_75t_([A-Z]+)$} $cell -> flavour
  dict incr flavour_counts $flavour $count
}
puts $report [format "%-34s %8d" "top level" [expr {$total - $unit_cells}]]
puts $report [format "%-34s %8d %12.1f" total $total [dict get $flat area]]
puts $report ""
dict for {flavour count} $flavour_counts {
  puts $report [format "%-34s %8d %11.1f%%" "cells $flavour" $count [expr {100.0 * $count / $total}]]
}
close $report
puts [exec cat $out_dir/cells_by_unit.txt]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
