# ECO stage: 6_route.odb to 6_eco.odb

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

read_platform
read_eco_liberty
read_stage $build/6_route.odb
set block [ord::get_db_block]

# Parasitics of the routed layout come from a session of their own, because the extraction drops
# the router's patches from the database in memory, and the GDS would then lack them.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/6_eco.spef.tmp
  file rename -force $build/6_eco.spef.tmp $build/6_eco.spef
  exit
}
foreach corner {slow fast} { read_spef -corner $corner $build/6_eco.spef }
read_sdc $::env(SDC_FILE)

# hold misses from input ports
set swapped {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set bterm [$block findBTerm $start]
  if {$bterm eq "NULL"} { error [format "eco: hold miss of %.1f ps from %s to %s has no input port to mend" $slack $start $end] }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend buffers [$iterm getInst] }
  }
  if {[llength $buffers] != 1} { error "eco: port $start drives [llength $buffers] cells, not one input buffer" }
  set buffer [lindex $buffers 0]
  if {[lsearch -exact $swapped [$buffer getName]] >= 0} continue
  lassign $eco_slow_flavour from to
  set name [[$buffer getMaster] getName]
  if {![string match *$from $name]} { error "eco: input buffer [$buffer getName] of $start is $name" }
  set twin [[ord::get_db] findMaster [string map [list $from $to] $name]]
  if {$twin eq "NULL" || ![$buffer swapMaster $twin]} { error "eco: $name of [$buffer getName] has no twin in $to" }
  puts [format "eco: %s (%s, hold %.1f ps to %s) is now %s" [$buffer getName] $start $slack $end [$twin getName]]
  lappend swapped [$buffer getName]
}
puts "eco: [llength $swapped] input buffers swapped"

foreach corner {slow fast} {
  set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]
  puts [format "eco: hold at %s after the swaps %.1f ps" $corner $slack]
  if {$slack < 0} { error "eco: hold still misses at $corner" }
}

save_stage $build/6_eco.odb
report_stage eco $build/reports
commit_stage $build/6_eco.odb
