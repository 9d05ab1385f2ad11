# Clock latency trims on a built tree

# Register clock pins below a clock net, through the tree's buffers. Dummy loads have no output net.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend sinks {*}[tree_sinks $output] }
    } elseif {[string match SDFH* $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Latency of every register clock pin at one corner in ps, midway between early and late as the
# port budgets count it, keyed by the pin's database object
proc sink_latencies {clock corner} {
  set latencies {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { error "clock $clock reaches no register" }
  dict for {pin corners} [dict get $all $clock] {
    dict set latencies [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $latencies
}

proc mean_latency {latencies pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {![dict exists $latencies $pin]} continue
    set sum [expr {$sum + [dict get $latencies $pin]}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}

# A buffer between a clock pin and its net, at the pin's cell. The new net must not share the
# buffer's name, or SPEF readers take its nodes for pins of the buffer.
proc delay_clock_pin {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkdelay_$name]
  set output [odb::dbNet_create $block clknet_delay_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm Y] connect $output
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Moves a clock pin one level up the tree, onto the net that feeds its buffer. A pin right behind
# a clock gate or the root stays.
proc lift_clock_pin {iterm} {
  set driver [driver_iterm [$iterm getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
  set parent [[[$driver getInst] findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  return 1
}

# Brings groups of clock pins towards a target latency. Each group is the pin to move and the
# register pins whose mean it sets, and the target is a lambda of the latencies before the first
# pass. An early group
# takes a chain of buffers in each pass, about one for each step of delay that it lacks. With
# lift, a late group goes one tree level up in the first pass.
proc trim_latencies {clock corner groups target tolerance buffer step prefix passes {lift 0}} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set latencies [sink_latencies $clock $corner]
    if {$pass == 0} { set goal [apply $target $latencies] }
    set delayed 0
    set inserted 0
    set lifted 0
    set early 0.0
    set late 0.0
    foreach {pin members} $groups {
      set mean [mean_latency $latencies $members]
      if {$mean eq ""} continue
      set offset [expr {$mean - $goal}]
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
      if {$lift && $pass == 0 && $offset > $tolerance} { incr lifted [lift_clock_pin $pin] }
      if {$offset >= -$tolerance} continue
      set count [expr {max(1, int(-$offset / $step))}]
      incr delayed
      for {set i 0} {$i < $count} {incr i} {
        delay_clock_pin $pin $buffer [format "%s_%d_%d_%d" $prefix $pass $delayed $i]
        incr inserted
      }
    }
    puts [format "clock: %s pass %d, target %.1f ps, offsets %.1f to %.1f ps, %d delayed by %d buffers, %d lifted" \
      $prefix $pass $goal $early $late $delayed $inserted $lifted]
    if {!$delayed && !$lifted} break
  }
}

# Register clock pins on port paths: those that capture from an input and those that launch
# to an output
proc port_register_pins {} {
  set pins {}
  set inputs [all_inputs -no_clocks]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set pins [$inst findITerm CLK] 1
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { dict set pins $iterm 1 }
  }
  return [dict keys $pins]
}

proc holds_gate {net} {
  global gate_below
  if {[info exists gate_below($net)]} { return $gate_below($net) }
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set found 1
    } elseif {[string match BUF* $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [holds_gate $output]} { set found 1 }
    }
    if {$found} break
  }
  set gate_below($net) $found
  return $found
}

# Ungated registers by the highest tree buffer above them with no clock gate below it: the input
# pin of that buffer, and its registers. A register that shares its net with a gate is a group
# of its own.
proc ungated_branches {registers} {
  global gate_below
  array unset gate_below
  set branches {}
  foreach pin $registers {
    set net [$pin getNet]
    set top $pin
    if {![holds_gate $net]} {
      while 1 {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set top [[$driver getInst] findITerm A]
        set parent [$top getNet]
        if {[holds_gate $parent]} break
        set net $parent
      }
    }
    dict lappend branches $top $pin
  }
  return $branches
}

# Clock gates with more registers than the limit are cloned, so that no branch needs more levels
# below its gate than the others. The registers are split by halving their spread along its
# longer side, and each part gets its own gate at its centre.
proc split_by_location {pins limit} {
  if {[llength $pins] <= $limit} { return [list $pins] }
  set points {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend points [list $x $y $pin]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]]
}

proc place_at_centre {inst pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

proc clone_clock_gates {limit} {
  set block [ord::get_db_block]
  set clones 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= $limit} continue
    set parts [split_by_location $sinks $limit]
    place_at_centre $gate [lindex $parts 0]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      foreach pin $part {
        $pin disconnect
        $pin connect $net
      }
      place_at_centre $clone $part
      incr clones
    }
  }
  puts "clock: $clones clock gate clones"
}

# Leaf nets of the tree whose register clock pins see more slew than the limit are split in two
# by location, the second half behind a copy of the leaf buffer at its centre.
proc split_slow_leaves {limit passes} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    set nets {}
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {[get_property $pin slew_max] > $limit} { dict set nets [$iterm getNet] 1 }
    }
    set split 0
    foreach net [dict keys $nets] {
      set driver [driver_iterm $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      set leaf [$driver getInst]
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
      }
      if {[llength $sinks] < 2} continue
      lassign [split_by_location $sinks [expr {([llength $sinks] + 1) / 2}]] kept moved
      set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_split$pass"]
      [$copy findITerm A] connect [[$leaf findITerm A] getNet]
      set output [odb::dbNet_create $block "[$net getName]_split$pass"]
      $output setSigType CLOCK
      [$copy findITerm Y] connect $output
      foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
      }
      place_at_centre $copy $moved
      place_at_centre $leaf $kept
      incr split
    }
    puts "clock: pass $pass, $split leaf nets split for clock-pin slew over $limit ps"
    if {!$split} break
  }
}
