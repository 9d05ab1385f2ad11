# Scan shift mode of trap_engine, times in ps and loads in fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every flop shifts its chain in this mode, so the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]

# board loads
set_load 10 [all_outputs]

# drivers, the clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port
set data_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The line-buffer banks have a typical view only, so their arcs and checks take 10%: the
# clock-to-output arc is 10% faster early and slower late, and each setup and hold requirement at
# a bank input is 10% longer. The timer scales a hold check by the early factor and a setup
# check by the late one, so both check factors are 1.10.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]
