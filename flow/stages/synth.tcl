# Synthesis with yosys: yosys -c flow/stages/synth.tcl

source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/$::env(DESIGN)/setup.tcl
set build $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $build/reports
if {![llength $rtl_files]} { error "no RTL files given" }

# cells and macros as black boxes
set map_libs [liberty_files slow LVT]
foreach lib $map_libs { yosys read_liberty -lib -overwrite $lib }

# elaboration
yosys read_slang --top $design --ignore-assertions {*}$rtl_files
yosys hierarchy -check -top $design

# generic synthesis, flat, without the stock adder map
yosys synth -top $design -flatten -booth -noabc
yosys opt_clean -purge

# Flops are named after their register bits here, before mapping, so that their names survive.
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flops
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
set seq_lib [lsearch -inline -glob $map_libs *SEQ_LVT_*]
yosys dfflibmap -liberty $seq_lib {*}$dont_use_args
yosys opt

# logic, mapped for delay
set constraint_file $build/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set lib_args {}
foreach lib [lsearch -all -inline -not -glob $map_libs *fakeram*] { lappend lib_args -liberty $lib }
yosys abc -D $clock_period_ps -constr $constraint_file {*}$lib_args {*}$dont_use_args

# clean-up, ties and pass-through buffers
yosys setundef -zero
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf {*}$pass_buffer
yosys opt_clean -purge
yosys check -assert -mapped

# reports and netlist
set stat_args {}
foreach lib $map_libs { lappend stat_args -liberty $lib }
yosys tee -o $build/reports/synth_stat.txt stat {*}$stat_args
yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
file rename -force $build/1_synth.v.tmp $build/1_synth.v
