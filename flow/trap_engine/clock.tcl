# Clock tree of the trapping engine

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts the banks on one macro tree with the 167 clock gates, and the registers'
# latencies then spread over 170 ps at SS instead of 80. The banks' clock pins come off the net
# before the tree is built and go onto the register tree after it, next to their nearest flop.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set pin_box [$pin getBBox]
  set nearest ""
  set best 1e18
  foreach iterm [$net getITerms] {
    set flop [$iterm getInst]
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $flop
    }
  }
  if {$nearest eq ""} { error "no flop shares the clock net [$net getName] of bank [$inst getName]" }
  $pin disconnect
  lappend banks $inst $nearest
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# Each bank gets a clock buffer of its own. A bank hung straight on a leaf sat at the end of a
# long leaf wire (500 to 1,000 ps at SS), so the buffer is driven from whichever of the four tree
# levels above the nearest flop brings the bank closest to its target: the registers' mean
# latency less a lead towards the banks' 50 ps hold.
estimate_parasitics -placement
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend latencies $arrival }
}
set target [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] - $bank_clock_lead_ps}]

# The buffer sits midway between the tree buffer that feeds it and the bank's clock pin, so that
# neither the tree net nor the bank's own net carries the whole distance.
proc place_bank_buffer {bank buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  lassign [[[driver_iterm $net] getInst] getLocation] source_x source_y
  set pin [[$bank findITerm clk] getBBox]
  $buffer setLocation [expr {($source_x + [$pin xMin]) / 2}] [expr {($source_y + [$pin yMin]) / 2}]
  $buffer setPlacementStatus PLACED
}

set feeds {}
set index 0
foreach {inst flop} $banks {
  set levels {}
  set net [[$flop findITerm CLK] getNet]
  while {[llength $levels] < 4} {
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    if {[driver_iterm $net] eq ""} break
    lappend levels $net
  }
  if {![llength $levels]} { error "the clock of [$flop getName] comes from no tree buffer" }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] "clkbuf_bank_$index"]
  set net [odb::dbNet_create $block "clknet_bank_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  lappend feeds $inst $buffer $levels
  incr index
}

set best {}
for {set level 0} {$level < 4} {incr level} {
  foreach {inst buffer levels} $feeds {
    place_bank_buffer $inst $buffer [lindex $levels [expr {min($level, [llength $levels] - 1)}]]
  }
  estimate_parasitics -placement
  foreach {inst buffer levels} $feeds {
    set miss [expr {abs([get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $target)}]
    if {![dict exists $best $buffer] || $miss < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list [expr {min($level, [llength $levels] - 1)}] $miss]
    }
  }
}
foreach {inst buffer levels} $feeds {
  place_bank_buffer $inst $buffer [lindex $levels [lindex [dict get $best $buffer] 0]]
}
puts [format "clock: bank target latency %.0f ps at SS" $target]
