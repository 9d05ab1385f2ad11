# Threshold-voltage flavours of the standard cells
set check_name vt_share
source [file join [file dirname [info script]] common.tcl]

set database [check_setting CHECK_DB build/trap_engine/7_final.odb]
set slvt_limit_pct 32.0
set block [check_open_db $database]

set counts {SL 0 L 0 R 0}
set cells 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} continue
  incr cells
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    lappend unknown [$master getName]
    continue
  }
  dict incr counts $flavour
}
if {!$cells} { check_fail "$database has no standard cells" }
if {[llength $unknown]} { check_fail "cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]" }

set lines [list "vt_share on $database" \
  "standard cells: $cells (no filler, decap, tap or macro)" \
  [format "%-6s %8s %8s" flavour cells share]]
foreach {flavour label} {SL SLVT L LVT R RVT} {
  set share($flavour) [expr {100.0 * [dict get $counts $flavour] / $cells}]
  lappend lines [format "%-6s %8d %7.2f%%" $label [dict get $counts $flavour] $share($flavour)]
}
if {$share(SL) > $slvt_limit_pct} {
  lappend lines [format "FAIL vt_share: SLVT is %.2f%% of the cells, above the specification's %.0f%%" $share(SL) $slvt_limit_pct]
  check_report $lines
  exit 1
}
lappend lines [format "PASS vt_share: SLVT %.2f%%, LVT %.2f%%, RVT %.2f%% (SLVT at most %.0f%%)" \
  $share(SL) $share(L) $share(R) $slvt_limit_pct]
check_report $lines
