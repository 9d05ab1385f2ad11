# Generator of a deliberately bad input for gds_layers: one top-level M2 wire moved up by one M2 track
# klayout -zz -r gds_layers_m2_move.py, with CHECK_GDS and CHECK_BAD_OUT set
import os
import sys

import pya

TOP = "trap_engine"
M2 = (20, 0)
TRACK_UM = 0.036

source = os.environ.get("CHECK_GDS") or ""
target = os.environ.get("CHECK_BAD_OUT") or ""
if not os.path.isfile(source) or not target:
    print(f"gds_layers_m2_move: missing GDS '{source}' or CHECK_BAD_OUT")
    sys.exit(1)

layout = pya.Layout()
layout.read(source)
top = layout.cell(TOP) if layout.has_cell(TOP) else None
layer = layout.find_layer(*M2)
if top is None or layer is None:
    print(f"gds_layers_m2_move: no {TOP} or no M2 in {source}")
    sys.exit(1)

# The westmost, then southmost, M2 wire of the top cell, so that the same wire moves every time
wires = [shape for shape in top.shapes(layer).each() if not shape.is_text()]
if not wires:
    print(f"gds_layers_m2_move: {TOP} draws nothing on M2 in {source}")
    sys.exit(1)
wire = min(wires, key=lambda shape: (shape.bbox().left, shape.bbox().bottom))
before = wire.dbbox()
wire.transform(pya.Trans(0, round(TRACK_UM / layout.dbu)))

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
layout.write(target)
print(f"gds_layers_m2_move: M2 wire {before} moved to {wire.dbbox()} in {target}")
