# ECO stage: 6_route.odb to 6_eco.odb

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

# Parasitics of the routed layout come from a session of their own, because the extraction drops
# the router's patches from the database in memory, and the GDS would then lack them.
if {$::env(ECO_STEP) eq "extract"} {
  read_platform
  read_eco_liberty
  read_stage $build/6_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/6_eco.spef.tmp
  file rename -force $build/6_eco.spef.tmp $build/6_eco.spef
  exit
}

# The port budgets of an SDC are measured in the session that reads it, so every mode is mended
# in a session of its own, and a last session in the first mode only checks (ECO_STEP=check).
# No swap changes a wire, so the SPEF of the routed layout holds for every session.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_eco.odb"}]
set mode [file rootname [file tail $::env(SDC_FILE)]]
read_platform $eco_corners
read_eco_liberty $eco_corners
read_stage $build/$input
set block [ord::get_db_block]
foreach corner $eco_corners { read_spef -corner $corner $build/6_eco.spef }
read_sdc $::env(SDC_FILE)

# Size, pins and obstructions of a master on the routing and cut layers. Vt twins differ only in
# their implant layers, which are left out.
proc footprint {name} {
  global footprints
  if {[info exists footprints($name)]} { return $footprints($name) }
  set master [[ord::get_db] findMaster $name]
  set terms {}
  set boxes {}
  foreach mterm [$master getMTerms] {
    lappend terms [list [$mterm getName] [$mterm getSigType] [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes [box_shape [$mterm getName] $box] }
    }
  }
  foreach box [$master getObstructions] { lappend boxes [box_shape OBS $box] }
  set boxes [lsearch -all -inline -not -exact $boxes {}]
  set footprints($name) [list [$master getWidth] [$master getHeight] [lsort $terms] [lsort $boxes]]
}

proc box_shape {owner box} {
  if {[$box isVia]} {
    return [list $owner [[$box getTechVia] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set layer [$box getTechLayer]
  if {[$layer getType] ni {ROUTING CUT}} { return {} }
  return [list $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# cell families by drive-free name and flavour
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavour]} {
      dict lappend families [regsub {x(?:[0-9]+(?:p[0-9]+)?|p[0-9]+)} $base x*]$flavour [$master getName]
    }
  }
}

# Masters that a cell can take without a wire change, toward faster or slower: its Vt twins, the
# nearest first, then other sizes of the same family, flavour and footprint. The flow's barred
# cells stay barred for a size change, since RVT is barred there.
proc alternatives {inst direction} {
  global eco_flavours eco_barred eco_corners dont_use families
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $name -> base flavour]} { return {} }
  set index [lsearch -exact $eco_flavours $flavour]
  if {$index < 0} { return {} }
  set step [expr {$direction eq "faster" ? -1 : 1}]
  set names {}
  for {set i [expr {$index + $step}]} {$i >= 0 && $i < [llength $eco_flavours]} {incr i $step} {
    lappend names $base[lindex $eco_flavours $i]
  }
  foreach other [dict get $families [regsub {x(?:[0-9]+(?:p[0-9]+)?|p[0-9]+)} $base x*]$flavour] {
    if {$other ne $name && ![matches_any $other $dont_use]} { lappend names $other }
  }
  set found {}
  foreach candidate $names {
    if {[matches_any $candidate $eco_barred]} continue
    set master [[ord::get_db] findMaster $candidate]
    if {$master eq "NULL" || [footprint $candidate] ne [footprint $name]} continue
    if {[llength [get_lib_cells -quiet */$candidate]] < [llength $eco_corners]} continue
    lappend found $master
  }
  return $found
}

# Macros, physical cells, registers and the clock network keep their masters: a clock buffer or
# gate of another Vt would move the skew that the tree was balanced for.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} { return 0 }
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} { return 0 }
  }
  return 1
}

# swappable cells of a path, each with its output pin and delay
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [$pin is_driver] && ![$pin is_top_level_port]} {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[swappable $inst]} { lappend cells [list $inst $pin [expr {$arrival - $previous}]] }
    }
    set previous $arrival
  }
  return $cells
}

# Endpoints that miss at any corner, each with its pin. A path object lasts only until the next
# timing update, so only pins and names are kept.
proc misses {side} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    set name [get_full_name [get_property $path endpoint]]
    if {$slack < 0 && ![dict exists $found $name]} {
      dict set found $name [list [get_property $path endpoint] $slack [get_full_name [get_property $path startpoint]]]
    }
  }
  return $found
}

proc worst_path {endpoint side} {
  return [lindex [find_timing_paths -to $endpoint -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
}

proc new_misses {after before} {
  return [llength [lmap name [dict keys $after] { if {[dict exists $before $name]} continue; set name }]]
}

# A swap is kept only if the endpoint gains and neither check gets a new miss.
proc try_swap {inst master endpoint side slack} {
  global missed
  set old [$inst getMaster]
  if {![$inst swapMaster $master]} { return "" }
  set after [get_property [worst_path $endpoint $side] slack]
  if {$after > $slack + 0.05} {
    set setup [misses max]
    set hold [misses min]
    if {![new_misses $setup [dict get $missed max]] && ![new_misses $hold [dict get $missed min]]} {
      set missed [dict create max $setup min $hold]
      return $after
    }
  }
  $inst swapMaster $old
  return ""
}

# Setup takes the slowest cells of the path first, LVT before SLVT. Hold takes first the cells
# with the most setup slack, one Vt slower at a time.
proc mend {endpoint side} {
  global swaps slvt slvt_limit
  set path [worst_path $endpoint $side]
  set slack [get_property $path slack]
  if {$slack >= 0} return
  set start [get_full_name [get_property $path startpoint]]
  set cells [path_cells $path]
  if {$side eq "max"} {
    set check setup
    set direction faster
    set cells [lsort -real -decreasing -index 2 $cells]
  } else {
    set check hold
    set direction slower
    set cells [lmap cell $cells { lreplace $cell 2 2 [get_property [lindex $cell 1] slack_max] }]
    set cells [lsort -real -decreasing -index 2 $cells]
  }
  foreach cell $cells {
    set inst [lindex $cell 0]
    set from [[$inst getMaster] getName]
    foreach master [alternatives $inst $direction] {
      set to [$master getName]
      set slvt_change [expr {[string match *_75t_SL $to] - [string match *_75t_SL $from]}]
      if {$slvt + $slvt_change > $slvt_limit} continue
      set after [try_swap $inst $master $endpoint $side $slack]
      if {$after eq ""} continue
      puts [format "eco: %s %s -> %s, %s %s to %s, slack %.1f ps, then %.1f ps" [$inst getName] \
        $from $to $check $start [get_full_name $endpoint] $slack $after]
      incr swaps
      incr slvt $slvt_change
      set slack $after
      break
    }
    if {$slack >= 0} return
  }
}

proc report_misses {side limit} {
  global missed
  set count 0
  dict for {name miss} [dict get $missed $side] {
    lassign $miss pin slack start
    puts [format "eco:   %s %.1f ps, %s to %s" [expr {$side eq "max" ? "setup" : "hold"}] $slack $start $name]
    if {[incr count] == $limit} break
  }
}

# SLVT budget of the specification, counted as the stage reports count cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  incr cells
  if {[string match *_75t_SL [$master getName]]} { incr slvt }
}
set slvt_limit [expr {$cells * $eco_slvt_percent / 100}]

# swap rounds
set missed [dict create max [misses max] min [misses min]]
puts "eco: mode $mode on $input, [dict size [dict get $missed max]] setup and [dict size [dict get $missed min]] hold misses"
report_misses max 20
report_misses min 20
set swaps 0
set rounds [expr {$::env(ECO_STEP) eq "check" ? 0 : $eco_rounds}]
for {set round 1} {$round <= $rounds} {incr round} {
  if {![dict size [dict get $missed max]] && ![dict size [dict get $missed min]]} break
  foreach side {max min} {
    dict for {name miss} [dict get $missed $side] { mend [lindex $miss 0] $side }
  }
  puts "eco: round $round, $swaps swaps, [dict size [dict get $missed max]] setup and [dict size [dict get $missed min]] hold misses left"
}

# result
foreach corner $eco_corners {
  set scene [sta::find_scene $corner]
  puts [format "eco: %s %s setup %.1f ps, hold %.1f ps" $mode $corner \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts [format "eco: %d swaps in mode %s, SLVT %d of %d cells (%.2f%%)" $swaps $mode $slvt $cells [expr {100.0 * $slvt / $cells}]]
set left [expr {[dict size [dict get $missed max]] + [dict size [dict get $missed min]]}]
if {$left} {
  report_misses max 20
  report_misses min 20
  error "eco: $left misses left in mode $mode that no footprint swap mends"
}

save_stage $build/$output
report_stage eco $build/reports
commit_stage $build/$output
