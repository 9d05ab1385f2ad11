# Pin sides and order against the band engine's order and the interface
set check_name pin_order
source [file join [file dirname [info script]] common.tcl]

set database [check_setting CHECK_DB build/trap_engine/7_final.odb]
set block [check_open_db $database]

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# south west to east, west and east south to north
set south [concat [bus in_data 0 31] [bus out_data 0 31] [bus in_data 32 63] [bus out_data 32 63] \
  in_valid in_ready in_first in_last out_valid out_ready out_first out_last]
set west [concat reg_req reg_we reg_ack [bus reg_addr 0 7] [bus reg_wdata 0 31] [bus reg_rdata 0 31]]
set east [concat clk rst_n scan_en [bus scan_in 0 15] [bus scan_out 0 15]]
set layers {south M5 west M4 east M4}

set die [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_y0 [microns [$die yMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]

set listed [concat $south $west $east]
set extra {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $listed [$bterm getName]] < 0} { lappend extra [$bterm getName] }
}

set lines [list "pin_order on $database" \
  [format "die %.3f %.3f to %.3f %.3f um" $die_x0 $die_y0 $die_x1 $die_y1] \
  [format "%-6s %5s %-5s %-16s %10s %-16s %10s  %s" edge pins layer first at last at result]]
set failures {}
if {[llength $extra]} { lappend failures "signal ports in no edge's order: [lrange $extra 0 9]" }

foreach side {south west east} {
  set names [set $side]
  set wrong {}
  set positions {}
  set used_layers {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend wrong "$name has no port"
      continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      lappend wrong "$name has [llength $pins] pins"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} { lappend wrong "$name is not placed" }
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    lappend used_layers $layer
    switch $side {
      south { set on_edge [expr {abs($y0 - $die_y0) < 0.001}]; set position [expr {($x0 + $x1) / 2}] }
      west { set on_edge [expr {abs($x0 - $die_x0) < 0.001}]; set position [expr {($y0 + $y1) / 2}] }
      east { set on_edge [expr {abs($x1 - $die_x1) < 0.001}]; set position [expr {($y0 + $y1) / 2}] }
    }
    if {!$on_edge} { lappend wrong [format "%s is off the %s edge at %.3f %.3f" $name $side $x0 $y0] }
    if {$layer ne [dict get $layers $side]} { lappend wrong "$name is on $layer" }
    if {[llength $positions] && $position <= [lindex $positions end 1]} {
      lappend wrong [format "%s at %.3f is not after %s at %.3f" $name $position {*}[lindex $positions end]]
    }
    lappend positions [list $name $position]
  }

  # The pixel pins sit in the middle third of the south edge.
  if {$side eq "south" && [llength $positions]} {
    set third [expr {($die_x1 - $die_x0) / 3.0}]
    set west_end [lindex $positions 0 1]
    set east_end [lindex $positions end 1]
    if {$west_end < $die_x0 + $third || $east_end > $die_x0 + 2 * $third} {
      lappend wrong [format "pins span %.3f to %.3f um, outside the middle third %.3f to %.3f" \
        $west_end $east_end [expr {$die_x0 + $third}] [expr {$die_x0 + 2 * $third}]]
    }
  }

  if {[llength $positions]} {
    set first [lindex $positions 0]
    set last [lindex $positions end]
  } else {
    set first {- 0}
    set last {- 0}
  }
  lappend lines [format "%-6s %5d %-5s %-16s %10.3f %-16s %10.3f  %s" $side [llength $positions] \
    [join [lsort -unique $used_layers] ,] {*}$first {*}$last [expr {[llength $wrong] ? "FAIL" : "ok"}]]
  foreach problem $wrong { lappend failures "$side: $problem" }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { lappend lines "FAIL pin_order: $failure" }
  if {[llength $failures] > 20} { lappend lines "FAIL pin_order: [expr {[llength $failures] - 20}] more problems" }
  check_report $lines
  exit 1
}
lappend lines "PASS pin_order: [llength $south] south, [llength $west] west and [llength $east] east pins in order"
check_report $lines
