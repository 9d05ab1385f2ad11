# Placement stage: 2_floorplan.odb to 3_place.odb, with the scan chains stitched by placement

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)

# Mirroring runs in a session of its own (PLACE_STEP=mirror). After the threaded steps below,
# optimize_mirroring flipped a different number of cells from run to run on the same input
# (16,105 to 16,108), while on a freshly read database it gives the same result every time.
if {$::env(PLACE_STEP) eq "mirror"} {
  read_platform
  read_stage $build/3_place_legal.odb $::env(SDC_FILE)
  optimize_mirroring
  check_placement -verbose
  global_connect

  estimate_parasitics -placement
  save_stage $build/3_place.odb
  report_stage place $build/reports
  report_timing_stage place $build/reports slow
  check_flow_constraints $build/reports
  commit_stage $build/3_place.odb
  exit
}

read_platform
read_stage $build/2_floorplan.odb $::env(SDC_FILE)

# port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# timing-driven global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# scan chains
scan_stitch scan_in scan_out $scan_chains $scan_band $port_buffer

# electrical and timing repair
# Case analysis makes the scan enable a constant, which repair_design leaves unbuffered. It is
# lifted for that step only, so that the enable gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
detailed_placement
write_db $build/3_place_legal.odb.tmp
file rename -force $build/3_place_legal.odb.tmp $build/3_place_legal.odb
