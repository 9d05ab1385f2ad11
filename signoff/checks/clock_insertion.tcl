# Clock insertion delay to the registers and banks, and port-register skew, at SS, TT and FF
set check_name clock_insertion
source [file join [file dirname [info script]] common.tcl]

set database [check_setting CHECK_DB build/trap_engine/7_final.odb]
set spef_default [expr {[file exists build/trap_engine/7_final.spef] ? "build/trap_engine/7_final.spef" : ""}]
set spef [check_setting CHECK_SPEF $spef_default]
set sdc [check_setting CHECK_SDC constraints/func.sdc]
set directory [check_setting CHECK_REPORTS build/checks]
set threads [check_setting CHECK_THREADS 4]
set bank_master fakeram_256x64
set port_window_ps 30.0
set corners {SS slow TT typical FF fast}
set corner [check_setting CLOCK_INSERTION_CORNER ""]

# Corner session
# With several corners in one session a view can take another corner's delays, so every corner
# is timed in a session of its own, started below.
if {$corner ne ""} {
  if {![dict exists $corners $corner]} { check_fail "unknown corner $corner" }
  set scene [dict get $corners $corner]
  if {$spef eq ""} { check_fail "no extracted parasitics (CHECK_SPEF is empty)" }
  check_input $spef
  check_input $sdc
  if {![info exists ::env(FLOW_HOME)]} { check_fail "FLOW_HOME is not set" }
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  define_corners $scene
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} { check_fail "no $corner $group $flavour Liberty in $lib_dir" }
      read_liberty -corner $scene [lindex $found 0]
    }
  }
  read_liberty -corner $scene [check_input $lib_dir/$bank_master.lib]
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { check_fail "the Liberty time unit is not 1 ps" }
  set block [check_open_db $database]

  set missing {}
  set registers {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master] && ![$master isBlock]} continue
    if {[sta::find_liberty_cell [$master getName]] eq "NULL"} { lappend missing [$master getName] }
    if {[$master getName] eq $bank_master} {
      lappend banks $inst
    } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
      lappend registers [string map {\\ {}} [$inst getName]]
    }
  }
  if {[llength $missing]} { check_fail "cells without $corner Liberty: [lrange [lsort -unique $missing] 0 9]" }

  # The constraints take their reference register from the clock arrival, so the parasitics come first.
  set ::clock_tree_built 1
  read_spef -corner $scene $spef
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Clock-network parasitics. The tree's dummy loads drive no net and stay unannotated.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    check_fail "no count of unannotated drivers for $spef"
  }
  set clock_unannotated {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    set pins [get_pins -quiet $line]
    if {![llength $pins]} { set pins [get_ports -quiet $line] }
    if {![llength $pins]} { check_fail "unparsed line in the annotation report: $line" }
    if {![sta::is_clock [lindex $pins 0]]} continue
    set pin [lindex $pins 0]
    set net [expr {[$pin is_top_level_port] ? [[$block findBTerm $line] getNet] : [[sta::sta_to_db_pin $pin] getNet]}]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend clock_unannotated $line
        break
      }
    }
  }

  # clock and port
  set clocks [all_clocks]
  if {[llength $clocks] != 1} { check_fail "[llength $clocks] clocks in $sdc, one expected" }
  set clock [lindex $clocks 0]
  set clock_name [get_name $clock]
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  if {[llength $sources] != 1} { check_fail "clock $clock_name has sources {$sources}, one port expected" }
  set bterm [$block findBTerm [lindex $sources 0]]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { check_fail "clock source $sources is no placed port" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$block getDieArea]
  set edge [lindex [lsort -integer -index 0 [list \
    [list [expr {$x - [$die xMin]}] west] [list [expr {[$die xMax] - $x}] east] \
    [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north]]] 0 1]

  # register latencies
  set latency {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {[dict exists $all $clock_name]} {
    dict for {pin times} [dict get $all $clock_name] {
      dict set latency [string map {\\ {}} [[[sta::sta_to_db_pin $pin] getInst] getName]] [expr {[dict get $times $scene] * 1e12}]
    }
  }
  set unreached {}
  foreach name $registers {
    if {![dict exists $latency $name]} { lappend unreached $name }
  }

  # bank latencies
  set bank_latency {}
  set banks_unreached {}
  foreach bank $banks {
    set name [string map {\\ {}} [$bank getName]]
    set pin [sta::find_pin "[$bank getName]/clk"]
    set times {}
    if {$pin ne "NULL"} {
      set vertex [lindex [$pin vertices] 0]
      set active [::clock_arrival::active_edge $vertex]
      set times [::clock_arrival::at_vertex $vertex [expr {$active eq "" ? "rise" : $active}]]
    }
    if {[dict exists $times $clock_name $scene]} {
      dict set bank_latency $name [expr {[dict get $times $clock_name $scene] * 1e12}]
    } else {
      lappend banks_unreached $name
    }
  }

  # Port registers
  # They are found as the flow trims them: registers that capture from an input, and those that
  # launch to an output. A register on ports of two families goes with the first.
  set families {}
  foreach port [all_inputs -no_clocks] {
    regexp {^([a-z]+)} [get_full_name $port] -> family
    dict lappend families $family input $port
  }
  foreach port [all_outputs] {
    regexp {^([a-z]+)} [get_full_name $port] -> family
    dict lappend families $family output $port
  }
  set port_registers {}
  dict for {family ports} $families {
    set inputs {}
    set outputs {}
    foreach {direction port} $ports { lappend ${direction}s $port }
    set found {}
    if {[llength $inputs]} {
      foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend found [get_property $path endpoint]
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {![$pin is_top_level_port]} { lappend found $pin }
      }
    }
    foreach pin $found {
      set name [string map {\\ {}} [[[sta::sta_to_db_pin $pin] getInst] getName]]
      if {[dict exists $latency $name] && ![dict exists $port_registers $name]} {
        dict set port_registers $name [list $family [dict get $latency $name]]
      }
    }
  }

  # reference register of the port budgets
  set reference ""
  foreach key [array names ::clock_arrival::chosen $clock_name,*] {
    set reference [string map {\\ {}} [[[sta::sta_to_db_pin $::clock_arrival::chosen($key)] getInst] getName]]
  }

  set result [dict create corner $corner scene $scene clock $clock_name port [lindex $sources 0] \
    port_x [microns $x] port_y [microns $y] port_edge $edge \
    propagated [$clock is_propagated] unannotated $unannotated clock_unannotated $clock_unannotated \
    registers [llength $registers] unreached $unreached register_latency [dict values $latency] \
    banks [llength $banks] banks_unreached $banks_unreached bank_latency $bank_latency \
    reference $reference reference_ps [expr {[dict exists $latency $reference] ? [dict get $latency $reference] : ""}] \
    port_registers $port_registers]
  set channel [open [file join $directory clock_insertion_$corner.dict] w]
  puts $channel $result
  close $channel
  exit 0
}

# One session per corner
file mkdir $directory
set results {}
set failures {}
set run_times {}
foreach {corner scene} $corners {
  set log [file join $directory clock_insertion_$corner.log]
  set data [file join $directory clock_insertion_$corner.dict]
  file delete -force $data
  set start [clock milliseconds]
  set ::env(CLOCK_INSERTION_CORNER) $corner
  set status 0
  if {[catch {exec openroad -no_init -no_splash -exit -threads $threads [info script] >& $log} message options]} {
    set status [expr {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : $message}]
  }
  unset ::env(CLOCK_INSERTION_CORNER)
  dict set run_times $corner [expr {([clock milliseconds] - $start) / 1000.0}]

  set relayed 0
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FAIL clock_insertion: (.*)} $line -> reason] || [regexp {^Error: (.*)} $line -> reason]} {
      lappend failures "$corner: $reason"
      incr relayed
    }
  }
  close $channel
  if {$status ne "0" || ![file isfile $data]} {
    if {!$relayed} { lappend failures "$corner: session ended with status $status and no figures, see $log" }
    continue
  }
  set channel [open $data]
  set result [read $channel]
  close $channel
  if {[catch {dict size $result}] || ![dict exists $result port_registers]} {
    lappend failures "$corner: unparsed figures in $data"
    continue
  }
  dict set results $corner $result
}

# Tables
set lines [list "clock_insertion on $database" "parasitics $spef, constraints $sdc, propagated clock" \
  "Latency is the clock arrival at the active edge, midway between early and late, as the port budgets count it." \
  "Early and late are the lowest and highest latency less the mean of all registers."]
set csv [list [join {corner group pins min_ps mean_ps max_ps spread_ps early_ps late_ps} ,]]
set port_rows {}
proc table_row {corner group values mean} {
  upvar lines lines csv csv
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set figures [list $low $average $high [expr {$high - $low}] [expr {$low - $mean}] [expr {$high - $mean}]]
  lappend lines [format "%-16s %6d %8.1f %8.1f %8.1f %9.1f %8.1f %8.1f" $group [llength $values] {*}$figures]
  lappend csv [join [list $corner [string trim $group] [llength $values] {*}[lmap value $figures { format %.1f $value }]] ,]
}

set worst_overall 0.0
dict for {corner result} $results {
  dict with result {}
  lappend lines "" [format "corner %s (%s), %.0f s, clock %s from port %s at (%.2f, %.2f) um on the %s edge" \
    $corner $scene [dict get $run_times $corner] $clock $port $port_x $port_y $port_edge]
  if {!$propagated} { lappend failures "$corner: clock $clock is not propagated" }
  if {[llength $clock_unannotated]} {
    lappend failures "$corner: [llength $clock_unannotated] clock-network drivers have no parasitics in $spef: [lrange $clock_unannotated 0 4]"
  }
  if {[llength $unreached]} {
    lappend failures "$corner: [llength $unreached] of $registers register clock pins get no clock arrival: [lrange $unreached 0 4]"
  }
  if {$banks != 20} { lappend failures "$corner: $banks banks of $bank_master, 20 expected" }
  if {[llength $banks_unreached]} {
    lappend failures "$corner: [llength $banks_unreached] bank clock pins get no clock arrival: [lrange $banks_unreached 0 4]"
  }
  if {![llength $register_latency]} {
    lappend failures "$corner: no register has a clock arrival"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$register_latency] / [llength $register_latency]}]
  lappend lines [format "%-16s %6s %8s %8s %8s %9s %8s %8s" group pins min_ps mean_ps max_ps spread_ps early_ps late_ps]
  table_row $corner registers $register_latency $mean
  if {[dict size $bank_latency]} { table_row $corner banks [dict values $bank_latency] $mean }
  if {![dict size $port_registers]} {
    lappend failures "$corner: no port registers found"
    continue
  }
  table_row $corner "port registers" [lmap entry [dict values $port_registers] { lindex $entry 1 }] $mean
  set by_family {}
  dict for {name entry} $port_registers {
    lassign $entry family value
    dict lappend by_family $family $value
    dict set port_rows $name family $family
    dict set port_rows $name $corner [expr {$value - $mean}]
  }
  foreach family [lsort [dict keys $by_family]] {
    table_row $corner "  ${family}_*" [dict get $by_family $family] $mean
  }

  set worst ""
  set over 0
  dict for {name entry} $port_registers {
    set offset [expr {[lindex $entry 1] - $mean}]
    if {$worst eq "" || abs($offset) > abs($worst_offset)} {
      set worst $name
      set worst_offset $offset
    }
    if {abs($offset) > $port_window_ps} { incr over }
  }
  set worst_overall [expr {max($worst_overall, abs($worst_offset))}]
  lappend lines [format "worst port register %s at %+.1f ps from the mean, %d beyond %.0f ps" \
    $worst $worst_offset $over $port_window_ps]
  if {$reference ne "" && $reference_ps ne ""} {
    lappend lines [format "constraints reference register %s at %.1f ps (%+.1f ps from the mean)" \
      $reference $reference_ps [expr {$reference_ps - $mean}]]
  } else {
    lappend failures "$corner: the constraints name no clocked reference register"
  }
  if {$over} {
    lappend failures [format "%s: port register %s is %+.1f ps from the mean clock arrival, beyond the specification's %.0f ps (%d registers over)" \
      $corner $worst $worst_offset $port_window_ps $over]
  }
}

set channel [open [file join $directory clock_insertion.csv] w]
puts $channel [join $csv \n]
close $channel
set channel [open [file join $directory clock_insertion_ports.csv] w]
puts $channel [join [concat register family [lmap {corner scene} $corners { string cat ${corner}_offset_ps }]] ,]
foreach name [lsort [dict keys $port_rows]] {
  set row [list $name [dict get $port_rows $name family]]
  foreach {corner scene} $corners {
    lappend row [expr {[dict exists $port_rows $name $corner] ? [format %.1f [dict get $port_rows $name $corner]] : ""}]
  }
  puts $channel [join $row ,]
}
close $channel

if {[dict size $results] != [dict size $corners] && ![llength $failures]} {
  lappend failures "figures for [dict size $results] of [dict size $corners] corners"
}
if {[llength $failures]} {
  foreach failure $failures { lappend lines "FAIL clock_insertion: $failure" }
  check_report $lines
  exit 1
}
lappend lines [format "PASS clock_insertion: every register and bank clocked at SS, TT and FF, port registers within %.1f ps of the mean (%.0f ps allowed)" \
  $worst_overall $port_window_ps]
check_report $lines
