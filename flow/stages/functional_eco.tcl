# Functional ECO stage: release 1.0's 7_final.odb to the ECO's 6_route.odb, a step a session
# (FUNCTIONAL_ECO_STEP)

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/functional_eco.tcl
set build $::env(BUILD_DIR)
set step $::env(FUNCTIONAL_ECO_STEP)
set start $::env(ECO_START)
set ::clock_tree_built 1
file mkdir $build/reports
set report_file $build/reports/functional_eco_$step.rpt
set report_lines {}

proc note {line} {
  global report_lines
  puts "functional_eco: $line"
  lappend report_lines $line
}

proc write_report {} {
  global report_file report_lines
  set channel [open $report_file w]
  puts $channel [join $report_lines \n]
  close $channel
}

# Names in the database escape their brackets.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The scan input that follows a net in its chain: an SDFH's SI or the scan output's port buffer,
# reached directly or through the buffers of hold repair.
proc scan_successor {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $iterm
      } elseif {$pin eq "A" && [is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set port_net 0
        foreach bterm [$output getBTerms] {
          if {[string match scan_out* [$bterm getName]]} { set port_net 1 }
        }
        if {$port_net} { lappend found $iterm } else { lappend queue $output }
      }
    }
  }
  return $found
}

# chain lengths, traced from each scan input
proc chain_lengths {} {
  global scan_chains
  set block [ord::get_db_block]
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set next [scan_successor $net]
      if {[llength $next] != 1} { error "scan chain $chain breaks after $length flops" }
      set inst [[lindex $next 0] getInst]
      if {![string match SDFH* [[$inst getMaster] getName]]} break
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
  }
  return $lengths
}

proc is_start_cell {inst} {
  global start_places
  return [dict exists $start_places [$inst getName]]
}

# Every start cell is locked while the legalizer runs, and gets its own status back after it.
proc place_new_cells {} {
  global start_places
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[is_start_cell $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {60 20}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    if {[list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} { error "[llength $moved] start cells moved or changed status, e.g. [lindex $moved 0]" }
}

proc destroy_wire {net} {
  global touched_nets
  if {[$net getSigType] in {POWER GROUND}} { error "supply net [$net getName] touched" }
  dict set touched_nets [$net getName] 1
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# global_connect skips dont_touch cells, so they are freed for it.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
  }
  if {$floating} { error "$floating supply pins unconnected" }
}

proc fill_cells {} {
  global vt_list vt_tag fill_cells
  set fillers {}
  foreach vt [concat $vt_list RVT] {
    foreach cell $fill_cells { lappend fillers ${cell}_ASAP7_75t_[dict get $vt_tag $vt] }
  }
  return $fillers
}

proc write_tcl {file text} {
  set channel [open $file.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $file.tmp $file
}

# A delay cell goes between the endpoint and its net, at the endpoint's place.
proc insert_delay {name master pin location} {
  global delay_cells
  set block [ord::get_db_block]
  set iterm [[find_inst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] end]]
  set net [$iterm getNet]
  destroy_wire $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$buffer eq "NULL"} { error "cannot add $name: the name is taken" }
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  destroy_wire $output
  lassign $location x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  dict set delay_cells $name [list $master $pin]
  return $buffer
}

proc replay_delays {} {
  global delay_cells
  set delay_cells {}
  if {![info exists ::env(FUNCTIONAL_ECO_DELAYS)]} { return {} }
  source $::env(FUNCTIONAL_ECO_DELAYS)
  foreach delay $eco_delays {
    lassign $delay name master pin x y
    insert_delay $name $master $pin [list $x $y]
  }
  return $eco_delays
}

set touched_nets {}

# Patch, spare cells and placement with every start cell locked, then global routes of the
# touched nets (5_eco_place.odb)
if {$step eq "patch"} {
  read_platform
  read_eco_liberty
  read_stage $start
  set db [ord::get_db]
  set block [ord::get_db_block]

  # start cells
  set start_places {}
  set start_fill {}
  foreach inst [$block getInsts] {
    set place [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
    dict set start_places [$inst getName] $place
    if {[[$inst getMaster] isFiller]} { lappend start_fill [list [$inst getName] [[$inst getMaster] getName] {*}$place] }
  }
  set fill [llength $start_fill]
  set chains_before [chain_lengths]
  note "start $start: [dict size $start_places] cells, $fill of them fill"
  note "scan chains before: $chains_before"

  # patch from the two netlists
  set old_netlist [file dirname $start]/1_synth.v
  set patch_file $build/functional_eco_patch.tcl
  exec python3 $::env(FLOW_DIR)/lib/eco_cones.py --old $old_netlist --new $build/1_synth.v \
    --liberty {*}[liberty_files slow LVT] --keep $version_tie_pattern --prefix $eco_prefix \
    --out $patch_file >@ stdout 2>@ stderr
  source $patch_file
  set found [lsort [lmap register $patch_registers { lindex $register 0 }]]
  if {$found ne [lsort [dict keys $eco_registers]]} {
    error "the netlists change registers \{$found\}, the ECO settings list \{[lsort [dict keys $eco_registers]]\}"
  }
  foreach register $patch_registers {
    lassign $register name master state pins
    note "register $name ($state, [join $pins {, }]): [dict get $eco_registers $name]"
  }

  remove_fillers
  global_route -start_incremental

  # nets of the patch by their keys
  set patch_nets {}
  proc patch_net {key} {
    global patch_nets block eco_prefix tie_high tie_low added
    if {[dict exists $patch_nets $key]} { return [dict get $patch_nets $key] }
    lassign $key kind name pin
    switch $kind {
      net {
        set net [odb::dbNet_create $block [db_name $name]]
        if {$net eq "NULL"} { error "net $name exists in the layout" }
      }
      pin {
        set iterm [[find_inst $name] findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [db_name [regsub -all {[^A-Za-z0-9]+} ${name}_$pin _]]]
          $iterm connect $net
        }
      }
      port {
        # An input reaches the logic through its port buffer.
        set net [[$block findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      const {
        lassign [expr {$name ? $tie_high : $tie_low}] master output
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${eco_prefix}_tie_[dict size $patch_nets]]
        set net [odb::dbNet_create $block ${eco_prefix}_tie_[dict size $patch_nets]_net]
        [$tie findITerm $output] connect $net
        dict set added [$tie getName] $master
      }
      default { error "unknown patch net $key" }
    }
    dict set patch_nets $key $net
    return $net
  }

  # new registers, as scan flops
  set added {}
  foreach register $patch_registers {
    lassign $register name master state
    if {$state ne "new"} continue
    if {![dict exists $scan_flop_map $master]} { error "no scan twin for $master of $name" }
    set scan_master [dict get $scan_flop_map $master]
    set inst [odb::dbInst_create $block [$db findMaster $scan_master] [db_name $name]]
    set net [odb::dbNet_create $block [db_name [regsub -all {[^A-Za-z0-9]+} ${name}_qn _]]]
    [$inst findITerm QN] connect $net
    dict set added $name $scan_master
    note "added register $name ($scan_master)"
  }

  # copied cones
  foreach cell $patch_cells {
    lassign $cell name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} { error "cannot add $name: the name is taken" }
    dict for {pin key} $connections { [$inst findITerm $pin] connect [patch_net $key] }
    dict set added $name $master
    if {[string match $version_tie_pattern $name]} { $inst setDoNotTouch 1 }
  }
  dict for {key net} $patch_nets {
    if {[lindex $key 0] eq "net"} { dict set touched_nets [$net getName] 1 }
  }
  note "added [llength $patch_cells] gates of the copied cones, [llength [lsearch -all -glob [dict keys $added] $version_tie_pattern]] of them version ties"

  # changed registers onto the copied cones
  set old_nets {}
  foreach rewire $patch_pins {
    lassign $rewire name pin key
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    set new [patch_net $key]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend old_nets $old
      destroy_wire $old
    }
    $iterm connect $new
    note "rewired $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$new getName]"
  }
  foreach key [dict keys $patch_nets] {
    set net [dict get $patch_nets $key]
    if {[lindex $key 0] ne "net"} { destroy_wire $net }
  }

  # dead gates, swept from the nets that the changed registers left
  set removed {}
  set queue [lmap net $old_nets { $net getName }]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    dict set removed [$inst getName] [$master getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    foreach input $inputs {
      destroy_wire $input
      lappend queue [$input getName]
    }
  }
  dict for {name master} $removed { note "removed $name ($master)" }
  note "removed [dict size $removed] gates that no longer drive anything"

  # a tie of the other value beside each version tie
  set version_ties [lsort [lmap name [dict keys $added] { if {![string match $version_tie_pattern $name]} continue; set name }]]
  set opposite_ties {}
  foreach name $version_ties {
    set tie [find_inst $name]
    regexp {g_version\[([0-9]+)\]} $name -> bit
    set master [dict get $tie_opposite [[$tie getMaster] getName]]
    set kind [string tolower [string range $master 0 4]]
    set other [odb::dbInst_create $block [$db findMaster $master] spare_version_${bit}_$kind]
    $other setDoNotTouch 1
    dict set opposite_ties $name $other
    dict set added [$other getName] $master
  }

  # first places of the new cells, each at the mean of the cells it connects to, which for a
  # register output or a port is only its driver
  set new_insts [lmap name [dict keys $added] { find_inst $name }]
  set positions {}
  foreach inst $new_insts { set neighbours([$inst getName]) {} }
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isOutputSignal]} { lappend neighbours([$inst getName]) [$load getInst] }
        }
      } elseif {[set driver [driver_iterm $net]] ne ""} {
        lappend neighbours([$inst getName]) [$driver getInst]
      }
    }
  }
  dict for {name other} $opposite_ties { set neighbours([$other getName]) [list [find_inst $name]] }
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
      set points {}
      foreach neighbour $neighbours([$inst getName]) {
        if {[dict exists $positions [$neighbour getName]]} {
          lappend points [dict get $positions [$neighbour getName]]
        } elseif {[is_start_cell $neighbour]} {
          lappend points [centre $neighbour]
        }
      }
      if {![llength $points]} continue
      set x [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]
      set y [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]
      dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }

  # spare groups on a grid over the standard-cell area, clear of the banks and their channels
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clearance [expr {round($spare_clearance * $dbu)}]
  set pitch [expr {round($spare_pitch * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend keepouts [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend keepouts [$blockage getBBox] }
  proc clear_of {x y keepouts clearance} {
    foreach box $keepouts {
      if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance &&
          $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} { return 0 }
    }
    return 1
  }
  set group_points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] - $clearance} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - $clearance} {incr x $pitch} {
      if {[clear_of $x $y $keepouts $clearance]} { lappend group_points [list $x $y] }
    }
  }

  # The banks' channels hold their address and data registers and hold buffers, but are too
  # narrow for the grid, so groups also stand along each channel's middle.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set length [expr {max([$box getDX], [$box getDY])}]
    set count [expr {max(1, round(double($length) / $pitch))}]
    for {set i 0} {$i < $count} {incr i} {
      set along [expr {round($length * ($i + 0.5) / $count)}]
      if {[$box getDY] >= [$box getDX]} {
        lappend group_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] + $along}]]
      } else {
        lappend group_points [list [expr {[$box xMin] + $along}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }

  # The version ties get a group of their own when the grid leaves them out of reach.
  set tie_points [lmap name $version_ties { dict get $positions [[find_inst $name] getName] }]
  set tie_centre [list [expr {[tcl::mathop::+ {*}[lmap p $tie_points { lindex $p 0 }]] / [llength $tie_points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $tie_points { lindex $p 1 }]] / [llength $tie_points]}]]
  set nearest [tcl::mathfunc::min {*}[lmap point $group_points { distance $point $tie_centre }]]
  if {$nearest > $spare_reach * $dbu} { lappend group_points $tie_centre }

  set spares {}
  set group 0
  foreach point $group_points {
    set prefix [format spare_%02d $group]
    set low [odb::dbNet_create $block ${prefix}_low]
    lassign $tie_low tie_master tie_pin
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tielo]
    [$tie findITerm $tie_pin] connect $low
    set members [list $tie]
    set count {}
    foreach {kind master} $spare_mix {
      set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
      dict set count $kind [expr {$index + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setDoNotTouch 1
      dict set positions [$inst getName] $point
    }
    $low setDoNotTouch 1
    dict set touched_nets [$low getName] 1
    set spares [concat $spares $members]
    incr group
  }
  note "spare cells: $group groups of [expr {[llength $spare_mix] / 2 + 1}] on a $spare_pitch um grid, [llength $spares] cells"

  # legal places, start cells locked
  foreach inst [concat $new_insts $spares] {
    if {![dict exists $positions [$inst getName]]} { error "no place found for [$inst getName]" }
    lassign [dict get $positions [$inst getName]] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  place_new_cells
  check_placement -verbose

  # Each new register takes the clock leaf and scan enable of the nearest flop of its own clock
  # domain, and follows that flop in its chain.
  set checked_pins {}
  set clock_root [[[$block findBTerm clk] getNet] getName]
  foreach register $patch_new_register_pins {
    lassign $register name pin key
    if {$pin ne "CLK"} continue
    lassign $key kind source source_pin
    set domain [expr {$kind eq "port" ? $clock_root : $source}]
    set inst [find_inst $name]
    set best ""
    foreach flop [$block getInsts] {
      if {![string match SDFH* [[$flop getMaster] getName]] || ![is_start_cell $flop]} continue
      if {[scan_clock_group $flop] ne $domain} continue
      set gap [distance [centre $flop] [centre $inst]]
      if {$best eq "" || $gap < $best_gap} {
        set best $flop
        set best_gap $gap
      }
    }
    if {$best eq ""} { error "no flop of clock domain $domain for $name" }
    set leaf [[$best findITerm CLK] getNet]
    set enable [[$best findITerm SE] getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect $enable
    set successor [scan_successor [[$best findITerm QN] getNet]]
    if {[llength $successor] != 1} { error "[$best getName] has [llength $successor] scan successors" }
    set successor [lindex $successor 0]
    set link [$successor getNet]
    set output [[$inst findITerm QN] getNet]
    $successor disconnect
    [$inst findITerm SI] connect $link
    $successor connect $output
    foreach net [list $leaf $enable $link $output] { destroy_wire $net }
    set next [$successor getInst]
    note [format "new register %s at (%.2f, %.2f) um: clock leaf %s and scan enable %s of %s, %.1f um away, then %s/%s in its chain" \
      $name {*}[lmap value [centre $inst] { microns $value }] [$leaf getName] [$enable getName] [$best getName] \
      [microns $best_gap] [$next getName] [[$successor getMTerm] getName]]
    lappend checked_pins [$inst getName]/SI [$next getName]/[[$successor getMTerm] getName]
    foreach iterm [$leaf getITerms] {
      set flop [$iterm getInst]
      if {[string match SDFH* [[$flop getMaster] getName]]} {
        lappend checked_pins [$flop getName]/D [$flop getName]/SI
      }
    }
  }
  foreach register $patch_registers {
    lappend checked_pins [db_name [lindex $register 0]]/D
  }
  set checked_pins [lsort -unique $checked_pins]

  set chains_after [chain_lengths]
  note "scan chains after: $chains_after"
  if {[tcl::mathfunc::max {*}$chains_after] - [tcl::mathfunc::min {*}$chains_after] > 1} {
    error "scan chains differ by more than one flop"
  }

  # where the version ties and spares sit
  foreach name $version_ties {
    set tie [find_inst $name]
    set other [dict get $opposite_ties $name]
    set spare_gap ""
    foreach spare $spares {
      if {[string match *_tie* [$spare getName]]} continue
      set gap [distance [centre $spare] [centre $tie]]
      if {$spare_gap eq "" || $gap < $spare_gap} {
        set spare_gap $gap
        set spare_name [$spare getName]
      }
    }
    set other_gap [distance [centre $other] [centre $tie]]
    note [format "version tie %s (%s) at (%.2f, %.2f) um, %s %.2f um away, spare %s %.1f um away" $name \
      [[$tie getMaster] getName] {*}[lmap value [centre $tie] { microns $value }] [$other getName] \
      [microns $other_gap] $spare_name [microns $spare_gap]]
    if {[microns $spare_gap] > $spare_reach} { error "no spare gate within $spare_reach um of $name" }
  }
  set group_centres {}
  foreach spare $spares {
    if {[string match *_tielo [$spare getName]]} {
      lappend group_centres [centre $spare]
      note [format "spare group %s at (%.2f, %.2f) um" [string range [$spare getName] 0 end-6] \
        {*}[lmap value [centre $spare] { microns $value }]]
    }
  }
  set gaps {}
  foreach inst [$block getInsts] {
    if {![is_start_cell $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    set point [centre $inst]
    lappend gaps [list [tcl::mathfunc::min {*}[lmap group $group_centres { distance $group $point }]] [$inst getName]]
  }
  set gaps [lsort -real -index 0 $gaps]
  lassign [lindex $gaps end] farthest farthest_name
  note [format "logic cells from the nearest spare group: 99%% within %.1f um, farthest %s at %.1f um" \
    [microns [lindex $gaps [expr {int(0.99 * [llength $gaps])}] 0]] $farthest_name [microns $farthest]]

  # routes of the touched nets
  connect_supplies
  global_route -end_incremental -congestion_report_file $build/reports/functional_eco_congestion.rpt

  write_tcl $build/functional_eco_touched.tcl [join [list \
    "# Generated by flow/stages/functional_eco.tcl (patch step)" \
    "set touched_nets [list $touched_nets]" \
    "set checked_pins [list $checked_pins]" \
    "set added_cells [list $added]" \
    "set removed_cells [list $removed]" \
    "set spare_cells [list [lmap spare $spares { $spare getName }]]" \
    "set chains_before [list $chains_before]" \
    "set chains_after [list $chains_after]" \
    "set start_fill [list $start_fill]"] \n]\n
  note "[dict size $touched_nets] nets touched"

  save_stage $build/5_eco_place.odb
  write_report
  commit_stage $build/5_eco_place.odb
  exit
}

# Every start cell of a later step is a cell of the database that it reads.
proc record_start_places {} {
  global start_places
  set start_places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set start_places [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Delay cells where a new or touched path is short of hold, one mode a session, each after the
# cells of the modes before it (functional_eco_delay_MODE.tcl)
if {$step eq "hold"} {
  set mode [file rootname [file tail $::env(SDC_FILE)]]
  set report_file $build/reports/functional_eco_hold_$mode.rpt
  read_platform
  read_eco_liberty
  read_stage $build/5_eco_place.odb
  source $build/functional_eco_touched.tcl
  set block [ord::get_db_block]
  record_start_places
  global_route -start_incremental
  set replayed [replay_delays]
  if {[llength $replayed]} { place_new_cells }
  global_route -end_incremental
  note "mode $mode, [llength $replayed] delay cells of an earlier mode, [llength $checked_pins] endpoints checked"

  # The untouched nets keep the guides of the release route, which leave some pins without a
  # route, so this session routes every net again for parasitics of one kind. Its routes are not
  # saved.
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
  read_sdc $::env(SDC_FILE)

  # hold slack at the worst corner and setup slack at SS, in ps, or nothing for a pin that no
  # path of this mode reaches
  proc pin_slacks {pin} {
    set hold ""
    foreach corner {slow fast} {
      set paths [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      if {$hold eq "" || $slack < $hold} { set hold $slack }
    }
    set paths [find_timing_paths -to [get_pins $pin] -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
    set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    return [list $hold $setup]
  }

  proc eligible {pin} {
    global touched_nets
    set inst [find_inst [lindex [split $pin /] 0]]
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    return [expr {$net ne "NULL" && ([dict exists $touched_nets [$net getName]] || [string match eco_delay_* [$net getName]])}]
  }

  set first {}
  foreach pin $checked_pins { dict set first $pin [pin_slacks $pin] }
  set skipped {}
  for {set round 1} {$round <= $eco_delay_rounds} {incr round} {
    set short {}
    foreach pin $checked_pins {
      lassign [pin_slacks $pin] hold setup
      if {$hold ne "" && $hold < $eco_hold_margin_ps && ![dict exists $skipped $pin]} { dict set short $pin [list $hold $setup] }
    }
    if {![dict size $short]} break
    global_route -start_incremental
    dict for {pin slacks} $short {
      lassign $slacks hold setup
      set need [expr {$eco_hold_margin_ps - $hold}]
      if {![eligible $pin]} {
        dict set skipped $pin "its net is not new or touched"
        continue
      }
      # A delay cell costs SS about three times what it gives at FF.
      if {$setup ne "" && $setup < 3 * $need} {
        dict set skipped $pin [format "setup slack %.1f ps at SS leaves no room" $setup]
        continue
      }
      set inst [find_inst [lindex [split $pin /] 0]]
      set driver [driver_iterm [[$inst findITerm [lindex [split $pin /] end]] getNet]]
      set delay [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
      set size [expr {[dict exists $delay_cells $delay] ? [lsearch -exact $hold_cells [[[$driver getInst] getMaster] getName]] : -1}]
      if {$size >= 0 && $size < [llength $hold_cells] - 1} {
        set master [lindex $hold_cells [expr {$size + 1}]]
        [$driver getInst] swapMaster [[ord::get_db] findMaster $master]
        dict set delay_cells $delay [list $master $pin]
        destroy_wire [[[$driver getInst] findITerm A] getNet]
        destroy_wire [[[$driver getInst] findITerm Y] getNet]
        note [format "round %d: %s to %s, hold %.1f ps at %s" $round $delay $master $hold $pin]
      } else {
        set name eco_delay_[dict size $delay_cells]
        insert_delay $name [lindex $hold_cells 0] $pin [centre $inst]
        note [format "round %d: %s (%s) on %s, hold %.1f ps" $round $name [lindex $hold_cells 0] $pin $hold]
      }
    }
    place_new_cells
    global_route -end_incremental
    estimate_parasitics -global_routing
  }

  # slack table
  note [format "%-60s %10s %10s %10s %10s" endpoint hold_ps setup_ps hold_now setup_now]
  set short 0
  foreach pin $checked_pins {
    lassign [dict get $first $pin] hold setup
    lassign [pin_slacks $pin] hold_now setup_now
    if {$hold eq "" && $setup eq ""} continue
    note [format "%-60s %10s %10s %10s %10s" $pin {*}[lmap value [list $hold $setup $hold_now $setup_now] {
      expr {$value eq "" ? "-" : [format %.1f $value]} }]]
    if {$hold_now ne "" && $hold_now < 0} { incr short }
  }
  dict for {pin reason} $skipped { note "no delay cell at $pin: $reason" }
  note "$short endpoints still miss hold at global route in mode $mode, [dict size $delay_cells] delay cells in all"

  set lines {}
  dict for {name delay} $delay_cells {
    lassign $delay master pin
    lappend lines "  [list [list $name $master $pin {*}[[find_inst $name] getLocation]]]"
  }
  write_tcl $build/functional_eco_delay_$mode.tcl \
    "# Generated by flow/stages/functional_eco.tcl (hold step, mode $mode)\nset eco_delays \{\n[join $lines \n]\n\}\n"
  write_report
  exit
}

# delay cells, fill and global routes (5_eco_grt.odb)
if {$step eq "grt"} {
  read_platform
  read_eco_liberty
  read_stage $build/5_eco_place.odb
  source $build/functional_eco_touched.tcl
  set db [ord::get_db]
  set block [ord::get_db_block]
  record_start_places
  set patch_nets [dict size $touched_nets]
  global_route -start_incremental
  set delays [replay_delays]
  if {[llength $delays]} { place_new_cells }
  foreach delay $delays { note "delay cell [lindex $delay 0] ([lindex $delay 1]) on [lindex $delay 2]" }

  # Fill again, before the router, as the release route did. The start's fill comes back wherever
  # no new cell stands, so that only the gaps around new cells and removed gates take new fill.
  set occupied {}
  foreach name [concat [dict keys $added_cells] $spare_cells [dict keys $delay_cells]] {
    set box [[find_inst $name] getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach fill $start_fill {
    lassign $fill name master status x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $occupied $y]} {
      foreach span [dict get $occupied $y] {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} { set clear 0 }
      }
    }
    if {!$clear} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
  filler_placement -prefix eco_fill_ [fill_cells]
  connect_supplies
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $build/reports/functional_eco_congestion.rpt

  set added_fill 0
  foreach inst [$block getInsts] {
    if {[string match eco_fill_* [$inst getName]]} { incr added_fill }
  }
  note "fill: [llength $start_fill] cells at the start, $restored of them back in place, $added_fill new in the gaps"
  note "cells added: [dict size $added_cells] of the patch, [llength $spare_cells] spares, [llength $delays] delay cells, $added_fill fill"
  note "cells removed: [dict size $removed_cells] dead gates, [expr {[llength $start_fill] - $restored}] fill"
  note "$patch_nets nets touched by the patch, [expr {[dict size $touched_nets] - $patch_nets}] more by delay cells"

  save_stage $build/5_eco_grt.odb
  write_report
  commit_stage $build/5_eco_grt.odb
  exit
}

# The detailed router, run on the whole routed block, went over every region of it and reached
# 30 GB in its first pass. So it runs in scratch sessions (FUNCTIONAL_ECO_STEP=route_held) from a
# DEF in which every routed net that stays is a special net with fixed wires. A held net that the
# router finds in a violation is released to it for the next round, as a plain detailed route
# would have moved it, and comes back only if the router changed it.
if {$step eq "route_held"} {
  set_thread_count $thread_count
  read_lef $tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  read_def $build/functional_eco_held.def
  read_guides $build/functional_eco_held.guide
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  detailed_route -output_drc $build/reports/functional_eco_drc.rpt -verbose 1 -droute_end_iter $eco_route_iterations
  write_def $build/functional_eco_held_routed.def
  exit
}

# A scratch session of the detailed router on functional_eco_held.def (FUNCTIONAL_ECO_STEP=route_held),
# with its violations in reports/functional_eco_drc.rpt.
proc route_held_session {tag} {
  global build thread_count
  file delete -force $build/reports/functional_eco_drc.rpt $build/functional_eco_held_routed.def
  set ::env(FUNCTIONAL_ECO_STEP) route_held
  exec openroad -no_init -no_splash -threads $thread_count -exit \
    -log $build/logs/functional_eco_route_held_$tag.log $::env(FLOW_DIR)/stages/functional_eco.tcl >@ stdout 2>@ stderr
  set channel [open $build/reports/functional_eco_drc.rpt]
  set text [read $channel]
  close $channel
  return $text
}

# The routers' marker reports: each marker as {type layer {xl yl xh yh} {net ...}}, in DEF units.
proc read_markers {text} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set type ""
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> name]} {
      set type $name
      set nets {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
    } elseif {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)\s*on Layer\s+(\S+)} $line -> xl yl xh yh layer]} {
      if {$type eq ""} { error "marker report: a box without a violation type: $line" }
      set box [lmap value [list $xl $yl $xh $yh] { expr {round($value * $dbu)} }]
      lappend markers [list $type $layer $box $nets]
      set type ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs|aggressors|victims|comment):} $line]} {
      error "marker report: unparsed line: $line"
    }
  }
  return $markers
}

# The wiring that routes wrote into functional_eco_routes.tcl, put into the patched database with
# the wire encoder, as the DEF reader would write it. Nets in $replace may have wiring already.
proc splice_routes {replace {file ""}} {
  global build
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  source [expr {$file eq "" ? "$build/functional_eco_routes.tcl" : $file}]
  set spliced {}
  foreach {name paths} $eco_routes {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net getWire] ne "NULL"} {
      if {$name ni $replace} { error "net $name is routed already" }
      odb::dbWire_destroy [$net getWire]
    }
    lappend spliced $name
    set rule [$net getNonDefaultRule]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      lassign $path layer_name taper elements
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} { error "net $name: no layer $layer_name" }
      if {$rule ne "NULL" && !$taper} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      foreach element $elements {
        switch [lindex $element 0] {
          point { $encoder addPoint {*}[lrange $element 1 end] }
          rect { $encoder addRect {*}[lrange $element 1 end] }
          via {
            set via_name [lindex $element 1]
            if {[set via [$tech findVia $via_name]] ne "NULL"} {
              $encoder addTechVia $via
            } elseif {[set via [$block findVia $via_name]] ne "NULL"} {
              $encoder addVia $via
            } else {
              error "net $name: no via $via_name in the patched database"
            }
          }
        }
      }
    }
    $encoder end
  }
  return $spliced
}

# the touched nets routed against the held wires (6_1_route.odb)
if {$step eq "route"} {
  read_db $build/5_eco_grt.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
  }
  note "[llength $unrouted] nets to route"
  write_tcl $build/functional_eco_route_nets.txt [join $unrouted \n]\n
  write_def $build/functional_eco_route_in.def
  write_guides $build/functional_eco_route_in.guide

  set released {}
  set begin [clock seconds]
  for {set round 1} {$round <= $eco_route_rounds} {incr round} {
    write_tcl $build/functional_eco_released_nets.txt [join $released \n]\n
    exec python3 $::env(FLOW_DIR)/lib/eco_held_nets.py hold --def $build/functional_eco_route_in.def \
      --lef $tech_lef --nets $build/functional_eco_route_nets.txt --release $build/functional_eco_released_nets.txt \
      --near [expr {round($eco_route_near * [$block getDbUnitsPerMicron])}] \
      --guides $build/functional_eco_route_in.guide --out $build/functional_eco_held.def \
      --guides-out $build/functional_eco_held.guide >@ stdout 2>@ stderr
    set markers [read_markers [route_held_session $round]]

    # violations, and the held nets in them
    set violations [llength $markers]
    set more {}
    foreach marker $markers {
      foreach name [lindex $marker 3] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$name in $unrouted || $name in $released || $name in $more} continue
        lappend more $name
      }
    }
    note "routing round $round: [expr {[clock seconds] - $begin}] s, $violations violations, [llength $more] held nets in them"
    if {!$violations || ![llength $more]} break
    set released [concat $released $more]
  }
  file copy -force $build/reports/functional_eco_drc.rpt $build/reports/functional_eco_route_drc.rpt
  note "[llength $released] held nets released: [lsort $released]"
  exec python3 $::env(FLOW_DIR)/lib/eco_held_nets.py routes --def $build/functional_eco_held_routed.def \
    --nets $build/functional_eco_route_nets.txt --release $build/functional_eco_released_nets.txt \
    --original $build/functional_eco_route_in.def --out $build/functional_eco_routes.tcl >@ stdout 2>@ stderr

  set rerouted [splice_routes $released]
  set changed [lmap name $rerouted { if {$name ni $released} continue; set name }]
  note "[llength $rerouted] nets rerouted: [llength $unrouted] touched by the patch, [llength $changed] held nets that the router changed"
  if {[llength $changed]} { note "held nets changed: [lsort $changed]" }
  note "detailed route: [expr {[clock seconds] - $begin}] s, $violations violations left"
  write_tcl $build/functional_eco_rerouted.txt [join $rerouted \n]\n

  save_stage $build/6_1_route.odb
  write_report
  commit_stage $build/6_1_route.odb
  exit
}

# Corner-to-corner spacing (6_route.odb). The detailed router checks the corner rule only between
# its own nets, never against a special wire, so the route step leaves corner markers between a
# rerouted wire and a held one: sign-off's routing check found 27 on the first 1.1 layout, and the
# router's own checker finds them too once every net is a plain net again, as here. Routing the
# nets of a marker again, with the held nets released, only rolls the router's dice again (24,
# 5, 3 and 3 markers in four rounds on a scratch copy), since it does not see the rule in routing
# either. So each marker is patched instead (below), and the patches are checked.
proc guide_boxes {names} {
  global eco_corner_margin
  set block [ord::get_db_block]
  set margin [expr {round($eco_corner_margin * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    set guides [$net getGuides]
    if {![llength $guides]} { error "net $name has no guides" }
    foreach guide $guides {
      set box [$guide getBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  return $boxes
}

# markers of the router's checker in the boxes, merged first so that none overlap
proc corner_markers {boxes tag} {
  global build thread_count
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      set placed 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] xl yl xh yh
        if {[lindex $box 0] <= $xh && [lindex $box 2] >= $xl && [lindex $box 1] <= $yh && [lindex $box 3] >= $yl} {
          lset out $i [list [expr {min($xl, [lindex $box 0])}] [expr {min($yl, [lindex $box 1])}] \
            [expr {max($xh, [lindex $box 2])}] [expr {max($yh, [lindex $box 3])}]]
          set placed 1
          set merged 1
          break
        }
      }
      if {!$placed} { lappend out $box }
    }
    set boxes $out
  }
  # The router's checker keeps the design that it first read, so each check is a session of its own
  # on the database as it stands (FUNCTIONAL_ECO_STEP=corner_check).
  write_tcl $build/functional_eco_corner_boxes.txt [join $boxes \n]\n
  file delete -force $build/functional_eco_corner_check.odb $build/reports/functional_eco_corner_check.rpt
  write_db $build/functional_eco_corner_check.odb
  set ::env(FUNCTIONAL_ECO_STEP) corner_check
  exec openroad -no_init -no_splash -threads $thread_count -exit \
    -log $build/logs/functional_eco_corner_check_$tag.log $::env(FLOW_DIR)/stages/functional_eco.tcl >@ stdout 2>@ stderr
  set channel [open $build/reports/functional_eco_corner_check.rpt]
  set markers [read_markers [read $channel]]
  close $channel
  file delete $build/functional_eco_corner_check.odb
  # a marker on the edge of two boxes comes twice
  set unique {}
  foreach marker $markers { dict set unique [lrange $marker 0 2] $marker }
  note "corner check $tag: [llength $boxes] boxes, [dict size $unique] markers"
  return [dict values $unique]
}

if {$step eq "corner_check"} {
  read_db $build/functional_eco_corner_check.odb
  set channel [open $build/functional_eco_corner_boxes.txt]
  set boxes [split [string trim [read $channel]] \n]
  close $channel
  set text ""
  set index 0
  foreach box $boxes {
    set file $build/reports/functional_eco_corner_box.rpt
    file delete -force $file
    drt::check_drc -box $box -output_file $file
    if {![file exists $file]} { error "the router's checker wrote no report for box $box" }
    set channel [open $file]
    append text [read $channel]
    close $channel
    file delete $file
    incr index
  }
  write_tcl $build/reports/functional_eco_corner_check.rpt $text
  puts "functional_eco: $index boxes checked"
  exit
}

# The patch across a corner marker's gap on one side (0 below or left, 1 above or right): the
# wire's end on that side is drawn on until it runs the overlap alongside the other wire's end.
proc corner_patch {marker side overlap} {
  lassign $marker type layer box nets
  lassign $box x0 y0 x1 y1
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  if {$x1 - $x0 > $y1 - $y0} {
    # the gap runs across x, between two upright wires
    if {$side == 0} { return [list $layer [expr {$x0 - $width}] [expr {$y0 - $overlap}] $x0 [expr {$y1 + $overlap}]] }
    return [list $layer $x1 [expr {$y0 - $overlap}] [expr {$x1 + $width}] [expr {$y1 + $overlap}]]
  }
  if {$side == 0} { return [list $layer [expr {$x0 - $overlap}] [expr {$y0 - $width}] [expr {$x1 + $overlap}] $y0] }
  return [list $layer [expr {$x0 - $overlap}] $y1 [expr {$x1 + $overlap}] [expr {$y1 + $width}]]
}

proc add_patch {name rect} {
  lassign $rect layer xl yl xh yh
  set net [[ord::get_db_block] findNet $name]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer] ROUTED
  set x [expr {($xl + $xh) / 2}]
  set y [expr {($yl + $yh) / 2}]
  $encoder addPoint $x $y
  $encoder addRect [expr {$xl - $x}] [expr {$yl - $y}] [expr {$xh - $x}] [expr {$yh - $y}]
  $encoder end
}

if {$step eq "corners"} {
  read_db $build/6_1_route.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $build/functional_eco_rerouted.txt]
  set rerouted [split [string trim [read $channel]]]
  close $channel
  set begin [clock seconds]
  set left {}
  set other {}
  foreach marker [corner_markers [guide_boxes $rerouted] rerouted] {
    lassign $marker type layer box nets
    set mine [lmap name $nets { if {$name ni $rerouted} continue; set name }]
    if {![llength $mine]} continue
    if {$type eq "Corner Spacing"} {
      lappend left $marker
      note "corner marker: $layer [lmap value $box { format %.3f [microns $value] }] [join $nets { and }]"
    } else {
      dict incr other $type
    }
  }
  foreach {type count} $other { note "$count markers of $type on rerouted nets, left to sign-off's rules" }
  note "[llength $left] corner markers on rerouted nets"

  # Corner patches. For each marker, the rerouted net's wire end gets a rectangle across the
  # marker's gap until it runs alongside the other wire's end, as the router draws such an end
  # where it sees the other net. Drawn on the side of the gap that holds the other wire, the patch
  # shorts to it, and the next try takes the other side. A patch that leaves any marker on its net
  # near it is taken out, and its corner marker stays.
  set patched 0
  if {[llength $left]} {
    set overlap [expr {round($eco_corner_overlap * $dbu)}]
    set patch_nets {}
    set state {}
    set index 0
    foreach marker $left {
      lassign $marker type layer box nets
      set net [lindex [lmap name $nets { if {$name ni $rerouted} continue; set name }] 0]
      set other [lindex [lmap name $nets { if {$name eq $net} continue; set name }] 0]
      dict set state $index [list $net $other 0 trying]
      if {$net ni $patch_nets} { lappend patch_nets $net }
      incr index
    }
    write_def $build/functional_eco_patch_in.def
    write_tcl $build/functional_eco_patch_nets.txt [join $patch_nets \n]\n
    exec python3 $::env(FLOW_DIR)/lib/eco_held_nets.py routes --def $build/functional_eco_patch_in.def \
      --nets $build/functional_eco_patch_nets.txt --out $build/functional_eco_patch_routes.tcl >@ stdout 2>@ stderr
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
      splice_routes $patch_nets $build/functional_eco_patch_routes.tcl
      set applied {}
      set boxes {}
      dict for {index item} $state {
        lassign $item net other side status
        if {$status eq "failed"} continue
        set rect [corner_patch [lindex $left $index] $side $overlap]
        add_patch $net $rect
        lappend applied $index
        lassign $rect layer xl yl xh yh
        lappend boxes [list [expr {$xl - $dbu}] [expr {$yl - $dbu}] [expr {$xh + $dbu}] [expr {$yh + $dbu}]]
      }
      if {![llength $applied]} break
      set found [corner_markers $boxes patch_$attempt]
      set changed 0
      foreach index $applied {
        lassign [dict get $state $index] net other side status
        lassign [corner_patch [lindex $left $index] $side $overlap] layer xl yl xh yh
        set near {}
        foreach marker $found {
          lassign $marker type marker_layer marker_box marker_nets
          if {$net ni $marker_nets} continue
          lassign $marker_box mxl myl mxh myh
          if {$mxl > $xh + 100 || $mxh < $xl - 100 || $myl > $yh + 100 || $myh < $yl - 100} continue
          lappend near $marker
        }
        set shorted [llength [lmap marker $near { if {[lindex $marker 0] ne "Short" || $other ni [lindex $marker 3]} continue; set marker }]]
        if {![llength $near]} {
          set new [list $net $other $side ok]
        } elseif {$side == 0 && $shorted} {
          set new [list $net $other 1 trying]
        } else {
          set new [list $net $other $side failed]
          note "patch on $net: [lmap marker $near { lrange $marker 0 1 }] near it, taken out"
        }
        if {$new ne [dict get $state $index]} { set changed 1 }
        dict set state $index $new
      }
      if {!$changed} break
    }
    # the patches that passed, on the rerouted wiring as it was
    splice_routes $patch_nets $build/functional_eco_patch_routes.tcl
    set still {}
    dict for {index item} $state {
      lassign $item net other side status
      set marker [lindex $left $index]
      if {$status eq "ok"} {
        set rect [corner_patch $marker $side $overlap]
        add_patch $net $rect
        incr patched
        note "corner patch on $net against $other: [lindex $rect 0] [lmap value [lrange $rect 1 end] { format %.3f [microns $value] }]"
      } else {
        lappend still $marker
      }
    }
    set left $still
  }
  foreach marker $left {
    lassign $marker type layer box nets
    note "corner marker left: $layer [lmap value $box { format %.3f [microns $value] }] [join $nets { and }]"
  }
  note "corner patches: $patched, [llength $left] corner markers left, [expr {[clock seconds] - $begin}] s"

  # the whole rerouted metal checked again
  set after {}
  foreach marker [corner_markers [guide_boxes $rerouted] final] {
    lassign $marker type layer box nets
    if {$type ne "Corner Spacing"} continue
    if {![llength [lmap name $nets { if {$name ni $rerouted} continue; set name }]]} continue
    lappend after $marker
  }
  note "final check: [llength $after] corner markers on rerouted nets"

  save_stage $build/6_route.odb
  report_stage functional_eco $build/reports
  write_report
  commit_stage $build/6_route.odb
  exit
}

error "unknown FUNCTIONAL_ECO_STEP $step"
