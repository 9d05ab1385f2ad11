# Sign-off configuration of the flat trapping engine
include = "signoff/trap_engine.limits.toml"
design = "design.json"
patience = 4

[vars]
run = "build/trap_engine"
views = "$run/views"

[files]
synth = "$run/1_synth.v"
odb = "$run/7_final.odb"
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
reason = "scan flops and chains are stitched by placement after global placement"

[power]
workload = "test=workload"

[[rebuilt]]
committed = "views/release-1.4/trap_engine.lef"
built = "$views/trap_engine.lef"

[[rebuilt]]
committed = "views/release-1.4/trap_engine_slow.lib"
built = "$views/trap_engine_slow.lib"

[[rebuilt]]
committed = "views/release-1.4/trap_engine_typical.lib"
built = "$views/trap_engine_typical.lib"

[[rebuilt]]
committed = "views/release-1.4/trap_engine_fast.lib"
built = "$views/trap_engine_fast.lib"

[[rebuilt]]
committed = "views/release-1.4/trap_engine_pins.csv"
built = "$views/trap_engine_pins.csv"

[[rebuilt]]
committed = "views/release-1.4/trap_engine_banks.csv"
built = "$views/trap_engine_banks.csv"
