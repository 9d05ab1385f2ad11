# Netlist of a database for the project's own simulations
set check_name write_netlist
source [file join [file dirname [info script]] common.tcl]

set database [check_setting CHECK_DB build/trap_engine/7_final.odb]
set netlist [check_setting CHECK_NETLIST_OUT build/checks/trap_engine.v]
check_open_db $database
file mkdir [file dirname $netlist]
write_verilog $netlist
if {![file size $netlist]} { check_fail "write_verilog left $netlist empty" }
puts "write_netlist: $database to $netlist"
