# Generator of a deliberately bad input for scan_shift: one scan flop inside a chain has its scan input left open
set database $::env(CHECK_DB)
set output $::env(CHECK_BAD_OUT)
read_db $database
set block [ord::get_db_block]

# first scan flop fed straight from another scan flop, so the break is inside a chain
set opened ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      set opened "[$inst getName] (net [$net getName])"
    }
  }
  if {$opened ne ""} {
    $scan_input disconnect
    break
  }
}
if {$opened eq ""} { error "no scan flop fed by another scan flop in $database" }

file mkdir [file dirname $output]
write_db $output
puts "scan input of $opened left open in $output"
