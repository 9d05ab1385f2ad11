# Global routing stage: 4_cts.odb to 5_grt.odb

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/skew.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

read_platform
read_stage $build/4_cts.odb

global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
report_timing_stage grt_unrepaired $build/reports slow

# Repair on global-route parasitics
# Routed wires are longer than the placement estimate, most of all on the enable and select nets
# that fan out across the window, so slews, setup and hold are repaired once more here. The scan
# enable is freed from its case analysis for the electrical repair, as in placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use $hold_cells
set_timing_derate -cell_check -early $bank_hold_derate [get_lib_cells */$bank_master]
repair_timing -hold -hold_margin $grt_hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_timing_derate -cell_check -early $bank_check_derate [get_lib_cells */$bank_master]
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
save_stage $build/5_grt.odb
report_stage grt $build/reports
report_timing_stage grt $build/reports slow
report_clock_balance grt $build/reports
commit_stage $build/5_grt.odb
