# Holds a placed database and the flow settings to the floorplan and scan targets

set design $::env(DESIGN)
set setup_file $::env(FLOW_DIR)/$design/setup.tcl
set limits_file signoff/$design.limits.toml
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/3_place.odb"}]
foreach file [list $setup_file $limits_file $database] {
  if {![file exists $file]} { error "floorplan check: missing input $file" }
}
source $setup_file
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} { error "floorplan check: $database holds no design" }
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set tolerance 0.05

proc result {name pass detail} {
  puts [format "%-4s %-22s %s" [expr {$pass ? "ok" : "FAIL"}] $name $detail]
  if {!$pass} { incr ::failures }
}
proc microns {value} { return [expr {double($value) / $::dbu}] }
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
proc near {a b} { return [expr {abs($a - $b) <= $::tolerance}] }

# limits of the specification
set channel [open $limits_file]
set limits [read $channel]
close $channel
foreach key {top_layer top_supply_layer} {
  if {![regexp "\n$key *= *\"(\[A-Za-z0-9\]+)\"" $limits -> value]} { error "floorplan check: no $key in $limits_file" }
  set limit($key) $value
}

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# utilization: cells, taps and macros over the core
set instances [$block getInsts]
if {![llength $instances]} { error "floorplan check: $database has no instances" }
set area 0.0
set unplaced 0
foreach inst $instances {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"
# The target holds for the routed layout. The clock tree, hold buffers and repair after placement
# add about 2.5 points (51.4% placed, 53.4% at global route), so a placed design is held to less.
set placed_target [expr {$utilization_target - 2.5}]
result utilization [expr {abs($utilization - $placed_target) <= $utilization_tolerance}] \
  [format "%.1f%% placed against %.1f%% +/- %.1f" $utilization $placed_target $utilization_tolerance]

# outline: 3:2 with the long side south
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - 1.5) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, %.3f against 1.5 +/- %.2f" $core_width $core_height $aspect $aspect_tolerance]

# banks: plane and slot from the name, orientation and side from the plan
set banks {}
foreach inst $instances {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {g_plane\\?\[(\d+)\\?\][./]g_slot\\?\[(\d+)\\?\]} [$inst getName] -> plane slot]} {
    result bank_names 0 "[$inst getName] names no plane and slot"
    continue
  }
  dict set banks $plane $slot $inst
}
set count 0
dict for {plane slots} $banks { incr count [dict size $slots] }
result bank_count [expr {$count == 20}] "$count banks of $bank_master, 20 planned"

set arm {}
set misplaced {}
dict for {plane slots} $banks {
  dict for {slot inst} $slots {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set orient [$inst getOrient]
    set pin [box_microns [[$inst findITerm {rd_out[0]}] getBBox]]
    set pins_east [expr {[lindex $pin 0] > ($x0 + $x1) / 2}]
    set pins_south [expr {[lindex $pin 1] < ($y0 + $y1) / 2}]
    if {$plane < 3} {
      set index [expr {4 * $plane + $slot}]
      set planned [expr {$index % 2 ? "R0" : "MY"}]
      set ok [expr {[near $y1 $core_y1] && $pins_east == ($index % 2 == 0)}]
      lappend arm [list $x0 $index $inst $x1]
    } elseif {$plane == 3} {
      set planned MY
      set ok [expr {$pins_east && $y0 >= $core_y0 + $south_band - $tolerance && $x1 < ($core_x0 + $core_x1) / 2}]
      if {$slot < 2} { set ok [expr {$ok && [near $x0 $core_x0]}] }
    } else {
      set planned R0
      set ok [expr {!$pins_east && $y0 >= $core_y0 + $south_band - $tolerance && $x0 > ($core_x0 + $core_x1) / 2}]
      if {$slot < 2} { set ok [expr {$ok && [near $x1 $core_x1]}] }
    }
    if {$orient ne $planned || !$ok || !$pins_south || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend misplaced "plane $plane slot $slot: $orient at [format {%.2f %.2f} $x0 $y0]"
    }
  }
}
result bank_placement [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join $misplaced {; }] : "orientations, sides and flush edges as planned"}]

# arm order west to east, pairs facing an open channel, backs abutting
set arm [lsort -real -index 0 $arm]
set order_ok [expr {[llength $arm] == 12 && [near [lindex $arm 0 0] $core_x0] && [near [lindex $arm end 3] $core_x1]}]
set narrowest 1e9
for {set i 0} {$i < [llength $arm] - 1} {incr i} {
  if {[lindex $arm $i 1] != $i} { set order_ok 0 }
  set gap [expr {[lindex $arm [expr {$i + 1}] 0] - [lindex $arm $i 3]}]
  if {$i % 2 == 0} {
    set narrowest [expr {min($narrowest, $gap)}]
  } elseif {$gap > $tolerance} {
    set order_ok 0
  }
}
result arm_order $order_ok "C, M and Y slots west to east, back-to-back pairs flush with both core edges"

# channels: a soft blockage over every gap between facing banks
set channels {}
foreach entry $arm {
  if {[lindex $entry 1] % 2 == 0} {
    lappend channels [list [lindex $entry 3] [expr {[lindex $entry 3] + $arm_channel_min}] [expr {$core_y1 - 1.0}]]
  }
}
foreach plane {3 4} {
  foreach slot {0 2} {
    if {![dict exists $banks $plane $slot]} continue
    lassign [box_microns [[dict get $banks $plane $slot] getBBox]] x0 y0 x1 y1
    if {$plane == 3} {
      lappend channels [list $x1 [expr {$x1 + $flank_channel}] [expr {$y0 + 1.0}]]
    } else {
      lappend channels [list [expr {$x0 - $flank_channel}] $x0 [expr {$y0 + 1.0}]]
    }
  }
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [box_microns [$blockage getBBox]] }
}
set missing 0
foreach channel $channels {
  lassign $channel x0 x1 y
  set covered 0
  foreach box $soft {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 <= $x0 + $tolerance && $bx1 >= $x1 - $tolerance && $by0 <= $y && $by1 >= $y} { set covered 1 }
  }
  if {!$covered} { incr missing }
}
result channels [expr {$narrowest >= $arm_channel_min - $tolerance && $missing == 0 && [llength $channels] == 10}] \
  [format "%d channels, %d without a soft blockage, narrowest arm channel %.2f um" [llength $channels] $missing $narrowest]

# halos: no standard cell within the halo of a bank
set intruders 0
foreach inst $instances {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  dict for {plane slots} $banks {
    dict for {slot bank} $slots {
      lassign [box_microns [$bank getBBox]] bx0 by0 bx1 by1
      if {$x1 > $bx0 - $macro_halo + $tolerance && $x0 < $bx1 + $macro_halo - $tolerance &&
          $y1 > $by0 - $macro_halo + $tolerance && $y0 < $by1 + $macro_halo - $tolerance} { incr intruders }
    }
  }
}
result halos [expr {$intruders == 0}] "$intruders cells inside a bank's ${macro_halo} um halo"

# pins: sides, layers and order
proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}
set sides [dict create \
  south [concat [bus in_data 0 31] [bus out_data 0 31] [bus in_data 32 63] [bus out_data 32 63] \
    in_valid in_ready in_first in_last out_valid out_ready out_first out_last] \
  west [concat reg_req reg_we reg_ack [bus reg_addr 0 7] [bus reg_wdata 0 31] [bus reg_rdata 0 31]] \
  east [concat clk rst_n scan_en [bus scan_in 0 15] [bus scan_out 0 15]]]
set flank_bottom $core_y1
dict for {plane slots} $banks {
  if {$plane < 3} continue
  dict for {slot bank} $slots { set flank_bottom [expr {min($flank_bottom, [microns [[$bank getBBox] yMin]])}] }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
set listed [llength [concat {*}[dict values $sides]]]
result port_list [expr {$signal_ports == $listed}] "$signal_ports signal ports, $listed in the pin order"

dict for {side names} $sides {
  set wrong {}
  set positions {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { lappend wrong "$name missing"; continue }
    set pin [lindex [$bterm getBPins] 0]
    lassign [box_microns [$pin getBBox]] x0 y0 x1 y1
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    switch $side {
      south {
        set ok [expr {[near $y0 $die_y0] && $layer eq $pixel_pin_layer}]
        lappend positions [expr {($x0 + $x1) / 2}]
      }
      west {
        set ok [expr {[near $x0 $die_x0] && $layer eq $side_pin_layer && $y1 < $flank_bottom}]
        lappend positions [expr {($y0 + $y1) / 2}]
      }
      east {
        set ok [expr {[near $x1 $die_x1] && $layer eq $side_pin_layer && $y1 < $flank_bottom}]
        lappend positions [expr {($y0 + $y1) / 2}]
      }
    }
    if {!$ok} { lappend wrong "$name on $layer at [format {%.3f %.3f} $x0 $y0]" }
  }
  set ordered [expr {[llength $positions] == [llength $names]}]
  for {set i 1} {$ordered && $i < [llength $positions]} {incr i} {
    if {[lindex $positions $i] <= [lindex $positions [expr {$i - 1}]]} {
      set ordered 0
      lappend wrong [format "%s out of order at %.3f um" [lindex $names $i] [lindex $positions $i]]
    }
  }
  if {$side eq "south" && [llength $positions]} {
    set third [expr {($die_x1 - $die_x0) / 3.0}]
    set west [tcl::mathfunc::min {*}$positions]
    set east [tcl::mathfunc::max {*}$positions]
    if {$west < $die_x0 + $third || $east > $die_x0 + 2 * $third} {
      lappend wrong [format "group spans %.2f to %.2f um, outside the middle third" $west $east]
    }
  }
  result "pins_$side" [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] {; }] : "[llength $names] pins in order"}]
}

# scan: every flop on one of the chains, traced through repeaters, lengths within one flop
proc chain_loads {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend ports [$bterm getName] }
    }
  }
  return [list $flops $ports]
}

set scan_flops 0
set plain_flops {}
foreach inst $instances {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} { lappend plain_flops [$inst getName] }
}
set lengths {}
set broken {}
set visited 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} { lappend broken "no scan_in\[$chain\]"; continue }
  set net [$port getNet]
  set length 0
  while 1 {
    lassign [chain_loads $net] flops ports
    if {[llength $flops] == 1 && ![llength $ports]} {
      incr length
      set net [[[lindex $flops 0] findITerm QN] getNet]
      if {$length > $scan_flops} { lappend broken "chain $chain loops"; break }
      continue
    }
    if {[llength $flops] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} { break }
    lappend broken "chain $chain breaks after $length flops ([llength $flops] scan inputs, [llength $ports] ports)"
    break
  }
  lappend lengths $length
  incr visited $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
result scan_chains [expr {![llength $broken] && [llength $lengths] == $scan_chains && $longest - $shortest <= 1}] \
  [expr {[llength $broken] ? [join [lrange $broken 0 3] {; }] : "$scan_chains chains of $shortest to $longest flops"}]
result scan_coverage [expr {$visited == $scan_flops && ![llength $plain_flops] && $scan_flops > 0}] \
  "$visited of $scan_flops scan flops on chains, [llength $plain_flops] flops without scan"

# routing layers: signals up to the specification's top layer, supply pins on its supply layer
set top_level [[$tech findLayer $limit(top_layer)] getRoutingLevel]
set flow_top [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set flow_bottom [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set block_top [$block getMaxRoutingLayer]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires; break }
  }
}
result signal_layers [expr {$flow_bottom >= 1 && $flow_top == $top_level && $block_top == $top_level && $high_wires == 0}] \
  "flow [join $signal_layers -], database top level $block_top, $high_wires nets above $limit(top_layer)"

set supply_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
  }
}
set supply_layers [lsort -unique $supply_layers]
result supply_pins [expr {$supply_layers eq $limit(top_supply_layer)}] "supply pins on [join $supply_layers { }]"

if {$failures} { error "floorplan check: $failures failed on $database" }
puts "floorplan check: all passed on $database"
