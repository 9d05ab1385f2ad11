# Design settings for the trapping engine, by stage

set design trap_engine
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
# LVT first: it gives the flops, ties and clock buffers. SLVT is left to timing repair.
set vt_list {LVT SLVT}
set vt_tag {LVT L SLVT SL RVT R}
set corner_names {slow SS fast FF typical TT}
set bank_master fakeram_256x64
set bank_lef $lef_dir/fakeram_256x64.lef
set bank_lib $lib_dir/fakeram_256x64.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* *_ASAP7_75t_R}

# synthesis
set clock_period_ps 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# floorplan
set site asap7sc7p5t
set core_width 260.06
set core_height 173.34
set core_margin 0.54
set utilization_target 54.0
set utilization_tolerance 2.0
set aspect_tolerance 0.05
set arm_channel_min 8.0
set flank_channel 6.2
set flank_gap 1.0
set south_band 36.1
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pixel_pin_layer M5
set side_pin_layer M4

# power grid
set rail_width 0.018
set m5_strap {0.12 0.072 5.4}
set m6_strap {0.288 0.096 10.8}
set m7_strap {0.544 0.16 21.6}
set mesh_strap {1.6 1.6 12.6}
set bank_m5_strap {0.12 0.072 1.35}
set bank_m6_strap {0.288 0.096 5.4}
set bank_m7_strap {0.544 0.16 8.1}
set read_bus_reach 40.0

# scan
set scan_chains 16
set scan_band 10.0
set scan_flop_map {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# placement
set place_density 0.60
set place_padding 1
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin_ps 0
# Routed nets come out longer than the placement estimate: a select net of 64 loads reached
# 330 ps against the 320 ps limit at global route after passing at placement.
set slew_margin_percent 20
set cap_margin_percent 20
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set bank_clock_buffer BUFx8_ASAP7_75t_L
set bank_clock_lead_ps 60
set gate_fanout_limit 64
set leaf_slew_limit_ps 50
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_delay_step_ps 15
set branch_percentile 90
set branch_tolerance_ps 10
set port_tolerance_ps 10
set hold_margin_ps 10
# The first pass, repaired with a 10 ps margin at global route, kept +0.3 ps at sign-off on the
# banks' write data and +3 ps elsewhere. The last repair keeps a little more margin, and the
# banks' 50 ps hold time counts 30% more for it, 10 ps over the constraints' 10% check derate
# (bank_check_derate, which the stage sets back after the repair).
set grt_hold_margin_ps 12
set bank_hold_derate 1.3
set bank_check_derate 1.10
# The kit's delay cells are barred with the rest of the *xp* cells. Hold repair gets them back,
# since the banks' 50 ps hold would take several plain buffers an input.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# routing
set route_adjustment 0.25
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# hand-off views
set picture_width 800
