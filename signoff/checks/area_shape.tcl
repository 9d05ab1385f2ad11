# Utilization and outline of the block
set check_name area_shape
source [file join [file dirname [info script]] common.tcl]

set database [check_setting CHECK_DB build/trap_engine/7_final.odb]
set utilization_range {52.0 56.0}
set aspect_range {1.4 1.6}
set block [check_open_db $database]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[is_logic_cell $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {!$cells} { check_fail "$database has no standard cells" }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
if {$die_height <= 0 || $core_width * $core_height <= 0} { check_fail "$database has an empty die or core" }
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$die_width / $die_height}]

set lines [list "area_shape on $database" \
  [format "die %.2f x %.2f um, core %.2f x %.2f um (%.0f um2)" $die_width $die_height $core_width $core_height \
    [expr {$core_width * $core_height}]] \
  [format "cells %d, %.1f um2; taps %.1f um2; macros %.1f um2" $cells $cell_area $tap_area $macro_area] \
  [format "utilization %.2f%% (allowed %.0f to %.0f%%)" $utilization {*}$utilization_range] \
  [format "die aspect %.3f, width over height (allowed %.1f to %.1f, long side south)" $aspect {*}$aspect_range]]

set failures {}
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  lappend failures [format "utilization %.2f%% is outside %.0f to %.0f%%" $utilization $low $high]
}
lassign $aspect_range low high
if {$die_width <= $die_height} {
  lappend failures [format "the die is %.2f um wide and %.2f um high, so the long side is not south" $die_width $die_height]
}
if {$aspect < $low || $aspect > $high} {
  lappend failures [format "die aspect %.3f is outside %.1f to %.1f" $aspect $low $high]
}
foreach failure $failures { lappend lines "FAIL area_shape: $failure" }
if {[llength $failures]} {
  check_report $lines
  exit 1
}
lappend lines [format "PASS area_shape: utilization %.2f%%, die %.2f x %.2f um (%.3f)" $utilization $die_width $die_height $aspect]
check_report $lines
