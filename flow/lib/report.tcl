# Stage reports

proc report_stage {stage directory} {
  file mkdir $directory
  set file $directory/$stage.rpt
  set channel [open $file w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set vt_count {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} { dict incr vt_count $flavour }
  }
  puts $channel "stage $stage"
  puts $channel [format "core_area_um2 %.1f" $core_area]
  puts $channel [format "cells %d" $cells]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  puts $channel [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {flavour count} $vt_count {
    puts $channel [format "vt_%s_pct %.2f" $flavour [expr {100.0 * $count / $cells}]]
  }
  close $channel
  set channel [open $file]
  puts [read $channel]
  close $channel
}

proc report_timing_stage {stage directory scene} {
  file mkdir $directory
  set file $directory/$stage.timing.rpt
  sta::redirect_file_begin $file
  report_wns -max
  report_tns -max
  report_wns -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
  puts "worst setup paths at $scene: slack, startpoint, endpoint"
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%9.1f  %s  %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap input_pin fanout} -digits 1
  sta::redirect_file_end
  set channel [open $file]
  puts [join [lrange [split [read $channel] \n] 0 39] \n]
  close $channel
}

# What CI holds a placed database to: every endpoint constrained, every supply pin connected,
# and a legal placement of every macro.
proc check_flow_constraints {directory} {
  set failures {}
  set file $directory/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $file
  set channel [open $file]
  set lines [llength [lsearch -all -regexp [split [read $channel] \n] {\S}]]
  close $channel
  if {$lines > 0} { lappend failures "check_setup reports $lines lines, see $file" }

  set block [ord::get_db_block]
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
    }
  }
  if {$floating} { lappend failures "$floating supply pins unconnected" }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
  }
  if {[llength $failures]} { error "flow checks failed: [join $failures {; }]" }
}

# Register clock latencies at every loaded corner: their mean and spread, how far the port
# registers lie from the mean (against the 30 ps that the plan allows them), and the registers'
# worst clock-pin slew
proc report_clock_balance {stage directory} {
  file mkdir $directory
  set file $directory/$stage.clocks.rpt
  set channel [open $file w]
  set ports [port_register_pins]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set corners [dict keys [lindex $latencies 1]]
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} { lappend clock_pins $pin }
  }
  puts $channel [format "%-8s %9s %9s %9s %12s %12s %6s %9s  %s" corner mean_ps min_ps max_ps \
    port_early_ps port_late_ps over slew_ps worst_port_register]
  foreach corner $corners {
    set values {}
    set by_pin {}
    dict for {pin times} $latencies {
      set value [expr {[dict get $times $corner] * 1e12}]
      lappend values $value
      dict set by_pin [sta::sta_to_db_pin $pin] $value
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early 0.0
    set late 0.0
    set over 0
    set worst ""
    foreach pin $ports {
      set offset [expr {[dict get $by_pin $pin] - $mean}]
      if {abs($offset) > 30.0} { incr over }
      if {$worst eq "" || abs($offset) > $worst_offset} {
        set worst_offset [expr {abs($offset)}]
        set worst "[[$pin getInst] getName] ([format %+.1f $offset])"
      }
      set early [expr {min($early, $offset)}]
      set late [expr {max($late, $offset)}]
    }
    set scene [sta::find_scene $corner]
    set slew 0.0
    foreach pin $clock_pins {
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          set slew [expr {max($slew, [$vertex slew_scenes_string $edge [list $scene] max false 3])}]
        }
      }
    }
    puts $channel [format "%-8s %9.1f %9.1f %9.1f %12.1f %12.1f %6d %9.1f  %s" $corner $mean \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $early $late $over $slew $worst]
  }
  puts $channel "[llength $ports] port registers, [dict size $latencies] registers"
  close $channel
  set channel [open $file]
  puts [read $channel]
  close $channel
}
