# Final stage: 6_slew.odb to 7_final.odb, the netlist, DEF, GDS, parasitics and a layout picture

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

read_platform
read_eco_liberty
read_stage $build/6_slew.odb

# Views are written ahead of extraction, which drops the router's patches.
save_stage $build/7_final.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/7_final.v
write_def $build/7_final.def

# GDS with the kit's cell layouts and the layer map of its KLayout technology
set lefs [concat [list $tech_lef] [cell_lefs]]
set gds_files {}
foreach vt [concat $vt_list RVT] {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_tag $vt]_220121a.gds
}
exec klayout -zz -rd tech=$platform_dir/KLayout/asap7.lyt -rd design_def=$build/7_final.def \
  -rd lefs=[join $lefs ,] -rd gds=[join $gds_files ,] -rd empty_ok=$bank_master -rd top=$design \
  -rd out=$build/7_final.tmp.gds -r $::env(FLOW_DIR)/lib/def2gds.py >@ stdout 2>@ stderr

# layout picture, from the DEF, where the banks keep their LEF view
file mkdir $build/reports
exec klayout -zz -rd tech=$platform_dir/KLayout/asap7.lyt -rd design_def=$build/7_final.def \
  -rd lefs=[join $lefs ,] -rd width=$picture_width -rd out=$build/reports/layout.png \
  -r $::env(FLOW_DIR)/lib/layout_image.py >@ stdout 2>@ stderr

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {slow fast} { read_spef -corner $corner $build/7_final.spef }
read_sdc $::env(SDC_FILE)
report_stage final $build/reports
report_timing_stage final $build/reports slow

commit_stage $build/7_final.odb
file rename -force $build/7_final.tmp.gds $build/7_final.gds
