# Slew repair stage: 6_eco.odb to 6_slew.odb
#
# Extracted parasitics can show a load pin over the Liberty slew limit that the estimates of the
# earlier stages did not, where a long tree of thin wire spreads a net's loads. On such a net this
# stage swaps the driver for its SLVT twin and every load for its RVT twin (RVT inputs take less
# charge), cells of the same size and pins, so that no wire changes and the parasitics extracted
# from the route still hold. The stage then times the result on those parasitics and fails if any
# pin is still over its limit, or if setup or hold slack in the mode of this session is negative
# at any corner.

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set build $::env(BUILD_DIR)
set ::clock_tree_built 1

proc require_file {file} {
  if {![file isfile $file] || [file size $file] == 0} { error "slew: missing or empty input $file" }
  return $file
}

read_platform $eco_corners
read_eco_liberty $eco_corners
read_stage $build/6_eco.odb
set block [ord::get_db_block]
# The ECO stage's swaps change no wire, so the parasitics extracted from the route hold here.
foreach corner $eco_corners { read_spef -corner $corner [require_file $build/6_eco.spef] }
read_sdc $::env(SDC_FILE)

# Pins over their slew limit at any corner, as {pin limit_ps slew_ps}
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} continue
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend rows [list $pin $limit $slew]
    } else {
      error "slew: unparsed line in the slew report: $line"
    }
  }
  return $rows
}

# Worst setup and hold slack at each corner, in ps
proc slack_lines {} {
  global eco_corners
  set lines {}
  foreach corner $eco_corners {
    lappend lines [format "%s setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
  return $lines
}

# The twin of a master in another Vt flavour, if it has the same size and pins and isn't barred
proc vt_twin {master flavour} {
  global eco_flavours eco_barred
  set name [$master getName]
  set base ""
  foreach suffix $eco_flavours {
    if {[string match *$suffix $name]} { set base [string range $name 0 end-[string length $suffix]] }
  }
  if {$base eq ""} { return "" }
  set twin_name $base$flavour
  if {$twin_name eq $name} { return "" }
  foreach pattern $eco_barred {
    if {[string match $pattern $twin_name]} { return "" }
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} { return "" }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} { return "" }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  if {$pins ne [lsort [lmap mterm [$twin getMTerms] { $mterm getName }]]} { return "" }
  return $twin
}

proc swap {inst flavour} {
  set twin [vt_twin [$inst getMaster] $flavour]
  if {$twin eq ""} { return 0 }
  if {![$inst swapMaster $twin]} { error "slew: [$inst getName] did not take [$twin getName]" }
  return 1
}

set violators [slew_violators]
puts "slew: [llength $violators] pins over their slew limit"
foreach line [slack_lines] { puts "slew: before, $line" }
set nets {}
foreach row $violators {
  lassign $row pin limit slew
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} { error "slew: $pin over its limit is not a cell input" }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} { error "slew: clock net [$net getName] is over its slew limit" }
  if {$net ni $nets} { lappend nets $net }
}

set swapped 0
foreach net $nets {
  set driver [driver_iterm $net]
  if {$driver eq ""} { error "slew: net [$net getName] has no cell driver" }
  set cell [$driver getInst]
  set from [[$cell getMaster] getName]
  set driver_swaps [swap $cell _ASAP7_75t_SL]
  set load_swaps 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    incr load_swaps [swap [$iterm getInst] _ASAP7_75t_R]
  }
  incr swapped [expr {$driver_swaps + $load_swaps}]
  puts "slew: net [$net getName]: driver [$cell getName] $from to [[$cell getMaster] getName], $load_swaps of $loads loads to RVT"
}

set left [slew_violators]
foreach row $violators {
  sta::redirect_string_begin
  report_slews [get_pins [lindex $row 0]]
  puts "slew: after, [string trim [sta::redirect_string_end]] (was [lindex $row 2], limit [lindex $row 1])"
}
foreach line [slack_lines] { puts "slew: after, $line" }
if {[llength $left]} { error "slew: [llength $left] pins still over their slew limit: [lrange $left 0 4]" }
foreach corner $eco_corners {
  if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
    error "slew: the swaps leave negative slack at $corner"
  }
}
puts "slew: $swapped cells swapped, no pin over its slew limit"

save_stage $build/6_slew.odb
report_stage slew $build/reports
commit_stage $build/6_slew.odb
