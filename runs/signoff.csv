name,figure,value
trap_engine,bench_cycles,15901
trap_engine,bench_pixels_per_cycle,2
trap_engine,cell_area_um2,10049.2
trap_engine,core_area_um2,45079.5
trap_engine,die_area_um2,46494.2
trap_engine,die_aspect,1.49113
trap_engine,excepted_endpoints,0
trap_engine,exceptions,2
trap_engine,hold_slack_ns,0.000949
trap_engine,period_ns,1
trap_engine,power_mw,120.079
trap_engine,setup_slack_ns,0.048623
trap_engine,synth_cells,49710
trap_engine,timed_endpoints,62472
trap_engine,wire_length_um,515687
trap_engine_eco,bench_cycles,15901
trap_engine_eco,bench_pixels_per_cycle,2
trap_engine_eco,cell_area_um2,10016.8
trap_engine_eco,core_area_um2,45079.5
trap_engine_eco,die_area_um2,46494.2
trap_engine_eco,die_aspect,1.49113
trap_engine_eco,excepted_endpoints,0
trap_engine_eco,exceptions,2
trap_engine_eco,hold_slack_ns,0.001232
trap_engine_eco,period_ns,1
trap_engine_eco,power_mw,119.972
trap_engine_eco,setup_slack_ns,0.034984
trap_engine_eco,synth_cells,49617
trap_engine_eco,timed_endpoints,62472
trap_engine_eco,wire_length_um,512120
trap_engine_metal,bench_cycles,15901
trap_engine_metal,bench_pixels_per_cycle,2
trap_engine_metal,cell_area_um2,10016.8
trap_engine_metal,core_area_um2,45079.5
trap_engine_metal,die_area_um2,46494.2
trap_engine_metal,die_aspect,1.49113
trap_engine_metal,excepted_endpoints,0
trap_engine_metal,exceptions,2
trap_engine_metal,hold_slack_ns,0.001232
trap_engine_metal,period_ns,1
trap_engine_metal,power_mw,119.973
trap_engine_metal,setup_slack_ns,0.034971
trap_engine_metal,synth_cells,49648
trap_engine_metal,timed_endpoints,62472
trap_engine_metal,wire_length_um,512356
trap_engine_vt,bench_cycles,15901
trap_engine_vt,bench_pixels_per_cycle,2
trap_engine_vt,cell_area_um2,10016.8
trap_engine_vt,cell_leakage_mw,0.0360883
trap_engine_vt,core_area_um2,45079.5
trap_engine_vt,die_area_um2,46494.2
trap_engine_vt,die_aspect,1.49113
trap_engine_vt,excepted_endpoints,0
trap_engine_vt,exceptions,2
trap_engine_vt,hold_slack_ns,0.004811
trap_engine_vt,period_ns,1
trap_engine_vt,power_mw,119.267
trap_engine_vt,setup_slack_ns,0.037078
trap_engine_vt,synth_cells,49648
trap_engine_vt,timed_endpoints,62472
trap_engine_vt,wire_length_um,512356
