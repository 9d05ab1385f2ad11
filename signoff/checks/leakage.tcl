# Leakage of the standard cells and banks at SS, TT and FF, and the setup slack at SS by mode
set check_name leakage
source [file join [file dirname [info script]] common.tcl]

set database [check_setting CHECK_DB build/trap_engine/7_final.odb]
set spef_default [expr {[file exists build/trap_engine/7_final.spef] ? "build/trap_engine/7_final.spef" : ""}]
set spef [check_setting CHECK_SPEF $spef_default]
set directory [check_setting CHECK_REPORTS build/checks]
set threads [check_setting CHECK_THREADS 4]
set target [check_setting CHECK_LEAKAGE_TARGET_SS_UW ""]
set modes {func constraints/func.sdc shift constraints/shift.sdc}
set corners {SS slow TT typical FF fast}
set sessions {SS func SS shift TT func FF func}
set bank_master fakeram_256x64
set bank_count 20
set slack_edges_ps {0 35 50 100 200 400 1000}
set kinds {registers {registers} clock_gates {clock gates} clock_buffers {clock buffers and inverters} \
  xor_family {XOR2, XNOR2, HAxp5} other_logic {other logic} ties {ties}}
set flavours {SL SLVT L LVT R RVT}
if {![info exists ::env(FLOW_HOME)]} { check_fail "FLOW_HOME is not set" }
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set bank_lib $lib_dir/$bank_master.lib

proc cell_kind {inst cell name} {
  if {[regexp {^TIE} $name]} { return ties }
  if {[regexp {^ICG} $name]} { return clock_gates }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} { return registers }
  if {[$cell is_buffer] || [$cell is_inverter]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} { return clock_buffers }
    }
  }
  if {[regexp {^(XOR2|XNOR2|HAxp5)} $name]} { return xor_family }
  return other_logic
}

# Session of one corner and mode
# Each session reads one corner's Liberty and one mode's constraints, since this OpenROAD reads
# no second SDC into a session and a view with several corners can take another corner's delays.
set session [check_setting LEAKAGE_SESSION ""]
if {$session ne ""} {
  lassign $session corner mode
  if {![dict exists $corners $corner] || ![dict exists $modes $mode]} { check_fail "unknown session $session" }
  set scene [dict get $corners $corner]
  set sdc [check_input [dict get $modes $mode]]
  check_input $spef

  # The clock gates are read from the flow's run-time copy, without the condition that leaves every
  # gated register untimed in shift mode.
  source [file join [file dirname [info script]] ../../flow/lib/platform.tcl]
  set ::env(BUILD_DIR) $directory
  define_corners $scene
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
      if {![llength $found]} { check_fail "no $corner $group $flavour Liberty in $lib_dir" }
      read_liberty -corner $scene [timer_view [lindex $found 0]]
    }
  }
  # The bank model has a typical view only, so it is read at every corner.
  read_liberty -corner $scene [check_input $bank_lib]
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { check_fail "the Liberty time unit is not 1 ps" }
  set block [check_open_db $database]

  # The constraints take their reference register from the clock arrival, so the parasitics come first.
  set ::clock_tree_built 1
  read_spef -corner $scene $spef
  read_sdc $sdc
  set scene_object [sta::find_scene $scene]
  if {$scene_object eq "NULL"} { check_fail "no scene $scene" }

  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    check_fail "no count of unannotated drivers for $spef"
  }

  # cells and leakage
  set with_leakage [expr {$mode eq "func"}]
  set groups {}
  set banks {}
  set missing {}
  set macros {}
  set unparsed {}
  set physical 0
  foreach inst [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $inst] getMaster]
    set name [$master getName]
    set logic [is_logic_cell $master]
    if {!$logic && $name ne $bank_master} {
      if {[$master isBlock]} { lappend macros $name } else { incr physical }
      continue
    }
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
      lappend missing $name
      continue
    }
    set watts 0.0
    if {$with_leakage} {
      set watts [lindex [sta::instance_power $inst $scene_object] 2]
      if {[catch {expr {$watts >= 0.0 && $watts < 1.0}} valid] || !$valid} {
        lappend unparsed "[get_full_name $inst] leakage '$watts'"
        continue
      }
    }
    if {!$logic} {
      lappend banks [string map {\\ {}} [get_full_name $inst]] $watts
      continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      lappend unparsed "$name has no known threshold voltage"
      continue
    }
    set key [list $flavour [cell_kind $inst $cell $name]]
    if {![dict exists $groups $key]} { dict set groups $key {0 0.0} }
    lassign [dict get $groups $key] cells sum
    dict set groups $key [list [incr cells] [expr {$sum + $watts}]]
  }

  # setup slack by endpoint
  set slacks {}
  set untimed 0
  set worst {}
  if {$corner eq "SS"} {
    foreach pin [sta::endpoints] {
      set slack [get_property $pin slack_max]
      if {$slack in {INF -INF}} {
        incr untimed
        continue
      }
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend unparsed "setup slack '$slack' at [get_full_name $pin]"
        continue
      }
      lappend slacks $slack
      if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack [get_full_name $pin]] }
    }
  }

  set result [dict create corner $corner mode $mode with_leakage $with_leakage \
    unannotated $unannotated partial $partial physical $physical macros [lsort -unique $macros] \
    missing [lsort -unique $missing] unparsed $unparsed groups $groups banks $banks \
    slacks $slacks untimed $untimed worst $worst]
  set channel [open [file join $directory leakage_${corner}_$mode.dict] w]
  puts $channel $result
  close $channel
  exit 0
}

# inputs
if {$spef eq ""} { check_fail "no extracted parasitics (CHECK_SPEF is empty)" }
foreach file [list $database $spef $bank_lib {*}[dict values $modes]] { check_input $file }
if {$target ne "" && (![string is double -strict $target] || $target <= 0)} {
  check_fail "unparsed target CHECK_LEAKAGE_TARGET_SS_UW '$target'"
}

# bank figure from its Liberty
set channel [open $bank_lib]
set text [read $channel]
close $channel
set scales {pW 1e-6 nW 1e-3 uW 1.0 mW 1e3 W 1e6}
if {![regexp {leakage_power_unit\s*:\s*"1(\w+)"} $text -> unit] || ![dict exists $scales $unit]} {
  check_fail "no leakage power unit in $bank_lib"
}
set figures [regexp -all -inline {\mcell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;} $text]
if {[llength $figures] != 2 || ![string is double -strict [lindex $figures 1]] ||
    ![regexp "cell\\s*\\(\\s*\"?$bank_master\"?\\s*\\)" $text]} {
  check_fail "no single cell_leakage_power of $bank_master in $bank_lib"
}
set bank_uw [expr {[lindex $figures 1] * [dict get $scales $unit]}]

# One session per corner and mode, run side by side
file mkdir $directory
set session_threads [expr {max(1, $threads / ([llength $sessions] / 2))}]
set pipes {}
set start [clock milliseconds]
foreach {corner mode} $sessions {
  set data [file join $directory leakage_${corner}_$mode.dict]
  file delete -force $data
  set ::env(LEAKAGE_SESSION) [list $corner $mode]
  set log [file join $directory leakage_${corner}_$mode.log]
  dict set pipes "$corner $mode" [open "|openroad -no_init -no_splash -exit -threads $session_threads [info script] >& $log" w]
  unset ::env(LEAKAGE_SESSION)
}

set results {}
set failures {}
dict for {session pipe} $pipes {
  lassign $session corner mode
  set status 0
  if {[catch {close $pipe} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $message}]
  }
  set log [file join $directory leakage_${corner}_$mode.log]
  set data [file join $directory leakage_${corner}_$mode.dict]

  set relayed 0
  set foreign 0
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^FAIL leakage: (.*)} $line -> reason] || [regexp {^Error: (.*)} $line -> reason]} {
      lappend failures "$corner $mode: $reason"
      incr relayed
    }
    if {[string match "*WARNING STA-* $spef line *not found*" $line]} { incr foreign }
  }
  close $channel
  if {$status ne "0" || ![file isfile $data]} {
    if {!$relayed} { lappend failures "$corner $mode: session ended with status $status and no figures, see $log" }
    continue
  }
  if {$foreign} { lappend failures "$corner $mode: $spef names $foreign nets, pins or instances that $database lacks" }
  set channel [open $data]
  set result [read $channel]
  close $channel
  if {[catch {dict size $result}] || ![dict exists $result worst]} {
    lappend failures "$corner $mode: unparsed figures in $data"
    continue
  }
  dict set results $session $result
}
set wall [expr {([clock milliseconds] - $start) / 1000.0}]
if {[dict size $results] != [llength $sessions] / 2 && ![llength $failures]} {
  lappend failures "figures for [dict size $results] of [expr {[llength $sessions] / 2}] sessions"
}

# Judged in every session
set reference {}
dict for {session result} $results {
  set missing [dict get $result missing]
  set unparsed [dict get $result unparsed]
  set banks [dict get $result banks]
  if {[llength $missing]} { lappend failures "cells without [lindex $session 0] Liberty: [lrange $missing 0 9]" }
  if {[llength [dict get $result macros]]} { lappend failures "macros other than $bank_master: [dict get $result macros]" }
  foreach entry [lrange $unparsed 0 4] { lappend failures "$session: $entry" }
  if {[llength $unparsed] > 5} { lappend failures "$session: [llength $unparsed] unparsed figures in all" }
  if {[llength $banks] / 2 != $bank_count} {
    lappend failures "$session: [expr {[llength $banks] / 2}] banks of $bank_master, $bank_count expected"
  }
  set counts [lsort -stride 2 [concat {*}[lmap {key value} [dict get $result groups] { list $key [lindex $value 0] }]]]
  if {![llength $reference]} {
    set reference $counts
  } elseif {$counts ne $reference} {
    lappend failures "$session: cell groups differ from the first session's"
  }
  if {[dict get $result with_leakage]} {
    foreach {name watts} $banks {
      if {abs($watts * 1e6 - $bank_uw) > 1e-4 * $bank_uw} {
        lappend failures [format "%s: bank %s leaks %.3f uW, not the Liberty's %.3f uW" [lindex $session 0] $name [expr {$watts * 1e6}] $bank_uw]
      }
    }
  }
}

# Leakage tables
proc sum_groups {groups filter} {
  set cells 0
  set watts 0.0
  dict for {key value} $groups {
    if {![string match $filter $key]} continue
    incr cells [lindex $value 0]
    set watts [expr {$watts + [lindex $value 1]}]
  }
  return [list $cells [expr {$watts * 1e6}]]
}

set leakage_corners {}
foreach {corner mode} $sessions {
  if {$mode eq "func"} { lappend leakage_corners $corner }
}
set lines [list "leakage on $database" \
  "parasitics $spef, Liberty of RVT, LVT and SLVT at SS, TT and FF, one session per corner and mode ($wall s)" \
  "Leakage is OpenSTA's state-dependent figure in mode func with default activity (inputs at duty 0.5), not the workload's."]
set csv [list [join {corner group cells leakage_uw} ,]]
set totals {}
if {[dict exists $results {SS func}]} {
  set ss [dict get $results {SS func}]
  set all [sum_groups [dict get $ss groups] *]
  lappend lines "standard cells: [lindex $all 0] (physical cells left out: [dict get $ss physical] filler, decap and tap)" "" \
    "standard-cell leakage by threshold voltage, uW" [format "%-28s %7s %12s %12s %12s" group cells SS TT FF]
  set rows {}
  foreach {flavour label} $flavours { lappend rows $label "$flavour *" vt_$label }
  lappend rows total * standard_cells
  foreach {label filter group} $rows {
    set row [format "%-28s %7d" $label [lindex [sum_groups [dict get $ss groups] $filter] 0]]
    foreach corner $leakage_corners {
      if {![dict exists $results "$corner func"]} { append row [format " %12s" -]; continue }
      lassign [sum_groups [dict get $results "$corner func" groups] $filter] cells uw
      append row [format " %12.3f" $uw]
      lappend csv [join [list $corner $group $cells [format %.4f $uw]] ,]
      if {$group eq "standard_cells"} { dict set totals $corner $uw }
    }
    lappend lines $row
  }

  lappend lines "" "standard-cell leakage by kind, uW" [format "%-28s %7s %12s %12s %12s" group cells SS TT FF]
  foreach {kind label} $kinds {
    set row [format "%-28s %7d" $label [lindex [sum_groups [dict get $ss groups] "* $kind"] 0]]
    foreach corner $leakage_corners {
      if {![dict exists $results "$corner func"]} { append row [format " %12s" -]; continue }
      set groups [dict get $results "$corner func" groups]
      lassign [sum_groups $groups "* $kind"] cells uw
      append row [format " %12.3f" $uw]
      lappend csv [join [list $corner $kind $cells [format %.4f $uw]] ,]
      foreach {flavour vt} $flavours {
        lassign [sum_groups $groups "$flavour $kind"] cells uw
        if {$cells} { lappend csv [join [list $corner ${kind}_$vt $cells [format %.4f $uw]] ,] }
      }
    }
    lappend lines $row
  }

  set banks_uw [expr {$bank_count * $bank_uw}]
  foreach corner $leakage_corners {
    lappend csv [join [list $corner banks $bank_count [format %.4f $banks_uw]] ,]
    if {[dict exists $totals $corner]} {
      lappend csv [join [list $corner block [expr {[lindex $all 0] + $bank_count}] \
        [format %.4f [expr {[dict get $totals $corner] + $banks_uw}]]] ,]
    }
  }
  lappend lines "" [format "banks: %d x %s at %.3f uW from its typical Liberty, read at every corner, so %.3f uW fixed at SS, TT and FF (an estimate)" \
    $bank_count $bank_master $bank_uw $banks_uw]
  set row "block (standard cells and banks):"
  dict for {corner uw} $totals { append row [format " %s %.3f uW" $corner [expr {$uw + $banks_uw}]] }
  lappend lines $row
}

# Setup slack histogram
set labels [list "<0"]
foreach low [lrange $slack_edges_ps 0 end-1] high [lrange $slack_edges_ps 1 end] { lappend labels "$low-$high" }
lappend labels ">=[lindex $slack_edges_ps end]"
set histograms {}
set timed {}
foreach {corner mode} $sessions {
  if {$corner ne "SS" || ![dict exists $results "SS $mode"]} continue
  set result [dict get $results "SS $mode"]
  set bins [lrepeat [llength $labels] 0]
  foreach slack [dict get $result slacks] {
    set index 0
    foreach edge $slack_edges_ps {
      if {$slack >= $edge} { incr index }
    }
    lset bins $index [expr {[lindex $bins $index] + 1}]
  }
  set endpoints [llength [dict get $result slacks]]
  if {[tcl::mathop::+ {*}$bins] != $endpoints || !$endpoints} {
    lappend failures "SS $mode: the slack bins hold [tcl::mathop::+ {*}$bins] endpoints of $endpoints timed"
  }
  dict set histograms $mode $bins
  dict set timed $mode $endpoints
}
set csv_slack [list [join {mode bin_ps endpoints} ,]]
if {[dict size $histograms]} {
  set columns "%-22s[string repeat { %10s} [dict size $histograms]]"
  lappend lines "" "setup slack at SS by endpoint, ps ([join [lmap {mode sdc} $modes { string cat "$mode: $sdc" }] {, }])" \
    [format $columns bin {*}[dict keys $histograms]]
  set index 0
  foreach label $labels {
    lappend lines [format $columns $label {*}[lmap bins [dict values $histograms] { lindex $bins $index }]]
    dict for {mode bins} $histograms { lappend csv_slack [join [list $mode $label [lindex $bins $index]] ,] }
    incr index
  }
  set rows {timed {} untimed {} "worst slack" {} "unannotated drivers" {}}
  dict for {mode bins} $histograms {
    set result [dict get $results "SS $mode"]
    dict lappend rows timed [dict get $timed $mode]
    dict lappend rows untimed [dict get $result untimed]
    dict lappend rows "worst slack" [format %.1f [lindex [dict get $result worst] 0]]
    dict lappend rows "unannotated drivers" [dict get $result unannotated]
  }
  dict for {label values} $rows { lappend lines [format $columns $label {*}$values] }
  dict for {mode bins} $histograms {
    lappend lines "worst $mode endpoint: [lindex [dict get $results "SS $mode" worst] 1]"
  }
}

set channel [open [file join $directory leakage.csv] w]
puts $channel [join $csv \n]
close $channel
set channel [open [file join $directory leakage_setup.csv] w]
puts $channel [join $csv_slack \n]
close $channel

# target
if {![llength $failures] && [dict exists $totals SS]} {
  set ss_uw [dict get $totals SS]
  if {$target eq ""} {
    lappend lines "" "target: none applies to this layout (CHECK_LEAKAGE_TARGET_SS_UW is not set)"
  } else {
    lappend lines "" [format "target: standard-cell leakage at SS at most %.3f uW" $target]
    if {$ss_uw > $target} {
      lappend failures [format "standard-cell leakage at SS is %.3f uW, above the target %.3f uW" $ss_uw $target]
    }
  }
}
if {![dict exists $totals SS] && ![llength $failures]} { lappend failures "no standard-cell leakage at SS" }

if {[llength $failures]} {
  foreach failure $failures { lappend lines "FAIL leakage: $failure" }
  check_report $lines
  exit 1
}
set summary [join [lmap corner $leakage_corners { format "%.3f uW at %s" [dict get $totals $corner] $corner }] ", "]
set endpoints [join [lmap {mode count} $timed { string cat "$count $mode" }] " and "]
set bound [expr {$target eq "" ? "no target" : [format "within the target %.3f uW at SS" $target]}]
lappend lines [format "PASS leakage: standard cells %s (%s), banks %.3f uW at every corner, setup at SS timed on %s endpoints" \
  $summary $bound [expr {$bank_count * $bank_uw}] $endpoints]
check_report $lines
