# Functional ECO settings of the trapping engine, release 1.1 on the routed release 1.0 layout

# changed registers
# Registers whose fan-in the patched RTL changes, each with the reason. The stage compares the two
# netlists and stops when it finds another list.
set eco_registers {
  radius_off_reg            {new: a written radius of 0 turns trapping off until the next radius write}
  {reg_rdata[0]_reg}        {radius readback bit 0 is now !radius2 && !radius_off, so radius 0 reads back 0}
  {reg_rdata[8]_reg}        {ID version bit 0 changes from 1 to 0 (version 0x02) and comes from its own tie cell}
  {reg_rdata[9]_reg}        {ID version bit 1 changes from 0 to 1 and comes from its own tie cell}
  {reg_rdata[10]_reg}       {ID version bit 2 keeps 0 but now comes from its own tie cell}
  {reg_rdata[11]_reg}       {ID version bit 3 keeps 0 but now comes from its own tie cell}
  {reg_rdata[12]_reg}       {ID version bit 4 keeps 0 but now comes from its own tie cell}
  {reg_rdata[13]_reg}       {ID version bit 5 keeps 0 but now comes from its own tie cell}
  {reg_rdata[14]_reg}       {ID version bit 6 keeps 0 but now comes from its own tie cell}
  {reg_rdata[15]_reg}       {ID version bit 7 keeps 0 but now comes from its own tie cell}
  {settings_value[16]_reg}  {intensity bit 0 of the strip settings, sampled as 0 while radius_off is set}
  {settings_value[17]_reg}  {intensity bit 1, sampled as 0 while radius_off is set}
  {settings_value[18]_reg}  {intensity bit 2, sampled as 0 while radius_off is set}
  {settings_value[19]_reg}  {intensity bit 3, sampled as 0 while radius_off is set}
  {settings_value[20]_reg}  {intensity bit 4, sampled as 0 while radius_off is set}
  {settings_value[21]_reg}  {intensity bit 5, sampled as 0 while radius_off is set}
  {settings_value[22]_reg}  {intensity bit 6, sampled as 0 while radius_off is set}
  {settings_value[23]_reg}  {intensity bit 7, sampled as 0 while radius_off is set}
  {settings_value[24]_reg}  {intensity bit 8, sampled as 0 while radius_off is set}
}

# Copied gates and their nets take this prefix, since the patched netlist's gate and net names
# repeat names of the layout.
set eco_prefix eco

# version ties
# Found by name in the patched netlist and the layout, copied with their cones and kept dont_touch.
# Each gets a tie of the other value beside it, so that a metal-only change can re-strap the bit.
set version_tie_pattern {u_reg_port.g_version*.u_version_tie.*.u_tie}
set tie_opposite {
  TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
  TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
}

# spare cells
# The synthesized netlist is mostly inverters, AND-OR and OR-AND gates and two-input gates, with
# XNOR compares in the decision array. A functional fix here inverts or gates a control (INV,
# NAND2, NOR2), selects between two values (AOI22 with an inverter), adds a term (OAI21) or
# changes a compare (XNOR2). The buffer drives a re-strapped wire that runs beyond a group's
# reach, and the delay cell mends a hold miss that a metal change causes, since the layout holds
# only a few ps of hold margin. The low tie holds every spare input, and the high tie is a
# constant for a re-strap.
set spare_mix {
  inv   INVx2_ASAP7_75t_L
  inv   INVx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  xnor2 XNOR2x2_ASAP7_75t_L
  buf   BUFx4_ASAP7_75t_L
  delay HB2xp67_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}

# Groups stand on a square grid over the standard-cell area, clear of the banks, and along the
# middle of each bank channel, so that every logic cell lies within about 25 um of a group (the
# stage reports the figure). A re-strap out and back is then at most about 50 um, which is about
# 9 fF and 1.6 kohm in the platform's wire model, so a long one goes through the group's BUFx4.
# The count follows from the pitch, about 1% of the layout's 57,000 logic cells. A metal-only change finds the spares by name: spare_NN_KIND_I
# (spare_07_nand2_0), each group's spare_NN_tielo on spare_NN_low, and the version ties' partners
# spare_version_BIT_KIND.
set spare_pitch 26.0
set spare_clearance 2.0
# The version ties get a group of their own when the grid leaves them farther than this.
set spare_reach 16.0

# No spare flops. Every flop of the block is a scan flop on one of 16 chains and is clocked from
# a leaf of the balanced tree or from one of its clock gates' branches. A spare flop would load a
# leaf net and lengthen a chain now, against a hold margin of a few ps, and a fix that needs a
# register also needs that register's clock branch, which a spare at a fixed place would seldom
# match. A register fix is a base-layer ECO like this one.

# delay cells
# Where a new or touched path keeps less hold slack than this at global route, a delay cell goes on
# its endpoint's net. The release flow repaired hold to 12 ps at global route and kept +1.8 ps at
# sign-off.
# The kit's delay cells (hold_cells) are tried from the smallest up.
set eco_hold_margin_ps 12.0
set eco_delay_rounds 4

# routing
# The touched nets are routed with every other net held. Each round releases the held nets that the
# router found in violations. A round stops after the router's fifth pass, since its later passes
# (the stubborn tiles) went over the whole block and took 34 to 45 GB here.
set eco_route_rounds 3
set eco_route_iterations 4

# A scratch session of the router holds only the nets with a wire within this of the guides of
# the nets that it routes (um): it routes inside the guides, and the rest only cost memory.
set eco_route_near 3.0

# corner-to-corner spacing
# The router leaves corner markers against held wires (see the stage). The check covers the metal
# within this margin of the rerouted nets' guides (um), and a patch makes the rerouted wire's end
# run this far (um) alongside the other wire's end, as the router's own patches do where it sees
# the other net (1 nm seen).
set eco_corner_margin 0.5
set eco_corner_overlap 0.002
