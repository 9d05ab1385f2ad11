# Detailed routing stage: 5_grt.odb to 6_route.odb

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

read_platform
read_stage $build/5_grt.odb

# Fill in every flavour, since a gap takes a filler of its neighbours' implant. The fill goes in
# ahead of the router, because the decap cells' M1 would break spacing to wires routed before it.
set fillers {}
foreach vt [concat $vt_list RVT] {
  foreach cell $fill_cells { lappend fillers ${cell}_ASAP7_75t_[dict get $vt_tag $vt] }
}
filler_placement $fillers
global_connect
check_placement -verbose

detailed_route -output_drc $build/reports/route_drc.rpt -save_guide_updates -verbose 1

save_stage $build/6_route.odb
report_stage route $build/reports
commit_stage $build/6_route.odb
