# Speed grade 1.0 GHz

# Synthesis
set synth_period_ps 1000

# Floorplan of release 1.2's slot
set outline_height 200.340
set slot_file grade/slot.tsv

# Band of the per-channel counts, whose place the ECO levels set by hand
set count_band_offset_um 4.0
set count_band_depth_um 34.56
set count_band_tiers 8

# Spare cells, one group of each grid cell over the core
# The kit has no multiplexer, so a group's AO22 and second inverter make one.
set spare_grid {8 8}
set spare_group {
  inverter INVx1 2
  nand NAND2x1 1
  nor NOR2x1 1
  andor AO21x1 1
  andor AO22x1 1
  orand OA21x2 1
  xor XOR2x2 1
  buffer BUFx2 1
  buffer BUFx4 1
  flop DFFHQNx1 1
}
lappend scan_excluded_patterns spare_*
