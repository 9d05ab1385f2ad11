# Sign-off configuration of release 1.3, Vt swaps on the release 1.2 layout
include = "signoff/trap_engine.limits.toml"
design = "build/trap_engine_metal/design.json"
patience = 4

# The function is that of 1.2, so 1.2's patched RTL, bench and synthesis stand for 1.3.
[vars]
run = "build/trap_engine_vt"
start = "build/trap_engine_metal"
views = "$run/views"
layout = "build/trap_engine_vt/7_final.odb"

[files]
synth = "$start/1_synth.v"
odb = "$layout"
gds = "$run/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by placement after global placement, and the 1.1 ECO's new flop is spliced into a chain"

[power]
workload = "test=workload"

[frozen]
start = "$start/7_final.odb"
keep = ["ports", "pin_order", "pins", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 swaps cells for Vt twins of the same footprint and pins on the signed-off 1.2 layout: no cell moves and no wire or via changes, so only the threshold-voltage implants differ"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# the swaps that the stage kept, each listed with its slack in build/trap_engine_vt/vt_eco_swaps.csv
[[goal]]
figure = "cells_resized"
max = 47723

# Sign-off takes leakage at TT, where the 20 banks' Liberty leakage (128.9 uW each, 2.578 mW in
# 1.2's power/instances.tsv) is nearly all of it. The bound is on the standard cells alone: at most
# half of 1.2's 0.100237 mW (leakage_power_mw 2.678237 less the banks).
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 2.578"
max = 0.0501185

[[rebuilt]]
committed = "views/release-1.3/trap_engine.lef"
built = "$views/trap_engine.lef"

[[rebuilt]]
committed = "views/release-1.3/trap_engine_slow.lib"
built = "$views/trap_engine_slow.lib"

[[rebuilt]]
committed = "views/release-1.3/trap_engine_typical.lib"
built = "$views/trap_engine_typical.lib"

[[rebuilt]]
committed = "views/release-1.3/trap_engine_fast.lib"
built = "$views/trap_engine_fast.lib"

[[rebuilt]]
committed = "views/release-1.3/trap_engine_pins.csv"
built = "$views/trap_engine_pins.csv"

[[rebuilt]]
committed = "views/release-1.3/trap_engine_banks.csv"
built = "$views/trap_engine_banks.csv"
