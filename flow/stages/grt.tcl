# Global routing stage: 4_cts.odb to 5_grt.odb

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

read_platform
read_stage $build/4_cts.odb $::env(SDC_FILE)

global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing
save_stage $build/5_grt.odb
report_stage grt $build/reports
report_timing_stage grt $build/reports slow
commit_stage $build/5_grt.odb
