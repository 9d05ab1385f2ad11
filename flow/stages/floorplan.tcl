# Floorplan stage: synthesized netlist to 2_floorplan.odb

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)

read_platform
read_verilog $build/1_synth.v
link_design $design
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use

# scan flops
scan_release_outputs scan_out $scan_chains
scan_replace_flops $scan_flop_map scan_en

source $::env(FLOW_DIR)/$::env(DESIGN)/floorplan.tcl

# one tie cell for each load
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

save_stage $build/2_floorplan.odb
report_stage floorplan $build/reports
commit_stage $build/2_floorplan.odb
