# Hand-off views of the final layout for chip integration

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set thread_count $::env(VIEWS_THREADS)
set view $::env(VIEW)
set database $::env(VIEWS_DB)
set directory $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
file mkdir $directory $work

proc require {file} {
  if {![file isfile $file] || [file size $file] == 0} { error "views: missing or empty input $file" }
  return $file
}

# Each view is written under a temporary name and renamed only once the session has passed its
# checks, so that make never takes a failed view as done.
proc commit_views {files} {
  foreach file $files { file rename -force $file.tmp $file }
}

# The committed copies must be byte-identical to the built views, so a header names the generator
# and the database's file name only, never a date or a folder.
proc prepend_line {file line} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $line
  puts -nonewline $channel $text
  close $channel
}

proc signal_bterms {block} {
  set bterms {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend bterms $bterm }
  }
  return $bterms
}

# A driver left without parasitics is timed as if it had no wire. Only drivers without loads may
# stay unannotated, such as the tree's dummy loads.
proc check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    set pins [get_pins -quiet $line]
    if {[llength $pins]} {
      set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    } else {
      set bterm [[ord::get_db_block] findBTerm $line]
      if {$bterm eq "NULL"} { error "views: unparsed line in the annotation report: $line" }
      set net [$bterm getNet]
    }
    if {$net eq "NULL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    if {$loads} { lappend missing $line }
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "views: no count of partially unannotated drivers for $spef"
  }
  if {$partial > 0 || [llength $missing]} {
    error "views: $spef leaves $partial drivers partly and [llength $missing] wholly unannotated: [lrange $missing 0 9]"
  }
}

proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
      }
      if {!$signal} { lappend names [$master getName] }
    }
  }
  return $names
}

proc write_report {file lines} {
  set channel [open $file.tmp w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

switch -- $view {
  abstract {
    read_db [require $database]
    set block [ord::get_db_block]
    set lef $directory/$design.lef
    set pins $directory/${design}_pins.csv

    # Every layer that the block uses is blocked over the whole outline, so the top routes around
    # the block and never across it.
    write_abstract_lef -bloat_occupied_layers $lef.tmp
    prepend_line $lef.tmp "# Abstract of $design, written by flow/stages/views.tcl from [file tail $database]"

    # pin order, south and north edges from west to east, west and east edges from south to north
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach bterm [signal_bterms $block] {
      set name [$bterm getName]
      set bpins [$bterm getBPins]
      if {[llength $bpins] != 1} { error "views: port $name has [llength $bpins] pins" }
      set bpin [lindex $bpins 0]
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} { error "views: port $name is not placed" }
      set boxes [$bpin getBoxes]
      if {[llength $boxes] != 1} { error "views: port $name has [llength $boxes] shapes" }
      set box [lindex $boxes 0]
      set edges {}
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[llength $edges] != 1} { error "views: port $name touches the edges {$edges}" }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
      set edge [lindex $edges 0]
      set along [expr {$edge in {south north} ? $x : $y}]
      lappend rows [list $edge $along $name [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    set channel [open $pins.tmp w]
    puts $channel "# Pin order of $design, written by flow/stages/views.tcl from [file tail $database]"
    puts $channel "edge,index,pin,direction,layer,x_um,y_um"
    set counts {}
    foreach edge {south west east north} {
      set index 0
      foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $channel [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge $index $name $direction $layer $x $y]
        incr index
      }
      lappend counts "$edge $index"
    }
    close $channel
    puts "views: [llength $rows] signal pins ([join $counts {, }]), abstract of [expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um"
    commit_views [list $lef $pins]
  }

  slow - typical - fast {
    # One corner per session: with several loaded, write_timing_model gives every corner's model
    # the slow corner's clock-to-output.
    set corner $view
    set spef $directory/${design}_$corner.spef
    set model $directory/${design}_$corner.lib
    read_platform [list $corner]
    read_eco_liberty [list $corner]
    read_db [require $database]
    set block [ord::get_db_block]

    # ASAP7 has one RC rule set, so every corner is extracted with the same rules.
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [require $platform_dir/rcx_patterns.rules]
    write_spef $spef.tmp

    # The extraction only warns when it finds no routing, so the nets are counted here.
    set routed 0
    set unrouted {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        incr routed
      } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
        lappend unrouted [$net getName]
      }
    }
    if {[llength $unrouted]} {
      error "views: [llength $unrouted] signal nets of $database have no routing: [lrange $unrouted 0 9]"
    }
    set channel [open $spef.tmp]
    set text [read $channel]
    close $channel
    set extracted [regexp -all -line {^\*D_NET } $text]
    if {$extracted == 0 || $extracted != $routed} {
      error "views: $spef.tmp holds $extracted nets, $database has $routed routed signal nets"
    }

    # write_spef dates its header. The date is cleared so that the same layout gives the same
    # parasitics file, and the views that read it are not remade for a new date alone.
    if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} { error "views: $spef.tmp has no *DATE line" }
    set channel [open $spef.tmp w]
    puts -nonewline $channel $text
    close $channel
    unset text

    read_spef -corner $corner $spef.tmp
    check_annotation $spef.tmp
    set ::clock_tree_built 1
    read_sdc [require $::env(VIEWS_MODEL_SDC)]
    report_checks -path_delay min_max -format end -group_path_count 1
    write_timing_model -library_name ${design}_$corner -cell_name $design $model.tmp
    prepend_line $model.tmp "/* Timing model of $design at the $corner corner, written by flow/stages/views.tcl from [file tail $database] */"
    puts "views: $corner corner, $extracted nets extracted"
    commit_views [list $spef $model]
  }

  netlist {
    set netlist $directory/$design.v
    set sdc $directory/$design.sdc
    read_platform
    read_eco_liberty
    read_db [require $database]
    foreach corner {slow fast} {
      read_spef -corner $corner [require $directory/${design}_$corner.spef]
    }

    # functional mode after the tree, as the flow times it
    set ::clock_tree_built 1
    read_sdc [require $::env(SDC_FILE)]
    write_sdc -no_timestamp $sdc.tmp
    set channel [open $sdc.tmp]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_propagated_clock } $text]} { error "views: $sdc.tmp has no propagated clock" }

    # Fillers, taps and decaps have no signal pin and stay out of the netlist.
    set physical [physical_only_masters]
    write_verilog -remove_cells $physical $netlist.tmp
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ni $physical} { incr cells }
    }
    puts "views: netlist of $cells cells"
    commit_views [list $netlist $sdc]
  }

  check_abstract {
    # The abstract must read back with the technology LEF alone.
    read_lef [require $tech_lef]
    read_lef [require $directory/$design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} { error "views: $design.lef holds no macro $design" }
    if {[$master getType] ne "BLOCK"} { error "views: $design is of class [$master getType], not BLOCK" }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]

    # every pin of the pin order on its layer, at its place and on its edge of the abstract
    set channel [open [require $directory/${design}_pins.csv]]
    set lines [lrange [lsearch -all -inline -not [split [string trim [read $channel]] \n] #*] 1 end]
    close $channel
    set counts {}
    set layers {}
    set names {}
    foreach line $lines {
      if {[llength [split $line ,]] != 7} { error "views: unparsed line in the pin order: $line" }
      lassign [split $line ,] edge index name direction layer x y
      lappend names $name
      dict incr counts $edge
      dict set layers $edge $layer 1
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} { error "views: pin $name is missing from $design.lef" }
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      set found 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne $layer} continue
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
          switch $edge {
            south { set on_edge [expr {[$box yMin] == 0}] }
            west { set on_edge [expr {[$box xMin] == 0}] }
            north { set on_edge [expr {[$box yMax] == $height}] }
            east { set on_edge [expr {[$box xMax] == $width}] }
          }
          if {$on_edge} { set found 1 }
        }
      }
      if {!$found} { error "views: pin $name of $design.lef is not on $layer at the $edge edge where the pin order puts it" }
    }
    set signals 0
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        lappend supplies "[$mterm getName] on [[$box getTechLayer] getName]"
      } else {
        incr signals
      }
    }
    if {$signals != [llength $lines]} { error "views: $design.lef has $signals signal pins, the pin order [llength $lines]" }
    if {[llength $supplies] < 2} { error "views: $design.lef has the supply pins {$supplies} only" }
    set report [list [format "abstract %.3f x %.3f um, %d signal pins, supply pins %s" \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $signals [join $supplies {, }]]]
    dict for {edge count} $counts {
      lappend report "  $edge edge: $count pins on [join [dict keys [dict get $layers $edge]] ,]"
    }

    # Timing models: every pin present, and clock insertion and clock to output slower at the slower corner
    set previous {}
    foreach corner {slow typical fast} {
      set model [require $directory/${design}_$corner.lib]
      read_liberty $model
      set library ${design}_$corner
      if {![llength [get_lib_cells -quiet $library/$design]]} { error "views: $model has no cell $design" }
      foreach name $names {
        if {![llength [get_lib_pins -quiet $library/$design/$name]]} { error "views: $model has no pin $name" }
      }
      set channel [open $model]
      set text [read $channel]
      close $channel
      set arcs {}
      foreach {match type} [regexp -all -inline {timing_type : (\w+);} $text] {
        dict incr arcs $type
      }
      if {[regexp -all {timing *\(} $text] != [tcl::mathop::+ 0 {*}[dict values $arcs]]} {
        error "views: $model has timing groups without a type"
      }
      if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> insertion]} {
        error "views: $model has no clock insertion delay"
      }
      set clock_to_output 0.0
      foreach {match value} [regexp -all -inline {rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\("([-0-9.]+)} $text] {
        set clock_to_output [expr {max($clock_to_output, $value)}]
      }
      if {![dict exists $arcs rising_edge] || $clock_to_output <= 0} { error "views: $model has no clock-to-output arc" }
      if {![info exists slow_arcs]} { set slow_arcs $arcs }
      if {$arcs ne $slow_arcs} { error "views: $model has the arcs {$arcs}, the slow model {$slow_arcs}" }
      if {[llength $previous] && ($insertion >= [lindex $previous 0] || $clock_to_output >= [lindex $previous 1])} {
        error "views: $model is not faster than the previous corner's model (insertion $insertion ps, clock to output $clock_to_output ps)"
      }
      set previous [list $insertion $clock_to_output]
      lappend report [format "%-7s model: %s arcs (%s), clock insertion %.1f ps, slowest clock to output %.1f ps at the smallest load" \
        $corner [tcl::mathop::+ {*}[dict values $arcs]] \
        [join [lmap {type count} $arcs { string cat "$count $type" }] {, }] $insertion $clock_to_output]
    }
    write_report $work/check_abstract.rpt $report
    commit_views [list $work/check_abstract.rpt]
  }

  check_netlist {
    # Netlist, slow parasitics and SDC must read together in a plain timing session.
    read_platform {slow}
    read_eco_liberty {slow}
    read_verilog [require $directory/$design.v]
    link_design $design
    read_spef [require $directory/${design}_slow.spef]
    check_annotation ${design}_slow.spef
    read_sdc [require $directory/$design.sdc]
    set report [list [format "netlist %d cells, slow corner on the hand-off SDC: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" \
      [llength [get_cells *]] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
    write_report $work/check_netlist.rpt $report
    commit_views [list $work/check_netlist.rpt]
  }

  default {
    error "views: unknown view $view"
  }
}
