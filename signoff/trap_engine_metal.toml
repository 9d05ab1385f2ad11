# Sign-off configuration of release 1.2, the metal-only ECO on the release 1.1 layout
include = "signoff/trap_engine.limits.toml"
design = "build/trap_engine_metal/design.json"
patience = 4

[vars]
run = "build/trap_engine_metal"
start = "build/trap_engine_eco"
views = "$run/views"
# the ECO stage's routed database is checked with -D layout=build/trap_engine_metal/6_route.odb
layout = "build/trap_engine_metal/7_final.odb"

[files]
synth = "$run/1_synth.v"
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
keep = ["ports", "pin_order", "pins", "outline", "base_layers"]
layers = ["M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad", "V3"]
reason = "release 1.2 is a metal-only ECO on the signed-off 1.1 layout: every cell, its place and the fill stay, and only M1 to M3 with V1 and V2 change"

# Of the 1.1 layout's pinless spares (the 58 spare TIEHI and the 8 version partner ties, which
# sign-off does not count as cells), the patch connects one, the version bit 0 TIEHI.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch routes 9 new nets, splices a stub onto each of 8 tapped nets, cuts branches off 4 nets
# that lose a pin (two spare tie nets, the old read bit inverter's output and the version bit 0
# TIELO's output), and the router may release a spare tie net in its way: at most 22.
[[goal]]
figure = "nets_rerouted"
max = 22

[[rebuilt]]
committed = "views/release-1.2/trap_engine.lef"
built = "$views/trap_engine.lef"

[[rebuilt]]
committed = "views/release-1.2/trap_engine_slow.lib"
built = "$views/trap_engine_slow.lib"

[[rebuilt]]
committed = "views/release-1.2/trap_engine_typical.lib"
built = "$views/trap_engine_typical.lib"

[[rebuilt]]
committed = "views/release-1.2/trap_engine_fast.lib"
built = "$views/trap_engine_fast.lib"

[[rebuilt]]
committed = "views/release-1.2/trap_engine_pins.csv"
built = "$views/trap_engine_pins.csv"

[[rebuilt]]
committed = "views/release-1.2/trap_engine_banks.csv"
built = "$views/trap_engine_banks.csv"
