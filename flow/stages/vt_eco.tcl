# Threshold-voltage ECO stage: slower Vt twins on the routed release 1.2 layout, no wire changed

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/vt_eco.tcl
set build $::env(BUILD_DIR)
set step $::env(VT_ECO_STEP)
set start $::env(VT_START)
set spef $::env(VT_SPEF)
set mode [file rootname [file tail $::env(SDC_FILE)]]
set input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : $start}]
set output [expr {[info exists ::env(VT_OUTPUT)] ? "$build/$::env(VT_OUTPUT)" : ""}]
set ::clock_tree_built 1

# session
# No swap changes a wire, so the start's parasitics hold for every session. The SDC is read last,
# once any swaps of the session are in, because its port budgets take the register nearest the
# mean clock arrival, which the registers' clock-pin loads move.
read_platform $eco_corners
read_eco_liberty $eco_corners
read_stage $input
set db [ord::get_db]
set block [ord::get_db_block]
foreach corner $eco_corners { read_spef -corner $corner $spef }

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file.tmp w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $file.tmp $file
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# twins
# Size, pins and obstructions on the routing and cut layers, as the timing ECO compares them. Vt
# twins differ only in their implant layers, which are left out.
proc footprint {name} {
  global footprints
  if {[info exists footprints($name)]} { return $footprints($name) }
  set master [[ord::get_db] findMaster $name]
  set terms {}
  set boxes {}
  foreach mterm [$master getMTerms] {
    lappend terms [list [$mterm getName] [$mterm getSigType] [$mterm getIoType]]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend boxes [box_shape [$mterm getName] $box] }
    }
  }
  foreach box [$master getObstructions] { lappend boxes [box_shape OBS $box] }
  set boxes [lsearch -all -inline -not -exact $boxes {}]
  set footprints($name) [list [$master getWidth] [$master getHeight] [lsort $terms] [lsort $boxes]]
}

proc box_shape {owner box} {
  if {[$box isVia]} {
    return [list $owner [[$box getTechVia] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set layer [$box getTechLayer]
  if {[$layer getType] ni {ROUTING CUT}} { return {} }
  return [list $owner [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Slower twins of a master, the slowest first. The barred RVT cells are never taken.
proc slower_twins {name} {
  global eco_flavours eco_barred eco_corners twin_cache
  if {[info exists twin_cache($name)]} { return $twin_cache($name) }
  set twins {}
  if {[regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} $name -> base flavour]} {
    set index [lsearch -exact $eco_flavours $flavour]
    if {$index >= 0} {
      for {set i [expr {[llength $eco_flavours] - 1}]} {$i > $index} {incr i -1} {
        set candidate $base[lindex $eco_flavours $i]
        if {[matches_any $candidate $eco_barred]} continue
        if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
        if {[footprint $candidate] ne [footprint $name]} {
          puts "vt_eco: $candidate differs from $name in its footprint and is never taken"
          continue
        }
        if {[llength [get_lib_cells -quiet */$candidate]] < [llength $eco_corners]} continue
        lappend twins $candidate
      }
    }
  }
  set twin_cache($name) $twins
}

# start masters
if {$step eq "baseline" && $mode eq "func"} {
  set lines {}
  foreach inst [$block getInsts] { lappend lines [list [$inst getName] [[$inst getMaster] getName]] }
  write_lines $build/vt_eco_start.txt $lines
}
foreach line [read_lines $build/vt_eco_start.txt] {
  lassign $line name master
  dict set start_master $name $master
}

proc start_master {inst} {
  return [dict get $::start_master [$inst getName]]
}

proc is_swapped {inst} {
  return [expr {[[$inst getMaster] getName] ne [start_master $inst]}]
}

proc undo {inst} {
  $inst swapMaster [[ord::get_db] findMaster [start_master $inst]]
}

proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [$iterm getNet] ne "NULL" && [sta::is_clock $pin]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Registers sharing a clock net load it together, so a swap on one moves the others' clock.
proc clock_neighbours {inst} {
  set net [clock_net $inst]
  if {$net eq "NULL"} { return {} }
  set found {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$other getMaster] isSequential]} { lappend found $other }
  }
  return $found
}

# guards
proc endpoint_failures {} {
  global mode vt_floors baseline vt_slack_tolerance_ps eco_corners
  set failures {}
  foreach corner $eco_corners {
    foreach side {max min} {
      lassign [dict get $vt_floors $mode $side] floor hard allowance
      foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max $floor \
          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set name [get_full_name [get_property $path endpoint]]
        set key [list $corner $side $name]
        set allowed $floor
        if {[dict exists $baseline $key]} {
          set before [dict get $baseline $key]
          set allowed [expr {max(min($before, $hard), $before - $allowance)}]
        }
        if {$slack >= $allowed - $vt_slack_tolerance_ps} continue
        set culprits {}
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[$pin is_top_level_port]} continue
          set inst [[sta::sta_to_db_pin $pin] getInst]
          lappend culprits $inst
          if {[[$inst getMaster] isSequential]} { lappend culprits {*}[clock_neighbours $inst] }
        }
        lappend failures [list $corner $side $name $slack $allowed [lsort -unique $culprits]]
      }
    }
  }
  return $failures
}

# Pins over their Liberty slew or capacitance limit, the scan enable tree included, since the
# timer gives slews on nets under case analysis too. Culprits are the net's driver and the
# drivers of its inputs. The kit's Liberty sets no fanout limit, and the timer's fanout count
# crashes in this build, so fanout is left to the final timing report.
proc electrical_failures {} {
  global build
  if {![sta::max_slew_violation_count] && ![sta::max_capacitance_violation_count]} { return {} }
  set file $build/vt_eco_electrical.rpt
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set failures {}
  foreach line [read_lines $file] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port]} {
      lappend failures [list electrical $name {}]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set culprits {}
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set driver [driver_iterm $net]
      if {$driver ne ""} {
        set inst [$driver getInst]
        lappend culprits $inst
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          set upstream [driver_iterm [$input getNet]]
          if {$upstream ne ""} { lappend culprits [$upstream getInst] }
        }
      }
    }
    lappend failures [list electrical $name [lsort -unique $culprits]]
  }
  if {![llength $failures]} { error "vt_eco: violations counted but none read from $file" }
  return $failures
}

# Undo the swaps behind each failure, the batch's own first, until every guard holds. A failure
# with no swapped culprit fails the batch, and the whole batch is undone.
proc settle {batch} {
  global vt_undo_rounds
  set undone 0
  set in_batch {}
  foreach inst $batch { dict set in_batch $inst 1 }
  for {set round 1} {$round <= $vt_undo_rounds} {incr round} {
    set failures [concat [endpoint_failures] [electrical_failures]]
    if {![llength $failures]} { return $undone }
    set chosen {}
    set orphans 0
    foreach failure $failures {
      set culprits [lmap inst [lindex $failure end] { if {![is_swapped $inst]} continue; set inst }]
      set own [lmap inst $culprits { if {![dict exists $in_batch $inst]} continue; set inst }]
      if {[llength $own]} { set culprits $own }
      if {![llength $culprits]} {
        incr orphans
        if {$orphans <= 5} { puts "vt_eco:   no swapped cell behind [lrange $failure 0 end-1]" }
        continue
      }
      foreach inst $culprits { dict set chosen $inst 1 }
    }
    if {$round == 1 || $round == $vt_undo_rounds} {
      foreach failure [lrange $failures 0 4] { puts "vt_eco:   [lrange $failure 0 end-1]" }
    }
    puts "vt_eco:   round $round: [llength $failures] failures, undoing [dict size $chosen] swaps"
    if {![dict size $chosen]} break
    foreach inst [dict keys $chosen] { undo $inst }
    incr undone [dict size $chosen]
  }
  set failures [concat [endpoint_failures] [electrical_failures]]
  if {![llength $failures]} { return $undone }
  set back 0
  foreach inst $batch {
    if {[is_swapped $inst]} { undo $inst; incr back }
  }
  puts "vt_eco:   batch fails, $back swaps of the batch undone"
  if {[llength [concat [endpoint_failures] [electrical_failures]]]} { return -1 }
  return [expr {$undone + $back}]
}

proc report_slacks {label} {
  global eco_corners
  set figures {}
  foreach corner $eco_corners {
    set scene [sta::find_scene $corner]
    lappend figures [format "%s %.1f/%.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "vt_eco: $label, setup/hold [join $figures {, }] ps"
}

proc swap_count {} {
  global block
  set count 0
  foreach inst [$block getInsts] {
    if {[is_swapped $inst]} { incr count }
  }
  return $count
}

# Logic cells and registers that may take a slower twin
proc candidate {inst} {
  global vt_kept_names vt_kept_masters
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} { return 0 }
  if {[matches_any [$inst getName] $vt_kept_names] || [matches_any [$master getName] $vt_kept_masters]} { return 0 }
  if {![llength [slower_twins [start_master $inst]]]} { return 0 }
  if {[$master isSequential]} { return 1 }
  return [expr {[clock_net $inst] eq "NULL"}]
}

# worst setup slack of a cell's signal pins, in ps
proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || [sta::is_clock $pin]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Swap a list of cells, each to its slowest twin, or to the next one when asked.
proc swap_batch {insts {choice 0}} {
  set swapped {}
  foreach inst $insts {
    set twin [lindex [slower_twins [start_master $inst]] $choice]
    if {$twin eq "" || [[$inst getMaster] getName] eq $twin} continue
    if {![$inst swapMaster [[ord::get_db] findMaster $twin]]} { error "vt_eco: [$inst getName] refuses $twin" }
    lappend swapped $inst
  }
  return $swapped
}

proc swap_in_batches {label insts size {choice 0}} {
  set kept 0
  for {set first 0} {$first < [llength $insts]} {incr first $size} {
    set batch [swap_batch [lrange $insts $first [expr {$first + $size - 1}]] $choice]
    if {[settle $batch] < 0} { error "vt_eco: guards fail with the $label batch undone" }
    set batch_kept [llength [lmap inst $batch { if {![is_swapped $inst]} continue; set inst }]]
    incr kept $batch_kept
    report_slacks [format "%s %d-%d, %d swapped, %d kept" $label $first [expr {$first + [llength $batch] - 1}] \
      [llength $batch] $batch_kept]
  }
  return $kept
}

proc read_baseline {mode} {
  global build baseline
  set baseline {}
  foreach line [read_lines $build/vt_eco_baseline_$mode.txt] {
    lassign $line corner side name slack
    dict set baseline [list $corner $side $name] $slack
  }
}

switch $step {
  baseline {
    # Endpoints of the start layout below their floors; each must keep its slack.
    read_sdc $::env(SDC_FILE)
    report_slacks "start layout, mode $mode"
    set lines {}
    foreach corner $eco_corners {
      foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max [lindex [dict get $vt_floors $mode $side] 0] \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
          lappend lines [list $corner $side [get_full_name [get_property $path endpoint]] \
            [format %.3f [get_property $path slack]]]
        }
      }
    }
    write_lines $build/vt_eco_baseline_$mode.txt $lines
    puts "vt_eco: mode $mode, [llength $lines] endpoints below their floors at the start"
    read_baseline $mode
    if {[llength [concat [endpoint_failures] [electrical_failures]]]} { error "vt_eco: the start layout fails its own guards" }
    exit
  }
  logic {
    # Logic cells, the most slack first, then SLVT cells that could not go to RVT try LVT.
    read_sdc $::env(SDC_FILE)
    read_baseline $mode
    set logic {}
    set registers {}
    foreach inst [$block getInsts] {
      if {![candidate $inst]} continue
      if {[[$inst getMaster] isSequential]} continue
      lappend logic [list $inst [cell_slack $inst]]
    }
    set logic [lsort -real -decreasing -index 1 $logic]
    puts "vt_eco: [llength $logic] logic cells may take a slower twin"
    set lines [lmap entry $logic { list [[lindex $entry 0] getName] [start_master [lindex $entry 0]] [format %.1f [lindex $entry 1]] }]
    write_lines $build/vt_eco_logic.txt $lines
    set kept [swap_in_batches logic [lmap entry $logic { lindex $entry 0 }] $vt_logic_batch]

    set second {}
    foreach entry $logic {
      set inst [lindex $entry 0]
      if {![is_swapped $inst] && [llength [slower_twins [start_master $inst]]] > 1} { lappend second $inst }
    }
    puts "vt_eco: [llength $second] cells try their middle twin"
    incr kept [swap_in_batches middle $second $vt_logic_batch 1]
    puts "vt_eco: $kept logic cells swapped"

    # registers by slack, for the register batches
    foreach inst [$block getInsts] {
      if {[candidate $inst] && [[$inst getMaster] isSequential]} { lappend registers [list $inst [cell_slack $inst]] }
    }
    set registers [lsort -real -decreasing -index 1 $registers]
    write_lines $build/vt_eco_registers.txt [lmap entry $registers {
      list [[lindex $entry 0] getName] [start_master [lindex $entry 0]] [format %.1f [lindex $entry 1]] }]
    puts "vt_eco: [llength $registers] registers may take a slower twin"
  }
  registers {
    # One batch of registers, swapped before the constraints are read
    set registers [read_lines $build/vt_eco_registers.txt]
    set count [expr {int(ceil(double([llength $registers]) / $::env(VT_BATCH_COUNT)))}]
    set index $::env(VT_BATCH)
    set insts {}
    foreach line [lrange $registers [expr {$index * $count}] [expr {($index + 1) * $count - 1}]] {
      lappend insts [$block findInst [lindex $line 0]]
    }
    set batch [swap_batch $insts]
    read_sdc $::env(SDC_FILE)
    read_baseline $mode
    report_slacks "register batch $index, [llength $batch] swapped, before any undo"
    if {[settle $batch] < 0} {
      # The port budgets were taken with the batch in, so a failure that outlives the batch
      # leaves the start of this session as the result.
      foreach inst $batch {
        if {[is_swapped $inst]} { undo $inst }
      }
      puts "vt_eco: register batch $index rejected, guards fail with it undone"
    }
    set kept [llength [lmap inst $batch { if {![is_swapped $inst]} continue; set inst }]]
    puts "vt_eco: register batch $index, $kept of [llength $batch] kept"
  }
  judge {
    # A fresh session in one mode judges every swap so far and undoes those behind a failure.
    read_sdc $::env(SDC_FILE)
    read_baseline $mode
    set undone [settle {}]
    if {$undone < 0} { error "vt_eco: mode $mode fails its guards with no swapped cell behind the failure" }
    write_lines $build/vt_eco_judge_$mode.txt [list $undone]
    puts "vt_eco: mode $mode judged, $undone swaps undone"
  }
  finish {
    # kept swaps with their reasons
    set slacks {}
    foreach file {vt_eco_logic.txt vt_eco_registers.txt} {
      foreach line [read_lines $build/$file] { dict set slacks [lindex $line 0] [lindex $line 2] }
    }
    set lines [list "instance,from,to,kind,slack_ps,reason"]
    set kinds {}
    foreach inst [$block getInsts] {
      if {![is_swapped $inst]} continue
      set name [$inst getName]
      set from [start_master $inst]
      set to [[$inst getMaster] getName]
      set kind [expr {[[$inst getMaster] isSequential] ? "register" : "logic"}]
      regexp {_ASAP7_75t_([A-Z]+)$} $from -> before
      regexp {_ASAP7_75t_([A-Z]+)$} $to -> after
      dict incr kinds "$kind $before-$after"
      lappend lines [format "%s,%s,%s,%s,%.1f,%s" $name $from $to $kind [dict get $slacks $name] \
        "setup slack at SS before its swap; every guard held in func and shift"]
    }
    write_lines $build/vt_eco_swaps.csv $lines
    dict for {kind count} $kinds { puts "vt_eco: $count swaps $kind" }
    puts "vt_eco: [expr {[llength $lines] - 1}] swaps kept"
  }
  default { error "vt_eco: unknown step $step" }
}

if {$output ne ""} {
  puts "vt_eco: [swap_count] cells hold a slower twin"
  save_stage $output
  report_stage vt_eco_$step $build/reports
  commit_stage $output
}
