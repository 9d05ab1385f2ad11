# ECO stage: hold and setup repair on the routed layout, 6_route.odb to 6_eco.odb

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

# The margins are small, because the parasitics are the extracted ones that sign-off reads too.
set eco_setup_margin_ps 2
set eco_hold_margin_ps 2

read_platform
read_stage $build/6_route.odb
set block [ord::get_db_block]

# parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_eco_input.spef
foreach corner {slow fast} { read_spef -corner $corner $build/6_eco_input.spef }
read_sdc $::env(SDC_FILE)
report_timing_stage eco_input $build/reports slow

set setup_slack [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_slack [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "eco: routed layout setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack >= $eco_setup_margin_ps && $hold_slack >= $eco_hold_margin_ps} {
  puts "eco: nothing to repair"
  save_stage $build/6_eco.odb
  commit_stage $build/6_eco.odb
  return
}

# repair
# Only new and resized cells may move, so every other cell is locked while they are legalised.
set before {}
set fill {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [$master getName]
  if {[$master isFiller]} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] \
      [$master getWidth] [$master getHeight]]
  }
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin_ps
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The fill goes back where no new cell landed, because new decap cells would break M1 spacing to
# the wires routed around them. What a new cell leaves of a filler's place gets one-site fillers of
# that filler's flavour. The placer's own filler placement would fill over the kept fill.
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set pieces 0
foreach item $fill {
  lassign $item name master x y orient width height
  set covered {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { lappend covered [list $x0 $x1] }
  }
  if {![llength $covered]} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour
  set site_filler [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$flavour]
  set step [$site_filler getWidth]
  for {set site $x} {$site < $x + $width} {incr site $step} {
    set free 1
    foreach span $covered {
      if {$site < [lindex $span 1] && $site + $step > [lindex $span 0]} { set free 0 }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $site_filler ${name}_eco_$site]
    $inst setOrient $orient
    $inst setLocation $site $y
    $inst setPlacementStatus PLACED
    incr pieces
  }
}
puts "eco: [llength $fill] fill cells, $restored put back, $pieces one-site fillers beside new cells"
check_placement -verbose
global_connect

# The nets of every changed cell lose their wires and are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [dict size $nets] nets routed again"
detailed_route -output_drc $build/reports/eco_drc.rpt -save_guide_updates -verbose 1

save_stage $build/6_eco.odb
report_stage eco $build/reports
commit_stage $build/6_eco.odb
