# Metal-only ECO settings of the trapping engine, release 1.2 on the routed release 1.1 layout

# changed registers
# The 1.2 netlist must differ from 1.1's in exactly these registers' fan-in, each with the reason.
set metal_registers {
  {reg_rdata[1]_reg}  {STATUS[1] now reads busy}
  {reg_rdata[8]_reg}  {ID version bit 0 changes from 0 to 1 (version 0x03)}
}

# hand edit of the 1.1 netlist
# busy is (queue count != 0) || (credits < 32). It is built next to the sequencer's registers in
# spare group 10 as its complement, idle = !q0 & !q1 & !q2 & credits[5], and driven west by the
# group's buffer. Near the register port, group 00 decodes STATUS (address bits 4:2 = 001; the
# qualifier already on the read bit's AND covers the other address bits, the request and the read)
# and an OAI21 ORs STATUS & busy into the read bit's existing value. Every spare input sits on its
# group's low tie, so a NAND2 comes from a NAND2, from an AOI22 whose B inputs stay low or from an
# OAI21 whose A2 stays low. Group 10's own NAND2 is left alone, because its tie branch runs on M4.
#
# An existing net is named by its driver (instance/pin), a new one by a name of its own. Each edit
# moves one pin from its group's low tie, or one load from its net, to the named net.
#   spare or cell        pin  net                                          value on the net
set metal_edits {
  spare_10_inv_0       A   {u_line_sequencer.credits[5]_reg/QN}          {!credits[5]}
  spare_10_inv_0       Y   metal_credits_full                            {credits[5]}
  spare_10_oai21_0     A1  {u_line_sequencer.queue_count[0]_reg/QN}      {!q0}
  spare_10_oai21_0     B   {u_line_sequencer.queue_count[1]_reg/QN}      {!q1}
  spare_10_oai21_0     Y   metal_queue_low                               {q0 | q1}
  spare_10_aoi22_0     A1  {u_line_sequencer.queue_count[2]_reg/QN}      {!q2}
  spare_10_aoi22_0     A2  metal_credits_full                            {credits[5]}
  spare_10_aoi22_0     Y   metal_queue_high                              {q2 | !credits[5]}
  spare_10_nor2_0      A   metal_queue_low                               {q0 | q1}
  spare_10_nor2_0      B   metal_queue_high                              {q2 | !credits[5]}
  spare_10_nor2_0      Y   metal_idle                                    {!busy}
  spare_10_buf_0       A   metal_idle                                    {!busy}
  spare_10_buf_0       Y   metal_idle_west                               {!busy}
  spare_00_nor2_0      A   eco_60244/Y                                   {address[3]}
  spare_00_nor2_0      B   _59737_/Y                                     {address[4] | address[7:5] != 0}
  spare_00_nor2_0      Y   metal_status_low                              {!address[4:3] & address[7:5] == 0}
  spare_00_nand2_0     A   _59735_/Y                                     {address[2]}
  spare_00_nand2_0     B   metal_status_low                              {!address[4:3] & address[7:5] == 0}
  spare_00_nand2_0     Y   metal_not_status                              {!(address[7:2] == 1)}
  spare_00_oai21_0     A1  metal_not_status                              {!(address[7:2] == 1)}
  spare_00_oai21_0     A2  metal_idle_west                               {!busy}
  spare_00_oai21_0     B   _59825_/Y                                     {!read_value[1], other addresses}
  spare_00_oai21_0     Y   metal_read_bit1                               {read_value[1]}
  _59827_              B   metal_read_bit1                               {read_value[1]}
  spare_version_0_tiehi H   metal_version_0                               {1}
  eco_60249            A1  metal_version_0                               {version[0] = 1}
}

# The nets that lose a load keep their driver, so that no net is removed: _59826_/Y (the old
# read bit 1 inverter, now without a load) and the version bit 0 TIELO's output.

# routing
# Cell pins are on M1, so every new connection changes M1, V1 and M2. The new nets and the spare
# tie nets are routed on M2 and M3, which also carry the run from group 10 to group 00 (about 80 um).
# Every other net keeps its wire. A held net that the router finds in a violation is released only
# if all of its wire lies on these layers.
set metal_layers {M1 V1 M2 V2 M3}
set metal_signal_layers {M2 M3}
set metal_route_rounds 4
set metal_route_iterations 4
set metal_route_near 3.0
set metal_corner_margin 0.5
set metal_corner_overlap 0.002

# hold
# A new load on a tapped net must leave each of its paths at least this hold slack (ps); a fix may
# use only a spare delay cell or buffer within reach.
set metal_hold_margin_ps 0.0
