# Flow settings by stage

# Design
set design pickering_pec
set links [expr {[info exists ::env(LINKS)] ? $::env(LINKS) : 2}]
set build_dir [expr {$links == 2 ? "build/$design" : "build/${design}_links$links"}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Threshold flavours, the first one for flops, ties and clock buffers
set vt_flavours {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}

# Memory macros
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_64x64}

# Corners and the stamps of their Liberty files
set corner_suffix {ss SS ff FF tt TT}

# Synthesis
set synth_corner ss
set synth_period_ps 1066.6
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set synth_abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set synth_extra_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set synth_units {pec_generator pec_decoder pec_tracker pec_reassembler pec_regs}

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set core_utilization 0.52
set aspect_ratio 1.3
set keepout_fraction 0.25
set core_margin 1.08
set macro_halo 1.0
set macro_channel 8.64
set macro_gap 2.16
set west_edge_room 16.2
set delay_macro_x_fraction 0.3
set pin_hor_layer M4
set pin_ver_layer M5
set clock_pin_offset 6.0
set min_routing_layer M2
set max_routing_layer M7
set clock_min_routing_layer M4
set keepout_layers {M1 M2 M3 M4 M5}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 5.4 0.3}
set m5_macro_strap {0.12 0.072 2.16 1.08}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.16 10.8 1.0}
set m8_strap {1.6 0.4 21.6 2.0}
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.114
set m8_layer_resistance 8.4e-3

# Chip grid over the block: M9 straps north to south, each net every 40 um,
# landing on every M8 strap of its net that they cross
set chip_strap_pitch 40.0
set chip_strap_offsets {VDD 20.0 VSS 40.0}

# Placement
set tap_distance 25
set place_density 0.60
set place_corner ss

# Scan
set scan_flop_map {DFFHQNx SDFHx}
set scan_core_chains 16
set scan_excluded_patterns {u_*reset_sync.* u_*reset_to_*}
set scan_first_stage_patterns {*_sync.stage1*}
set scan_lane_width 8.0

# Clock tree and timing repair
set repair_corners {ss ff}
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
set clock_gate_fanout 16
set clock_gate_span 30
set clock_gate_master ICGx4_ASAP7_75t_R
set clock_trunk_layers {M4 M5 M6 M7}
set clock_trunk_widths {M6 3.0 M7 3.0}
set slew_margin 15
set cap_margin 10
set setup_margin 20
set hold_margin 25
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
set route_threads 8
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set route_congestion_iterations 50
set antenna_iterations 3
set fill_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set rcx_rules $platform_dir/rcx_patterns.rules

# Hand-off views
set gds_allow_empty {fake.*}
set picture_width 600
