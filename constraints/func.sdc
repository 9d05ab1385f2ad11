# Functional mode of trap_engine, times in ps and loads in fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift has a mode of its own, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# board loads
set_load 5 [get_ports {in_ready out_data[*] out_valid out_first out_last}]
set_load 10 [get_ports {reg_ack reg_rdata[*]}]
set_load 10 [get_ports {scan_out[*]}]

# drivers, the clock included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# pixel input
set pixel_in [get_ports {in_data[*] in_valid in_first in_last}]
set_input_delay {*}$outside -max 400 $pixel_in
set_input_delay {*}$outside -min 0 $pixel_in
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# pixel output
set pixel_out [get_ports {out_data[*] out_valid out_first out_last}]
set_output_delay {*}$outside -max 450 $pixel_out
set_output_delay {*}$outside -min 0 $pixel_out
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# register port
set register_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 550 $register_in
set_input_delay {*}$outside -min 0 $register_in
set_output_delay {*}$outside -max 550 $register_out
set_output_delay {*}$outside -min 0 $register_out

# reset
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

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
