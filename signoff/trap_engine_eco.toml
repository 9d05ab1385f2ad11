# Sign-off configuration of release 1.1, the functional ECO on the release 1.0 layout
include = "signoff/trap_engine.limits.toml"
design = "build/trap_engine_eco/design.json"
patience = 4

[vars]
run = "build/trap_engine_eco"
start = "build/trap_engine"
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
reason = "scan flops and chains are stitched by placement after global placement, and the ECO's new flop is spliced into a chain"

[power]
workload = "test=workload"

[frozen]
start = "$start/7_final.odb"
keep = ["ports", "pin_order", "pins", "outline", "placement"]
# The old read-data and settings gates that drive nothing once the patch is wired. The stage also
# takes out 648 of the 117,501 start fill cells where the new and spare cells stand, and puts the
# rest back as they were; the placement check leaves fill out, so no fill is named here (an
# except that matches no change fails the check).
except = [
  "_41163_",
  "_41164_",
  "_41165_",
  "_41166_",
  "_41167_",
  "_41168_",
  "_41169_",
  "_41170_",
  "_48446_",
  "_59772_",
  "_59777_",
  "_59778_",
  "_59779_",
  "_59780_",
  "_59781_",
  "_59782_",
  "_59783_",
  "_59784_",
  "_59785_",
  "_59789_",
  "_59790_",
  "_59791_",
  "_59828_",
  "_59829_",
  "_59830_",
  "_59831_",
  "_59832_",
  "_59833_"
]
reason = "release 1.1 is an ECO on the signed-off 1.0 layout, whose outline, pins and cell placement the parent keeps; the ECO removes fill where new cells stand and the gates that the patch leaves without a load"

# The patch adds 99 cells (90 gates, 8 version ties and the new flop), 8 ties of the opposite
# value and 638 spare cells, and may add a few delay cells for hold: at most 760.
# Sign-off counts only the new cells with a connected pin (679), leaving out the 58 spare TIEHI and
# the 8 partner ties. The bound was set on every placed cell, the larger count, so it stays at 760.
[[goal]]
figure = "cells_added"
max = 760

[[goal]]
figure = "cells_moved"
max = 0

# The patch touches 217 nets. The router may also move the neighbours that it meets, up to about
# a third as many again.
[[goal]]
figure = "nets_rerouted"
max = 300

[[rebuilt]]
committed = "views/release-1.1/trap_engine.lef"
built = "$views/trap_engine.lef"

[[rebuilt]]
committed = "views/release-1.1/trap_engine_slow.lib"
built = "$views/trap_engine_slow.lib"

[[rebuilt]]
committed = "views/release-1.1/trap_engine_typical.lib"
built = "$views/trap_engine_typical.lib"

[[rebuilt]]
committed = "views/release-1.1/trap_engine_fast.lib"
built = "$views/trap_engine_fast.lib"

[[rebuilt]]
committed = "views/release-1.1/trap_engine_pins.csv"
built = "$views/trap_engine_pins.csv"

[[rebuilt]]
committed = "views/release-1.1/trap_engine_banks.csv"
built = "$views/trap_engine_banks.csv"
