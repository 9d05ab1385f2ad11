# Final stage: 6_route.odb to 7_final.odb, the netlist, DEF and GDS

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

read_platform
read_stage $build/6_route.odb $::env(SDC_FILE)

# Views are written ahead of extraction, which drops the router's patches.
save_stage $build/7_final.odb
write_verilog $build/7_final.v
write_def $build/7_final.def

# GDS with the kit's cell layouts
set lefs [concat [list $tech_lef] [cell_lefs]]
set gds_files {}
foreach vt [concat $vt_list RVT] {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tag $vt]_220121a.gds
}
exec klayout -zz -rd tech=$platform_dir/KLayout/asap7.lyt -rd design_def=$build/7_final.def \
  -rd lefs=[join $lefs ,] -rd gds=[join $gds_files ,] -rd empty_ok=$bank_master -rd top=$design \
  -rd out=$build/7_final.tmp.gds -r $::env(FLOW_DIR)/lib/def2gds.py >@ stdout 2>@ stderr

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage final $build/reports
report_timing_stage final $build/reports slow

commit_stage $build/7_final.odb
file rename -force $build/7_final.tmp.gds $build/7_final.gds
