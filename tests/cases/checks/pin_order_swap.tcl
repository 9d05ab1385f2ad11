# Generator of a deliberately bad input for pin_order: in_valid and in_ready swap places on the south edge
set database $::env(CHECK_DB)
set output $::env(CHECK_BAD_OUT)
read_db $database
set block [ord::get_db_block]

foreach name {in_valid in_ready} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} { error "$name has no single pin in $database" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set shape($name) [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# each pin rebuilt on the other's shape
foreach {name other} {in_valid in_ready in_ready in_valid} {
  set bterm [$block findBTerm $name]
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin {*}$shape($other)
  $pin setPlacementStatus FIRM
}

file mkdir [file dirname $output]
write_db $output
puts "in_valid and in_ready swapped in $output"
