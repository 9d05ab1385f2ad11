# Clock tree of the trapping engine

set block [ord::get_db_block]

# The tree builder puts the banks on one macro tree with the clock gates, and the registers'
# latencies then spread over 170 ps at SS instead of 80. The banks' clock pins come off the net
# before the tree is built and get buffers of their own after it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} { error "bank [$inst getName] has no clock" }
  $pin disconnect
  lappend banks $inst
}

# The token gate of the decision array clocks 1,060 registers, four tree levels below it, so its
# clock pin sat 190 ps ahead of its registers and its enable path lost that much.
clone_clock_gates $gate_fanout_limit

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets

# Leaves
# Behind a gate the builder sizes leaf clusters by the buffers' load limit alone, and some spread
# over 30 um, which gave 70 ps of clock-pin slew at the typical corner against the 60 ps allowed.
# Leaves over the limit at SS are split in two.
split_slow_leaves $leaf_slew_limit_ps 3

# Branches
# The builder balances the mean of all gated registers against the ungated ones, and leaves single
# branches up to 50 ps apart. Each gate's branch, and the ungated tree, is delayed at its top
# until its registers' mean latency is within the tolerance of a target near the latest branch's.
# The target sits below the very latest, which only a few branches of more levels reach.
set groups {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
  lappend groups [$inst findITerm CLK] $sinks
  foreach sink $sinks { dict set gated $sink 1 }
}
set ungated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  if {![dict exists $gated $pin]} { lappend ungated $pin }
}
dict for {top members} [ungated_branches $ungated] { lappend groups $top $members }
set ::branch_groups $groups
set branch_target {latencies {
  set means {}
  foreach {pin members} $::branch_groups {
    set mean [mean_latency $latencies $members]
    if {$mean ne ""} { lappend means $mean }
  }
  set means [lsort -real $means]
  lindex $means [expr {int([llength $means] * $::branch_percentile / 100.0)}]
}}
trim_latencies clk slow $groups $branch_target $branch_tolerance_ps $clock_delay_buffer \
  $clock_delay_step_ps branch 5

# Banks
# Each bank gets a clock buffer of its own, fed from one of the nets that drive the clock gates.
# Those nets run about 100 ps ahead of the registers, so one buffer brings a bank to its target:
# the registers' mean latency less a lead towards the banks' 50 ps hold. Hung on the register
# tree instead, the banks loaded its upper levels and made every ungated register 50 ps late.
estimate_parasitics -placement
set latencies [sink_latencies clk slow]
set target [expr {[mean_latency $latencies [dict keys $latencies]] - $bank_clock_lead_ps}]

set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_iterm $net]
  if {$driver ne ""} { dict set gate_nets $net [[$driver getInst] getLocation] }
}
if {[dict size $gate_nets] < 4} { error "only [dict size $gate_nets] nets drive the clock gates" }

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

proc bank_latency {bank} {
  set vertex [lindex [[sta::find_pin "[$bank getName]/clk"] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
}

set feeds {}
set index 0
foreach inst $banks {
  set pin [[$inst findITerm clk] getBBox]
  set ranked {}
  dict for {net location} $gate_nets {
    lassign $location x y
    lappend ranked [list [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}] $net]
  }
  set nearest [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 3] { lindex $entry 1 }]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] "clkbuf_bank_$index"]
  set net [odb::dbNet_create $block "clknet_bank_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  lappend feeds $inst $buffer $nearest
  incr index
}

set best {}
for {set choice 0} {$choice < 4} {incr choice} {
  foreach {inst buffer nearest} $feeds {
    place_bank_buffer $inst $buffer [lindex $nearest $choice]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  foreach {inst buffer nearest} $feeds {
    set miss [expr {abs([bank_latency $inst] - $target)}]
    if {![dict exists $best $buffer] || $miss < [lindex [dict get $best $buffer] 1]} {
      dict set best $buffer [list $choice $miss]
    }
  }
}
foreach {inst buffer nearest} $feeds {
  place_bank_buffer $inst $buffer [lindex $nearest [lindex [dict get $best $buffer] 0]]
}
puts [format "clock: bank target latency %.0f ps at SS" $target]

# Port registers
# Their budgets count from the mean latency of all registers, so each is trimmed on its own.
set groups {}
foreach pin [port_register_pins] { lappend groups $pin [list $pin] }
trim_latencies clk slow $groups {latencies { mean_latency $latencies [dict keys $latencies] }} \
  $port_tolerance_ps $clock_delay_buffer $clock_delay_step_ps port 3 1
