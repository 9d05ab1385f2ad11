# Generator of a deliberately bad input for vt_share: LVT cells re-mastered to SLVT until SLVT is 40% of the cells
source [file join [file dirname [info script]] ../../../signoff/checks/common.tcl]
set database $::env(CHECK_DB)
set output $::env(CHECK_BAD_OUT)
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]

set cells 0
set slvt 0
set lvt {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  } elseif {[string match *_ASAP7_75t_L [$master getName]]} {
    lappend lvt $inst
  }
}
set wanted [expr {int(ceil(0.40 * $cells))}]

foreach inst $lvt {
  if {$slvt >= $wanted} break
  set name [regsub {_L$} [[$inst getMaster] getName] _SL]
  set master [$db findMaster $name]
  if {$master eq "NULL" || ![$inst swapMaster $master]} continue
  incr slvt
}
if {$slvt < $wanted} { error "only $slvt of $cells cells could be made SLVT, $wanted wanted" }

file mkdir [file dirname $output]
write_db $output
puts "$slvt of $cells cells are SLVT in $output"
