# Timing of a routed stage in one mode, at every corner

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/skew.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set build $::env(BUILD_DIR)
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
set corners {slow fast typical}

# The port budgets take the register nearest the mean clock arrival as their reference, so the
# constraints are read once the parasitics are in.
read_platform $corners
if {$stage eq "final"} { read_eco_liberty $corners }
read_stage $build/[dict get {grt 5_grt final 7_final} $stage].odb
if {$stage eq "final"} {
  foreach corner $corners { read_spef -corner $corner $build/7_final.spef }
} else {
  estimate_parasitics -global_routing
}
read_sdc $::env(TIMING_SDC)

set name $stage.$mode
set file $build/reports/$name.rpt.tmp
set channel [open $file w]
puts $channel "$stage, mode $mode"
puts $channel [format "%-8s %12s %12s %12s %12s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach side {max min} {
    lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  puts $channel [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner {*}$figures]
}
close $channel

sta::redirect_file_append_begin $file
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
foreach {corner side} {slow max fast min} {
  puts "worst [expr {$side eq "max" ? "setup" : "hold"}] paths at $corner: slack, startpoint, endpoint"
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%9.1f  %s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
sta::redirect_file_end

report_clock_balance $name $build/reports
set channel [open $file]
puts [read $channel]
close $channel
file rename -force $file $build/reports/$name.rpt
