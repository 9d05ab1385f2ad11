# Read path, input slack and read-bus length of every line-buffer bank at the slow corner
set check_name bank_table
source [file join [file dirname [info script]] common.tcl]

set database [check_setting CHECK_DB build/trap_engine/7_final.odb]
set spef_default [expr {[file exists build/trap_engine/7_final.spef] ? "build/trap_engine/7_final.spef" : ""}]
set spef [check_setting CHECK_SPEF $spef_default]
set sdc [check_setting CHECK_SDC constraints/func.sdc]
set allow_unrouted [check_setting CHECK_ALLOW_UNROUTED 0]
set routed_def [check_setting CHECK_DEF build/trap_engine/7_final.def]
set bank_master fakeram_256x64
set planes {C M Y K D}
if {![info exists ::env(FLOW_HOME)]} { check_fail "FLOW_HOME is not set" }
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

check_input $sdc
if {$spef ne ""} { check_input $spef }
set block [check_open_db $database]

# slow corner, every flavour
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]]
    if {![llength $found]} { check_fail "no SS $group $flavour Liberty in $lib_dir" }
    read_liberty [lindex $found 0]
  }
}
read_liberty [check_input $lib_dir/$bank_master.lib]
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { check_fail "the Liberty time unit is not 1 ps" }

set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master] && ![$master isBlock]} continue
  if {[sta::find_liberty_cell [$master getName]] eq "NULL"} { lappend missing [$master getName] }
}
if {[llength $missing]} { check_fail "cells without SS Liberty: [lrange [lsort -unique $missing] 0 9]" }

# The constraints measure port budgets against the built tree, as the flow does after clock tree synthesis.
set clock_nets 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} { incr clock_nets }
}
set ::clock_tree_built [check_setting CHECK_CLOCK_TREE [expr {$clock_nets > 0}]]

proc load_parasitics {} {
  global spef platform_dir
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
}
load_parasitics
read_sdc $sdc
# A load set by the constraints is timed correctly only once the parasitics are read again.
load_parasitics
set parasitics [expr {$spef ne "" ? "extracted ($spef)" : "estimated from placement"}]

proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

proc bank_pins {cell prefix} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[string match "*/$prefix*" [get_full_name $pin]]} { lappend pins $pin }
  }
  return $pins
}

# Routed lengths come from the DEF of the same database, since this OpenROAD's Tcl gives no
# wire length.
set routed_lengths {}
if {[file isfile $routed_def]} {
  # A DEF of another layout is caught by its component count, since file dates don't survive a restore.
  set def_components [exec grep -m 1 -E {^COMPONENTS [0-9]+ ;} $routed_def]
  if {[lindex $def_components 1] != [llength [$block getInsts]]} {
    check_fail "$routed_def holds [lindex $def_components 1] components, $database [llength [$block getInsts]]"
  }
  foreach {name length} [exec python3 signoff/checks/net_lengths.py $routed_def] {
    dict set routed_lengths $name $length
  }
}

# The read path's wire runs from the bank through repeaters and the rotation mux to the capture
# register, so every combinational cell on the way is followed.
proc bus_length {iterm} {
  global unrouted
  set total 0.0
  set queue [list [$iterm getNet]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set key [string map {\\ {}} [$net getName]]
      if {![dict exists $::routed_lengths $key]} { check_fail "net $key is routed but not in $::routed_def" }
      set total [expr {$total + [dict get $::routed_lengths $key]}]
    } else {
      incr unrouted
      set box [$net getTermBBox]
      set total [expr {$total + [microns [expr {[$box dx] + [$box dy]}]]}]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $total
}

set banks [get_cells -filter "ref_name == $bank_master"]
if {[llength $banks] != 20} { check_fail "found [llength $banks] banks of $bank_master, 20 expected" }

set unrouted 0
set rows {}
set failures {}
set worst_paths {}
foreach cell $banks {
  set name [get_full_name $cell]
  if {![regexp {g_plane\[(\d+)\]\.g_slot\[(\d+)\]\.u_bank\.u_sram$} $name -> plane slot] || $plane > 4 || $slot > 3} {
    check_fail "bank $name names no plane and slot"
  }
  set inst [sta::sta_to_db_inst $cell]
  lassign [$inst getLocation] x y

  set lengths {}
  for {set bit 0} {$bit < 64} {incr bit} {
    set iterm [$inst findITerm "rd_out\[$bit\]"]
    if {$iterm eq "NULL"} { check_fail "$name has no rd_out\[$bit\]" }
    lappend lengths [bus_length $iterm]
  }

  set read_pins [bank_pins $cell rd_out]
  set read [worst_path -through $read_pins]
  set captures {}
  foreach path [find_timing_paths -path_delay max -through $read_pins -group_path_count 1000 -endpoint_path_count 1] {
    lappend captures [[get_property $path endpoint] instance]
  }

  # The capture registers also start scan hops, so only data inputs count as the window's end.
  set window {}
  if {[llength $captures]} {
    foreach path [find_timing_paths -path_delay max -from [lsort -unique $captures] -group_path_count 5000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set end [get_full_name [get_property $path endpoint]]
      if {![string match */D $end]} continue
      set window [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
      break
    }
  }

  set slacks [list read $read window $window]
  foreach input {addr_in ce_in we_in wd_in} {
    lappend slacks $input [worst_path -to [bank_pins $cell $input]]
  }
  dict for {group worst} $slacks {
    if {![llength $worst]} {
      lappend failures "bank [lindex $planes $plane]$slot: no timed path for $group"
      dict set slacks $group {none - -}
    } elseif {[lindex $worst 0] < 0} {
      lappend failures [format "bank %s%d: %s slack %.1f ps (%s to %s)" [lindex $planes $plane] $slot $group {*}$worst]
    }
  }
  lappend worst_paths [list "[lindex $planes $plane]$slot" [dict get $slacks read] [dict get $slacks window]]
  lappend rows [list $plane $slot [microns $x] [microns $y] [$inst getOrient] \
    [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength [lsort -unique $captures]] \
    {*}[lmap group {read window addr_in ce_in we_in wd_in} { lindex [dict get $slacks $group] 0 }]]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
if {$unrouted && !$allow_unrouted} {
  check_fail "$unrouted read-bus nets have no routing in $database"
}
set length_source [expr {$unrouted ? "half-perimeter estimate, $unrouted nets unrouted" : "routed"}]

# table
set header {plane slot x_um y_um orient rd_out_total_um rd_out_longest_um captures \
  read_slack_ps window_slack_ps addr_slack_ps ce_slack_ps we_slack_ps wdata_slack_ps}
set directory [check_setting CHECK_REPORTS build/checks]
file mkdir $directory
set channel [open [file join $directory bank_table.csv] w]
puts $channel "# Bank table of [$block getName] at the slow corner, written by signoff/checks/bank_table.tcl from [file tail $database]\n[join $header ,]"
set lines [list "bank_table on $database" \
  "slow corner SS, constraints $sdc, parasitics $parasitics, clock tree [expr {$::clock_tree_built ? {propagated} : {ideal}}]" \
  "read-bus length: $length_source" "" \
  [format "%-5s %4s %8s %8s %-6s %9s %8s %5s %8s %8s %8s %8s %8s %8s" plane slot x_um y_um orient \
    total_um long_um caps read window addr ce we wdata] \
  [format "%-5s %4s %8s %8s %-6s %9s %8s %5s %8s %8s %8s %8s %8s %8s" {} {} {} {} {} rd_out rd_out {} ps ps ps ps ps ps]]
proc picoseconds {value} { return [expr {[string is double -strict $value] ? [format %.1f $value] : $value}] }
foreach row $rows {
  set row [lreplace $row 0 0 [lindex $planes [lindex $row 0]]]
  set slack_text [lmap value [lrange $row 8 end] { picoseconds $value }]
  puts $channel [join [list [lindex $row 0] [lindex $row 1] {*}[lmap value [lrange $row 2 3] { format %.3f $value }] \
    [lindex $row 4] {*}[lmap value [lrange $row 5 6] { format %.1f $value }] [lindex $row 7] {*}$slack_text] ,]
  lappend lines [format "%-5s %4d %8.2f %8.2f %-6s %9.1f %8.1f %5d %8s %8s %8s %8s %8s %8s" \
    {*}[lrange $row 0 7] {*}$slack_text]
}
close $channel

lappend lines "" "worst read paths (bank to capture register, capture register to window):"
foreach entry $worst_paths {
  lassign $entry bank read window
  lappend lines [format "%-3s %8s ps  %s -> %s" $bank [picoseconds [lindex $read 0]] {*}[lrange $read 1 2]]
  lappend lines [format "%-3s %8s ps  %s -> %s" {} [picoseconds [lindex $window 0]] {*}[lrange $window 1 2]]
}

if {[llength $failures]} {
  foreach failure $failures { lappend lines "FAIL bank_table: $failure" }
  check_report $lines
  exit 1
}
set slacks [concat {*}[lmap row $rows { lrange $row 8 end }]]
lappend lines [format "PASS bank_table: 20 banks, worst slack %.1f ps, longest read bit %.1f um" \
  [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 6 }]]]
check_report $lines
