# Clock tree stage: 3_place.odb to 4_cts.odb

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/skew.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)

read_platform
read_stage $build/3_place.odb $::env(SDC_FILE)
estimate_parasitics -placement

source $::env(FLOW_DIR)/$::env(DESIGN)/clock.tcl

# The cloned gates share their enable and scan enable nets, which need their buffer trees now.
# The scan enable is a constant under case analysis, which is lifted for this step as in placement.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Port budgets follow the built tree, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
repair_timing -setup -setup_margin $setup_margin_ps
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
save_stage $build/4_cts.odb
report_stage cts $build/reports
report_timing_stage cts $build/reports slow
report_clock_balance cts $build/reports
check_flow_constraints $build/reports
commit_stage $build/4_cts.odb
