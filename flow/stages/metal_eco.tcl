# Metal-only ECO stage: release 1.1's 7_final.odb to 1.2's 6_route.odb, a step a session
# (METAL_ECO_STEP)

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/functional_eco.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/metal_eco.tcl
set build $::env(BUILD_DIR)
set step $::env(METAL_ECO_STEP)
set start $::env(METAL_START)
set ::clock_tree_built 1
file mkdir $build/reports
set report_file $build/reports/metal_eco_$step.rpt
set report_lines {}

proc note {line} {
  global report_lines
  puts "metal_eco: $line"
  lappend report_lines $line
}

proc write_report {} {
  global report_file report_lines
  set channel [open $report_file w]
  puts $channel [join $report_lines \n]
  close $channel
}

proc write_tcl {file text} {
  set channel [open $file.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $file.tmp $file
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

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
  return $iterm
}

# Every cell with its master, place, orientation and status: a metal-only change keeps them all.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# routing and cut layers that a net's wire uses
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach box [$via getBoxes] { lappend layers [[$box getTechLayer] getName] }
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_RECT $odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc outside_range {net} {
  global metal_layers
  return [lmap layer [wire_layers $net] { if {$layer in $metal_layers} continue; set layer }]
}

# A net's wire, written anew from paths of layer, taper flag and elements (point, via, rect) as
# the DEF gives them
proc write_wire {net paths} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {![llength $paths]} return
  set rule [$net getNonDefaultRule]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path layer_name taper elements
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "net [$net getName]: no layer $layer_name" }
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
            error "net [$net getName]: no via $via_name"
          }
        }
      }
    }
  }
  $encoder end
}

# the hand edit (5_metal_patch.odb)
if {$step eq "patch"} {
  read_db $start
  set block [ord::get_db_block]
  set before [cell_places]
  note "start $start: [dict size $before] cells"

  # The two netlists of one synthesis script must differ in exactly the listed registers.
  exec python3 $::env(FLOW_DIR)/lib/eco_cones.py --old [file dirname $start]/1_synth.v --new $build/1_synth.v \
    --liberty {*}[liberty_files slow LVT] --keep $version_tie_pattern --prefix metal \
    --out $build/metal_eco_compare.tcl >@ stdout 2>@ stderr
  source $build/metal_eco_compare.tcl
  set found [lsort [lmap register $patch_registers { lindex $register 0 }]]
  if {$found ne [lsort [dict keys $metal_registers]]} {
    error "the netlists change registers \{$found\}, the ECO settings list \{[lsort [dict keys $metal_registers]]\}"
  }
  foreach register $patch_registers {
    lassign $register name master state pins
    note "register $name ($state, [join $pins {, }]): [dict get $metal_registers $name]"
  }

  # edits
  set new_nets {}
  set tapped {}
  set lost {}
  foreach {cell pin net_name value} $metal_edits {
    set iterm [find_iterm $cell $pin]
    if {[string first / $net_name] >= 0} {
      set driver [find_iterm {*}[split $net_name /]]
      set net [$driver getNet]
      if {$net eq "NULL"} { error "$net_name drives no net" }
      dict lappend tapped [$net getName] "$cell/$pin"
    } else {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend new_nets $net_name
      } elseif {$net_name ni $new_nets} {
        error "net $net_name exists in the start"
      }
    }
    # spares are dont_touch, and stay so once wired
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      if {$old eq $net} { error "$cell/$pin is on [$net getName] already" }
      set old_held [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_held
      dict lappend lost [$old getName] "$cell/$pin"
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    note "$cell/$pin: [expr {$old eq "NULL" ? "unconnected" : [$old getName]}] -> [$net getName] ($value)"
  }

  # A net that loses a pin keeps its wire up to the branches that served that pin only.
  set pin_lines {}
  dict for {name pins} $lost {
    set net [$block findNet $name]
    if {$name in [dict keys $tapped]} { error "net $name both loses and gains a pin" }
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        lappend pin_lines "$name keep [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
    foreach pin $pins {
      foreach shape [[find_iterm {*}[split $pin /]] getGeometries] {
        lassign $shape layer rect
        lappend pin_lines "$name cut [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  }
  write_tcl $build/metal_eco_cut_pins.txt [join $pin_lines \n]\n
  write_def $build/metal_eco_patch_in.def
  exec python3 $::env(FLOW_DIR)/lib/metal_wires.py prune --def $build/metal_eco_patch_in.def --lef $tech_lef \
    --pins $build/metal_eco_cut_pins.txt --out $build/metal_eco_pruned.tcl >@ stdout 2>@ stderr
  source $build/metal_eco_pruned.tcl
  foreach {name paths} $metal_pruned {
    set net [$block findNet $name]
    set outside [outside_range $net]
    write_wire $net $paths
    set removed_outside [lmap layer $outside { if {$layer in [outside_range $net]} continue; set layer }]
    if {[llength $removed_outside]} { error "net $name: the cut removes wire on $removed_outside" }
    note "net $name loses [join [dict get $lost $name] {, }]: [expr {[llength $paths] ? "branches cut" : "wire removed"}]"
  }
  set route_nets $new_nets
  dict for {name pins} $tapped {
    note "net $name keeps its wire and gains [join $pins {, }]"
  }

  # nothing placed, moved, resized or removed
  set after [cell_places]
  if {$after ne $before} {
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
      if {![dict exists $before $name] || ![dict exists $after $name] || [dict get $before $name] ne [dict get $after $name]} {
        note "cell $name changed"
      }
    }
    error "the edit changed cells"
  }

  # spares used and left
  set used {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *tielo $name]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    if {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      if {![regexp {^spare_([^_]+)_} $name -> group]} { error "spare $name has no group" }
      dict lappend used $group $name
    }
  }
  set left {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([0-9]+|version)_(.*)$} $name -> group kind] || $kind eq "tielo"} continue
    if {[dict exists $used $group] && $name in [dict get $used $group]} continue
    dict incr left $group
  }
  dict for {group names} $used {
    foreach name $names { note "spare used: $name ([[[find_inst $name] getMaster] getName])" }
  }
  note "spares left per group: [lsort -stride 2 -index 0 $left]"
  set pinless_connected {}
  foreach name [concat {*}[dict values $used]] {
    if {[string match *tiehi* $name] || [string match spare_version_* $name]} { lappend pinless_connected $name }
  }
  note "cells added 0, removed 0, moved 0; [llength $pinless_connected] spare cells with no connected pin at the start now connected: $pinless_connected"
  note "[llength $route_nets] nets to route, [dict size $tapped] tapped nets to extend"

  write_tcl $build/metal_eco_nets.tcl [subst {set metal_route_nets {$route_nets}
set metal_tapped [list $tapped]
}]
  save_stage $build/5_metal_patch.odb
  write_report
  commit_stage $build/5_metal_patch.odb
  exit
}

# The router runs in scratch sessions (METAL_ECO_STEP=route_held) from a DEF in which every routed
# net that stays is a special net with fixed wires, as in the 1.1 ECO, and only on the ECO's layers.
# Its global route gives the guides of the nets that it routes, which the held nets leave alone.
if {$step eq "route_held"} {
  set_thread_count $thread_count
  read_lef $tech_lef
  foreach lef [cell_lefs] { read_lef $lef }
  read_def $build/metal_eco_held.def
  set_routing_layers -signal [join $metal_signal_layers -]
  global_route
  write_guides $build/metal_eco_held.guide
  detailed_route -output_drc $build/reports/metal_eco_drc.rpt -verbose 1 -droute_end_iter $metal_route_iterations
  write_def $build/metal_eco_held_routed.def
  exit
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

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The router's checker in the boxes of metal_eco_check_boxes.txt, on METAL_CHECK_DB, in a session of
# its own since the checker keeps the design that it first read (METAL_ECO_STEP=drc_check).
if {$step eq "drc_check"} {
  set_thread_count $thread_count
  read_db $::env(METAL_CHECK_DB)
  set channel [open $build/metal_eco_check_boxes.txt]
  set boxes [split [string trim [read $channel]] \n]
  close $channel
  set text ""
  foreach box $boxes {
    set file $build/reports/metal_eco_check_box.rpt
    file delete -force $file
    drt::check_drc -box $box -output_file $file
    if {![file exists $file]} { error "the router's checker wrote no report for box $box" }
    set channel [open $file]
    append text [read $channel]
    close $channel
    file delete $file
  }
  write_tcl $::env(METAL_CHECK_REPORT) $text
  puts "metal_eco: [llength $boxes] boxes checked on $::env(METAL_CHECK_DB)"
  exit
}

proc write_names {file names} {
  write_tcl $file [join $names \n]\n
  return $file
}

proc checker_markers {database report tag} {
  global build thread_count
  file delete -force $report
  set ::env(METAL_ECO_STEP) drc_check
  set ::env(METAL_CHECK_DB) $database
  set ::env(METAL_CHECK_REPORT) $report
  exec openroad -no_init -no_splash -threads $thread_count -exit \
    -log $build/logs/metal_eco_check_$tag.log $::env(FLOW_DIR)/stages/metal_eco.tcl >@ stdout 2>@ stderr
  set channel [open $report]
  set markers [read_markers [read $channel]]
  close $channel
  set unique {}
  foreach marker $markers { dict set unique [lrange $marker 0 2] [lsort [lindex $marker 3]] }
  return $unique
}

# the new nets routed, and each tapped net's stub spliced onto its wire (6_1_route.odb)
if {$step eq "route"} {
  read_db $build/5_metal_patch.odb
  source $build/metal_eco_nets.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  write_def $build/metal_eco_route_in.def

  # A stub is routed as a net of its own, from the tapped net's new pins to an old pin (the
  # anchor), the nearest first. The held net keeps its via on the anchor, so the router reaches the
  # pin elsewhere and reports the two as a short, which the splice makes one net.
  set anchors {}
  dict for {name pins} $metal_tapped {
    set net [$block findNet $name]
    set new_iterms [lmap pin $pins { find_iterm {*}[split $pin /] }]
    set ranked {}
    foreach iterm [$net getITerms] {
      if {$iterm in $new_iterms} continue
      lassign [centre [$iterm getBBox]] x y
      set length 0
      foreach new $new_iterms {
        lassign [centre [$new getBBox]] nx ny
        set length [expr {$length + abs($x - $nx) + abs($y - $ny)}]
      }
      lappend ranked [list $length $iterm]
    }
    if {![llength $ranked]} { error "tapped net $name has no old pin" }
    dict set anchors $name [list 0 $new_iterms [lsort -integer -index 0 $ranked]]
  }
  set stub_nets [lmap name [dict keys $metal_tapped] { string cat $name _stub }]
  set scratch_nets [concat $metal_route_nets $stub_nets]
  write_tcl $build/metal_eco_scratch_nets.txt [join $scratch_nets \n]\n
  write_tcl $build/metal_eco_tapped_nets.txt [join [dict keys $metal_tapped] \n]\n

  # the scratch DEF with each stub on its current anchor; the database is left as it was
  proc write_scratch {} {
    global anchors build block dbu metal_route_near scratch_nets near_boxes
    set moved {}
    dict for {name item} $anchors {
      lassign $item index new_iterms ranked
      lassign [lindex $ranked $index] length anchor
      set net [$block findNet $name]
      set stub [odb::dbNet_create $block ${name}_stub]
      foreach iterm [concat $new_iterms [list $anchor]] {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $stub
        $inst setDoNotTouch $held
        lappend moved $iterm $net
      }
      note "stub of $name: to [[$anchor getInst] getName]/[[$anchor getMTerm] getName], [format %.1f [expr {double($length) / $dbu}]] um"
    }
    set guide_lines {}
    set reach [expr {round($metal_route_near * $dbu)}]
    set near_boxes {}
    foreach name $scratch_nets {
      set boxes [lmap iterm [[$block findNet $name] getITerms] { $iterm getBBox }]
      set xl [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
      set yl [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
      set xh [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
      set yh [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
      lappend guide_lines $name ( "$xl $yl $xh $yh M2" )
      lappend near_boxes [list [expr {$xl - $reach}] [expr {$yl - $reach}] [expr {$xh + $reach}] [expr {$yh + $reach}]]
    }
    write_tcl $build/metal_eco_near.guide [join $guide_lines \n]\n
    write_def $build/metal_eco_scratch_in.def
    foreach {iterm net} $moved {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    dict for {name item} $anchors { odb::dbNet_destroy [$block findNet ${name}_stub] }
  }
  set reach [expr {round($metal_route_near * $dbu)}]

  # Each round releases the held nets that the router found in violations with the nets that it
  # routes, if all of their wire lies on the ECO's layers: they are routed again, whole.
  set released {}
  set begin [clock seconds]
  for {set round 1} {$round <= $metal_route_rounds} {incr round} {
    write_scratch
    write_tcl $build/metal_eco_route_nets.txt [join [concat $scratch_nets $released] \n]\n
    exec python3 $::env(FLOW_DIR)/lib/eco_held_nets.py hold --def $build/metal_eco_scratch_in.def \
      --lef $tech_lef --nets $build/metal_eco_route_nets.txt --strip --near $reach \
      --guides $build/metal_eco_near.guide --out $build/metal_eco_held.def \
      --guides-out $build/metal_eco_near_held.guide >@ stdout 2>@ stderr
    file delete -force $build/reports/metal_eco_drc.rpt $build/metal_eco_held_routed.def
    set ::env(METAL_ECO_STEP) route_held
    exec openroad -no_init -no_splash -threads $thread_count -exit \
      -log $build/logs/metal_eco_route_held_$round.log $::env(FLOW_DIR)/stages/metal_eco.tcl >@ stdout 2>@ stderr
    set channel [open $build/reports/metal_eco_drc.rpt]
    set markers [read_markers [read $channel]]
    close $channel

    # A short between a tapped net and its stub is one net once spliced. A marker away from every
    # net routed here lies on a net that the scratch DEF left out, such as a port pin's own shape.
    set found {}
    set more {}
    set moved_anchor {}
    set spliced 0
    set far 0
    foreach marker $markers {
      lassign $marker type layer box nets
      if {[llength $nets] == 2 && ([lindex $nets 1] eq "[lindex $nets 0]_stub" || [lindex $nets 0] eq "[lindex $nets 1]_stub")} {
        incr spliced
        continue
      }
      set near 0
      foreach near_box $near_boxes {
        if {[lindex $box 0] <= [lindex $near_box 2] && [lindex $box 2] >= [lindex $near_box 0] &&
            [lindex $box 1] <= [lindex $near_box 3] && [lindex $box 3] >= [lindex $near_box 1]} { set near 1 }
      }
      if {!$near && ![llength [lmap name $nets { if {$name ni $scratch_nets} continue; set name }]]} {
        incr far
        continue
      }
      lappend found $marker
      foreach name $nets {
        if {$name in $scratch_nets || $name in $released || $name in $more} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { error "violation with $name, which the ECO can't release: $marker" }
        set outside [outside_range $net]
        if {[llength $outside]} {
          # the stub can't be moved past this held net: it takes the next anchor
          set stub [lindex [lmap other $nets { if {![string match *_stub $other]} continue; set other }] 0]
          set tapped [string range $stub 0 end-5]
          if {$stub eq "" || $tapped in $moved_anchor} { error "violation with held net $name, which has wire on $outside: $marker" }
          lassign [dict get $anchors $tapped] index new_iterms ranked
          if {$index + 1 >= [llength $ranked]} { error "stub of $tapped: no anchor left ($marker)" }
          dict set anchors $tapped [list [expr {$index + 1}] $new_iterms $ranked]
          lappend moved_anchor $tapped
          continue
        }
        lappend more $name
      }
    }
    note "routing round $round: [expr {[clock seconds] - $begin}] s, [llength $found] violations, $spliced between a tapped net and its stub, $far away from the ECO's nets"
    foreach marker $found { note "violation: $marker" }
    if {![llength $found]} break
    if {![llength $more] && ![llength $moved_anchor]} { error "the router left [llength $found] violations" }
    if {[llength $more]} { note "released: $more" }
    if {[llength $moved_anchor]} { note "stubs moved to their next anchor: $moved_anchor" }
    set released [concat $released $more]
  }
  if {[llength $found]} { error "the router left [llength $found] violations after $metal_route_rounds rounds" }

  # splice: new and released nets whole, stubs onto their nets' wires
  write_tcl $build/metal_eco_released_nets.txt [join $released \n]\n
  exec python3 $::env(FLOW_DIR)/lib/eco_held_nets.py routes --def $build/metal_eco_held_routed.def \
    --nets $build/metal_eco_scratch_nets.txt --release $build/metal_eco_released_nets.txt \
    --original $build/metal_eco_scratch_in.def --out $build/metal_eco_routes.tcl >@ stdout 2>@ stderr
  exec python3 $::env(FLOW_DIR)/lib/eco_held_nets.py routes --def $build/metal_eco_route_in.def \
    --nets $build/metal_eco_tapped_nets.txt --out $build/metal_eco_tapped_before.tcl >@ stdout 2>@ stderr
  source $build/metal_eco_tapped_before.tcl
  set before $eco_routes
  source $build/metal_eco_routes.tcl
  set rerouted {}
  foreach {name paths} $eco_routes {
    if {[string match *_stub $name]} {
      set tapped [string range $name 0 end-5]
      write_wire [$block findNet $tapped] [concat [dict get $before $tapped] $paths]
      note "net $tapped: [llength $paths] stub paths spliced on"
      lappend rerouted $tapped
    } else {
      write_wire [$block findNet $name] $paths
      note "net $name: [llength $paths] paths[expr {$name in $released ? ", released and routed again" : ""}]"
      lappend rerouted $name
    }
  }
  write_tcl $build/metal_eco_rerouted.txt [join $rerouted \n]\n
  write_def $build/metal_eco_routed.def
  exec python3 $::env(FLOW_DIR)/lib/metal_wires.py kept --before $build/metal_eco_route_in.def \
    --after $build/metal_eco_routed.def --nets $build/metal_eco_tapped_nets.txt --lef $tech_lef \
    --layers [join [lmap layer $metal_layers { if {![string match M* $layer]} continue; set layer }] ,] >@ stdout 2>@ stderr

  # boxes around the ECO's nets, merged so that none overlap, for the corner step's checks
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $near_boxes {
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
    set near_boxes $out
  }
  write_tcl $build/metal_eco_check_boxes.txt [join $near_boxes \n]\n
  note "metal ECO route: [llength $rerouted] nets rerouted, [expr {[clock seconds] - $begin}] s"
  save_stage $build/6_1_route.odb
  write_report
  commit_stage $build/6_1_route.odb
  exit
}

# The patch across a corner marker's gap on one side (0 below or left, 1 above or right): the
# wire's end on that side is drawn on until it runs the overlap alongside the other wire's end.
proc corner_patch {marker side overlap} {
  lassign $marker type layer box nets
  lassign $box x0 y0 x1 y1
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  if {$x1 - $x0 > $y1 - $y0} {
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

# Corner-to-corner spacing (6_route.odb). As in the 1.1 ECO, the router checks the corner rule only
# between its own nets, so a routed wire can end corner to corner with a held one. The router's
# checker runs on the metal around the ECO's nets, here and at the start, and each new corner
# marker on a rerouted net is patched: the rerouted wire's end is drawn on past the other wire's
# end. A patch that leaves a marker near it is tried on the other side, then taken out. Every marker
# that the start lacks fails the step.
if {$step eq "corners"} {
  read_db $build/6_1_route.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $build/metal_eco_rerouted.txt]
  set rerouted [split [string trim [read $channel]]]
  close $channel
  set begin [clock seconds]
  set start_markers [checker_markers $start $build/reports/metal_eco_check_start.rpt start]
  proc new_markers {tag} {
    global build start_markers
    write_db $build/metal_eco_check.odb
    set markers [checker_markers $build/metal_eco_check.odb $build/reports/metal_eco_check_$tag.rpt $tag]
    file delete $build/metal_eco_check.odb
    return [lmap key [dict keys $markers] { if {[dict exists $start_markers $key]} continue; list {*}$key [dict get $markers $key] }]
  }
  set found [new_markers route]
  note "router's checker around the ECO's nets: [dict size $start_markers] markers at the start, [llength $found] new after the route"
  set left {}
  foreach marker $found {
    lassign $marker type layer box nets
    note "new marker: $type $layer [lmap value $box { format %.3f [microns $value] }] [join $nets { and }]"
    if {$type ne "Corner Spacing" || ![llength [lmap name $nets { if {$name ni $rerouted} continue; set name }]]} {
      error "the route leaves a marker that no corner patch mends: $marker"
    }
    lappend left $marker
  }

  set overlap [expr {round($metal_corner_overlap * $dbu)}]
  set patched {}
  foreach marker $left {
    lassign $marker type layer box nets
    set net [lindex [lmap name $nets { if {$name ni $rerouted} continue; set name }] 0]
    set done 0
    foreach side {0 1} {
      set rect [corner_patch $marker $side $overlap]
      write_def $build/metal_eco_corner_in.def
      add_patch $net $rect
      set after [new_markers patch]
      if {[llength $after] < [llength $found]} {
        note "corner patch on $net: [lindex $rect 0] [lmap value [lrange $rect 1 end] { format %.3f [microns $value] }]"
        set found $after
        lappend patched $net
        set done 1
        break
      }
      # take the patch out again
      exec python3 $::env(FLOW_DIR)/lib/eco_held_nets.py routes --def $build/metal_eco_corner_in.def \
        --nets [write_names $build/metal_eco_corner_net.txt $net] --out $build/metal_eco_corner_routes.tcl >@ stdout 2>@ stderr
      source $build/metal_eco_corner_routes.tcl
      write_wire [$block findNet $net] [dict get $eco_routes $net]
    }
    if {!$done} { note "corner marker on $net not mended" }
  }
  note "corner patches: [llength $patched], [llength $found] new markers left, [expr {[clock seconds] - $begin}] s"
  foreach marker $found { note "marker left: $marker" }
  if {[llength $found]} { error "[llength $found] new markers left after the corner patches" }

  save_stage $build/6_route.odb
  write_report
  commit_stage $build/6_route.odb
  exit
}

# Slack of the paths that the edit touches, on the extracted routed layout, one mode a session:
# the patched registers' D pins, and the worst path through every load of each tapped net, a
# tapped flop's scan successor among them. Hold is taken at every corner and setup at SS. The
# step fails below the hold margin or on a setup miss; a fix would take a spare delay cell.
if {$step eq "paths"} {
  set mode [file rootname [file tail $::env(SDC_FILE)]]
  set report_file $build/reports/metal_eco_paths_$mode.rpt
  read_platform $eco_corners
  read_eco_liberty $eco_corners
  read_stage $build/6_eco.odb
  foreach corner $eco_corners { read_spef -corner $corner $build/6_eco.spef }
  read_sdc $::env(SDC_FILE)
  source $build/metal_eco_nets.tcl
  set block [ord::get_db_block]

  proc slacks {option pin} {
    global eco_corners
    set hold ""
    foreach corner $eco_corners {
      set paths [find_timing_paths $option [get_pins $pin] -path_delay min -scenes $corner -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      if {$hold eq "" || $slack < $hold} { set hold $slack }
    }
    set paths [find_timing_paths $option [get_pins $pin] -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1]
    set setup [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    return [list $hold $setup]
  }

  set checked {}
  foreach register [dict keys $metal_registers] { lappend checked -to "$register/D" }
  dict for {name pins} $metal_tapped {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend checked -through "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set misses 0
  set timed 0
  foreach {option pin} $checked {
    lassign [slacks $option $pin] hold setup
    if {$hold eq "" && $setup eq ""} {
      note [format "%-8s %-60s no path in mode %s" $option $pin $mode]
      continue
    }
    incr timed
    set line [format "%-8s %-60s hold %s setup %s" $option $pin \
      [expr {$hold eq "" ? "-" : [format %.1f $hold]}] [expr {$setup eq "" ? "-" : [format %.1f $setup]}]]
    if {($hold ne "" && $hold < $metal_hold_margin_ps) || ($setup ne "" && $setup < 0)} {
      append line "  MISS"
      incr misses
    }
    note $line
  }
  note "mode $mode: [expr {[llength $checked] / 2}] pins, $timed with paths, $misses below the margins"
  write_report
  if {$misses} { error "$misses touched paths below the margins in mode $mode" }
  exit
}

error "unknown METAL_ECO_STEP $step"
