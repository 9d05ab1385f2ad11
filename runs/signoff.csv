name,figure,value
trap_engine,bench_cycles,15905
trap_engine,bench_pixels_per_cycle,2
trap_engine,cell_area_um2,9934.14
trap_engine,core_area_um2,42323.9
trap_engine,die_area_um2,42778.6
trap_engine,excepted_endpoints,0
trap_engine,exceptions,2
trap_engine,hold_slack_ns,0.000327
trap_engine,period_ns,1
trap_engine,power_mw,119.103
trap_engine,setup_slack_ns,0.015788
trap_engine,synth_cells,49502
trap_engine,timed_endpoints,62320
trap_engine,wire_length_um,510076
