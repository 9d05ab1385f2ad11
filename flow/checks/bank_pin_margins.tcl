# Worst setup and hold slack at the banks' input pins, one corner and mode per session
# BUILD_DIR, MARGIN_CORNER (slow, typical or fast) and MARGIN_SDC name the run, and the line goes to
# stdout. MARGIN_BARE=1 sets the banks' check derate back to 1.0, as constraints without it had.

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/eco.tcl
set build $::env(BUILD_DIR)
set corner $::env(MARGIN_CORNER)
set mode [file rootname [file tail $::env(MARGIN_SDC)]]
set ::clock_tree_built 1

read_platform [list $corner]
read_eco_liberty [list $corner]
read_stage $build/7_final.odb
read_spef $build/7_final.spef
read_sdc $::env(MARGIN_SDC)
set bare [expr {[info exists ::env(MARGIN_BARE)] && $::env(MARGIN_BARE)}]
if {$bare} {
  set_timing_derate -cell_check -early 1.0 [get_lib_cells */$bank_master]
  set_timing_derate -cell_check -late 1.0 [get_lib_cells */$bank_master]
}

set banks [get_cells -hierarchical -filter "ref_name == $bank_master"]
if {[llength $banks] != 20} { error "bank_pin_margins: [llength $banks] banks found, 20 expected" }
set pins {}
foreach pin [get_pins -of_objects $banks -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} { lappend pins $pin }
}

set line [format "%-6s %-8s %-7s %5d pins" $mode $corner [expr {$bare ? "bare" : "derated"}] [llength $pins]]
foreach side {max min} {
  set paths [find_timing_paths -to $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "bank_pin_margins: no $side path to a bank input" }
  set path [lindex $paths 0]
  append line [format "  %s %+7.1f ps at %s from %s" [expr {$side eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
puts "bank_pin_margins: $line"
