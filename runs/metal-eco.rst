==============================
Release 1.2 metal-only ECO
==============================

Release 1.2 makes ``STATUS[1]`` read busy and ``ID`` read version 0x03,
with every base layer of the signed-off 1.1 layout kept. The ECO stage
(``flow/stages/metal_eco.tcl``, settings in
``flow/trap_engine/metal_eco.tcl``) edits the 1.1 final database, routes
the new connections on M2 and M3 against the held 1.1 wires, and patches
the corner markers that the router leaves. The 1.0 timing check, final and
views scripts then run on it unchanged in ``build/trap_engine_metal/``. The
figures below come from ``make metal-timing`` and ``make metal-views`` in
the main build folder at 8 threads, on the working tree that became commit
8ac07ae, unless a line says otherwise. That commit differs from the tree
that ran in a comment of the RTL patch and in a subcommand of
``flow/lib/metal_wires.py`` that the stage did not call.

Busy without a register
=======================

busy is (settings queue count != 0) || (output credits < 32), from
registers that 1.1 already has. A strip's settings enter the queue two
edges after its ``in_first`` beat (the pin register, then the staging
register) and leave it at the edge where the strip's last token is
emitted, which takes that token's credit at the same edge. The credit
comes back one edge after the ``out_last`` beat transfers. So busy after
edge k is exactly I(k-2) > O(k-1), with I and O the counts of ``in_first``
and ``out_last`` transfers, and a read at access edge e returns
I(e-3) > O(e-2). A staged strip waits only while the queue is full, when
busy is 1 anyway. Since ``credits`` never exceeds 32, ``credits < 32`` is
``credits[5] == 0``, which makes the hand edit small.

The 1.2 bench checks that rule on every ``STATUS`` read from the port
handshakes alone, in eight of its twelve runs with a poller beside the
register sequence. ``late`` polls every four cycles across one-cycle steps
of the gap between one-line strips, so reads land on every edge around each
rise and fall. Eight faults planted in scratch copies (rise one edge early
or late, fall early or late, either term missing, version 0x02, bits 0 and
1 swapped) each failed the bench, for example::

    fail run/test=late,poll_edges: BENCH FAIL STATUS read at edge 20586 returned 00000000,
      expected busy 1 (8 in_first transfers to edge 20583, 7 out_last transfers to edge 20584)

Those scratch runs are not part of the record. The cases that the busy bit
needs are covered by these bench runs (every read checked, ``+poll`` adding
reads back to back from a second register master):

==========================================  ======================================
Case                                        Runs
==========================================  ======================================
idle after reset                            every polled run, ``regs``
one-line strip                              ``onelines``, ``late``
many-line strips back to back               ``settings``, ``stalls``
gap longer than ``FLUSH_IDLE``, flush ends  ``radius0`` (limit 16), ``late``
``FLUSH_IDLE`` of 0                         ``late``
``out_ready`` low with the output full      ``stalls`` (``+hold_last=300``)
framing error that closes a strip           ``framing``, ``radius0``
reset mid-strip                             ``reset``
beats dropped outside a strip               ``framing``
radius-0 strip                              ``radius0``
``STATUS`` polled through a whole strip     the eight ``+poll`` runs
``ID`` 0x54520310                           ``regs``, the four-state run
==========================================  ======================================

``make metal-test`` passed:
bench 15 of 15 items, coverage 100% of lines and branches, mutants 30 of
30 and 18 of 20 in control, the same two survivors as in 1.1.

Patch
=====

The two syntheses (1.1 and 1.2 patched RTL, same script) differ in exactly
``reg_rdata[1]`` and ``reg_rdata[8]``, as the stage's compare reports::

    eco_cones: 31556 sinks compared, 2 registers differ (0 new), cones of 42 gates bounded by 24 sources
    metal_eco: register reg_rdata[1]_reg (changed, D): STATUS[1] now reads busy
    metal_eco: register reg_rdata[8]_reg (changed, D): ID version bit 0 changes from 0 to 1 (version 0x03)

The layout netlist was then edited by hand, following the table in the
settings file. In 1.1 read bit 1 is ``AND2(qualifier, INV(_27703_))``,
where ``_27703_`` is the OA211 product of the other addresses' terms and the
qualifier covers the request, the read, ``reg_ack`` low and address bits
7:5 and 1:0 at 0. The edit feeds the AND's second input from a spare OAI21
instead, which gives ``read_value[1] | (STATUS & busy)``. Busy is built as
its complement in group 10 beside the sequencer and sent about 80 um west
through the group's buffer. Version bit 0's load moves from its TIELO to the
partner TIEHI. The stage reports 25 pins rewired, 8 spares and 1 partner tie
used, and 0 cells added, removed, moved or resized. Sign-off counts the
partner tie as 1 added cell, because it had no connected pin in 1.1.

Group 10's own NAND2 was not used: its input branch of the group's tie net
runs on M4, and cutting it would have removed M4 metal. An OAI21 with A2
left low takes its place.

Routing
=======

Three kinds of net change. The 9 new nets are routed whole. The 4 nets
that lose a pin (two spare tie nets, the old read bit inverter's output and
the version TIELO's output) keep their wire up to the branches that served
that pin, cut by ``flow/lib/metal_wires.py``. The 8 tapped nets, which gain
a load, keep their wire, and a stub from the new pin to one of the net's old
pins is routed as a net of its own and spliced on. The router runs in
scratch sessions on M2 and M3 only, with every other net held as special
wires::

    metal_eco: routing round 1: 70 s, 2 violations, 1 between a tapped net and its stub, 45 away from the ECO's nets
    metal_eco: violation: Short M2 {15543 24138 15597 24156} {_14368_ eco_net_28019_stub}
    metal_eco: violation: Short M2 {14575 14958 14639 14976} {spare_00_low metal_idle_west}
    metal_eco: released: spare_00_low
    metal_eco: stubs moved to their next anchor: eco_net_28019
    metal_eco: routing round 2: 135 s, 0 violations, 1 between a tapped net and its stub, 45 away from the ECO's nets

``_14368_`` (address bit 2) has M4 wire, so it is never released; the
address bit 3 stub moved to its net's next pin instead. The 45 markers away
from the ECO's nets are minimum-area markers on port pins whose wires the
scratch DEF leaves out. Every tapped net kept all of its paths (checked by
``metal_wires.py kept``), 18 nets were rerouted, and the step took 146 s at
4.2 GB.

The router's checker then ran over the metal around the ECO's nets on the
1.1 layout and on the routed one. It found 40 markers at the start and three
new corner-to-corner markers, each against a held wire, which the corner
step patched as in 1.1::

    metal_eco: corner patch on eco_net_28019: M3 11.556 23.048 11.574 23.055
    metal_eco: corner patch on _01506_: M2 66.693 40.068 66.700 40.086
    metal_eco: corner patch on _01301_: M2 72.273 40.878 72.280 40.896
    metal_eco: corner patches: 3, 0 new markers left, 105 s

``signoff run --only frozen`` on the routed database (before any timing)
passed 19 of 19 items, with cells added 1, removed 0, resized 0, moved 0 and
21 nets rerouted.

Five masks change: M1 and V1 (the via landings on the pins that change
nets), and M2, V2 and M3 (the new nets, the stubs and the cut branches).
A path-by-path comparison of the 1.1 and 1.2 final DEFs finds the same 21
nets, with 268 changed paths on M2, 83 on M3, 148 M2-M3 vias and 61 M1-M2
vias, and nothing on V3 or above. M1 carries no new wire of its own, only
the vias' landings, since the router's lowest signal layer is M2.

The marker between ``_01301_`` and its stub
===========================================

Both routing rounds counted one marker "between a tapped net and its
stub", which the route step does not treat as a violation. In the release
run (*Release 1.2: the run*) it is this entry of the router's report
``reports/metal_eco_drc.rpt`` from round 2::

    violation type: Short
        srcs: net:_01301_ net:_01301__stub
        bbox = (71.9770, 40.9140) - (72.0230, 40.9320) on Layer M2

``_01301_`` is !q2 (``u_line_sequencer.queue_count[2]_reg`` QN), tapped for
``spare_10_aoi22_0`` A1. Its stub was routed to the nearest old pin,
``_74652_`` B, an XOR2x2 placed at (71.874, 40.770) um and flipped, whose B
pin has two M1 fingers at x = 72.000 to 72.018 um and x = 72.296 to 72.314
um. The 1.1 wire reaches the west finger through a V1 and V2 stack at
(72.009, 40.923) um, with its M2 pad (71.995 to 72.023 um) and an M2 patch
(71.986 to 72.009 um), both at y = 40.914 to 40.932 um. The router sees
that wire as held special wire of another net, so it brought the stub in
along M2 at y = 40.923 um from x = 70.03 to 72.08 um, straight over the pad
and patch, and after a short detour on M3 and M2 dropped onto the east
finger with its own V1 at (72.297, 40.887) um. The marker box lies on that
crossing, over the pad and patch. The splice writes the stub's paths into
``_01301_``, so in the final database the overlap is metal of one net on
metal of the same net, joined to both fingers of the same pin: a short
within a net, which is no violation.

On the spliced database the router's checker, run over the box (4.52,
11.07) to (86.87, 52.92) um, found three new markers and none at this place.
One of them comes from the same stub, at its east end against ``_01507_`` on
the XOR's A pin (corner spacing, M2 72.275 40.896 72.278 40.914), which the
corner step patched with M2 72.273 40.878 72.280 40.896. After the patches
the checker found exactly the 40 markers of the 1.1 layout, and sign-off's
``drc`` (3 of 3) and ``routing`` (6 of 6) passed. The stub and the old via
close a small loop through the XOR's B pin, which is harmless.

Picture of the ECO's wires
==========================

The final stage's picture draws cells, not wires, so it is the same for
1.1 and 1.2. ``flow/lib/metal_eco_image.py`` draws the ECO from the 1.1 and
1.2 final DEFs. It compares the M2 and M3 wires net by net, fails unless
every net of ``metal_eco_rerouted.txt`` has new wire and no other net does,
and draws a window around each spare group below an overview of both. The
picture below was made from the release run's DEFs (their SHA-256 sums are
in ``runs/release-1.2-sha256.txt``) with::

    P=$FLOW_HOME/platforms/asap7
    klayout -zz -rd tech=$P/KLayout/asap7.lyt \
      -rd design_def=build/trap_engine_metal/7_final.def -rd before_def=build/trap_engine_eco/7_final.def \
      -rd lefs=$P/lef/asap7_tech_1x_201209.lef,$P/lef/asap7sc7p5t_28_L_1x_220121a.lef,$P/lef/asap7sc7p5t_28_SL_1x_220121a.lef,$P/lef/asap7sc7p5t_28_R_1x_220121a.lef,$P/lef/fakeram_256x64.lef \
      -rd nets=build/trap_engine_metal/metal_eco_rerouted.txt -rd tapped=build/trap_engine_metal/metal_eco_tapped_nets.txt \
      -rd groups=00,10 -rd width=1000 -rd out=doc/images/metal-eco-nets.png -r flow/lib/metal_eco_image.py
    metal_eco_image: 18 nets with new wire (8 of them tapped), 3 more that only lost wire

.. image:: ../doc/images/metal-eco-nets.png
   :alt: M2 and M3 wires of the 1.2 ECO around spare groups 00 and 10 and the run between them

New nets are red on M2 and blue on M3, stubs green, the tapped nets' 1.1
wire purple and wire that was cut away grey. Other M2 and M3 wires and the
cells are faint, and the spare cells yellow.

The long line is ``metal_idle_west`` (!busy). It leaves ``spare_10_buf_0``
on M3, runs 26 um south at x = 66.5 um and then 52 um west on M2 at
y = 15.0 um to ``spare_00_oai21_0`` A2, 78 um of wire in all. In group 10
the other new nets (``metal_credits_full``, ``metal_queue_low``,
``metal_queue_high`` and ``metal_idle``, each at most 1.3 um) stay on the
group's cells. The four stubs come in from the sequencer's nets: !q0
(``_01506_``, 5.1 um of wire), !q1 (``_01507_``, 7.5 um), !q2 (``_01301_``,
6.6 um, the marker above) and !credits[5] (``_01302_``, 30 um, north-east
to ``_74646_`` at y = 49.8 um). In group 00 the stubs of the address terms
reach east and north: bit 2 (``_27643_``, 30 um) and bits 7:4
(``_27645_``, 28 um) to their old pins at x = 30 to 32 um, y = 26 um,
bit 3 (``eco_net_28019``, 12 um) to its second pin at y = 23 um, and the
read bit's old value (``_27703_``, 19 um) to ``_59826_`` at (8.1, 27.6) um.
``metal_read_bit1`` runs 19 um north-west to the read bit's AND beside it,
``spare_00_low`` was routed again around the group, and
``metal_version_0`` is the short piece at (17.9, 23.0) um. The wire cut
from the old inverter's output, the version TIELO's output and
``spare_10_low`` is short and shows only under the new nets.

Timing
======

The 1.0 timing ECO ran as a check only (no swap rounds), on parasitics
extracted from the routed database, and found no miss. The stage's own
check of the touched paths (33 pins: the two D pins and every load of the
8 tapped nets, four scan successors among them) found hold at least 22.9 ps
and setup at least 336.8 ps (func) at every corner.

=====  ==========  ==========  ==========  ==========  ==========  ==========
Mode   SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
=====  ==========  ==========  ==========  ==========  ==========  ==========
func   +35.0       +2.1        +191.7      +2.5        +253.0      +1.3
shift  +5,436.8    +2.1        +5,597.0    +2.5        +5,686.3    +1.3
=====  ==========  ==========  ==========  ==========  ==========  ==========

These are the timing check's figures (ps), which take ports from the
flow's own constraints. Sign-off's are below.

Sign-off
========

``signoff run signoff/trap_engine_metal.toml --record`` on the main build's
1.2 layout and views gave::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 138 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  frozen       19 of 19 items passed, 187 s
    PASS  gatesim      24 of 24 items passed, 257 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS trap_engine_metal: 30 passed; not applicable: antenna, levels, faults, record

The record check wrote the configuration's 15 rows into ``runs/signoff.csv``
in that run, so it compared nothing there. ``equiv`` proves the hand edit
against the 1.2 synthesis register by register. Against the 1.1 sign-off
(main build, same commit of the 1.1 scripts), in ps:

==================================  ========================  ========================
Figure                              1.1                       1.2
==================================  ========================  ========================
setup, func, SS / TT / FF           +35.0 / +191.0 / +253.3   +35.0 / +190.1 / +253.3
setup, shift, SS / TT / FF          +5,438 / +5,598 / +5,686  +5,438 / +5,599 / +5,686
hold, SS / TT / FF (both modes)     +3.2 / +3.2 / +1.2        +3.2 / +4.0 / +1.2
cells added / removed / moved       679 / 28 / 0 (on 1.0)     1 / 0 / 0 (on 1.1)
nets rerouted                       264 (on 1.0)              21 (on 1.1)
wire length (um)                    512,120                   512,356
power (mW), IR drop                 120.0, 1.44%              120.0, 1.44%
==================================  ========================  ========================

The worst paths are the same as in 1.1: setup at SS from
``u_ingest.strip_weights[9]_reg`` to ``u_ingest.products[95]_reg``, hold at FF
from ``scan_in[2]`` to the head of chain 2. The TT figures moved by under
1 ps on port paths (output setup to ``scan_out[10]``, input hold from
``scan_in[2]``), which are timed against the register nearest the mean clock
arrival.

``make metal-own-checks`` then passed every own script on the 1.2 layout::

    PASS bank_table: 20 banks, worst slack 370.4 ps, longest read bit 195.7 um
    PASS pin_order: 136 south, 75 west and 35 east pins in order
    PASS vt_share: SLVT 0.84%, LVT 98.71%, RVT 0.46% (SLVT at most 32%)
    PASS area_shape: utilization 53.77%, die 263.30 x 176.58 um (1.491)
    PASS scan_shift: 16 chains of 918 to 919 flops, 14689 flops, every pattern bit at scan_out after exactly the chain's length
    PASS xprop: no control output unknown from edge m+2 on, on both netlists
    PASS clock_insertion: every register and bank clocked at SS, TT and FF, port registers within 22.9 ps of the mean (30 ps allowed)

The four-state run reads ``ID`` as 0x54520310. With the 1.2 testbench on the
1.1 netlists it fails with ``FAIL xprop: synthesized netlist: ID read
54520210``.

Liberty against 1.1
===================

The 1.2 Liberty models differ from 1.1's in 532 of 6,016 lines at every
corner, the same lines at SS, TT and FF, by at most 0.047, 0.034 and
0.019 ps. They are the arcs of 152 of the 246 pins: the hold and setup
constraint tables (rise and fall) of 114 inputs and the clock-to-output
delay tables of 38 outputs. No transition table, pin capacitance or clock
insertion figure changed, and ``out_data``, ``out_first``, ``out_last``,
``scan_en``, ``clk`` and 13 of the 16 ``scan_in`` and ``scan_out`` pins are
unchanged. An input's hold rises and its setup falls by the same amount,
and an output's delay rises by it, as if the clock reached the port
registers 1 to 16 fs later.

We read each layout's ``7_final.odb`` of the release run with its views
SPEF and model SDC in OpenROAD sessions at the slow corner (4 threads),
recorded the clock arrival at every register and every clock-net pin and
the register at the end of each port's worst path, and wrote the timing
model again, which gave the committed slow models byte for byte. For 142 of
the 152 pins the change equals the clock shift at the pin's own register
within 1.5 fs. No clock net is among the ECO's 21 nets, but the extraction
of untouched nets changed: 389 of them have a different capacitance in the
1.2 SPEF (median 2 aF, largest 0.93 fF), and every one has wire crossing,
or within 0.25 um of, a piece of M2 or M3 that the ECO added or cut. 54 of
them are clock nets. On the register port's branch, for example, a few aF
on each level add up to 13.7 fs at ``u_reg_port.write_reg`` (``reg_we``),
whose Liberty hold rises by 13.2 fs and setup falls by 13.2 to 13.3 fs:

================================  ============  ============  =========
Pin (late arrival, SS)            1.1 (ps)      1.2 (ps)      Change
================================  ============  ============  =========
``clkbuf_1_0_0_clk_regs/Y``       240.28275     240.28330     +0.6 fs
``clkbuf_3_0_0_clk_regs/Y``       276.39249     276.39594     +3.5 fs
``clkbuf_5_0_0_clk_regs/Y``       314.31699     314.32544     +8.5 fs
``u_reg_port.write_reg/CLK``      356.33093     356.34467     +13.7 fs
================================  ============  ============  =========

The nets behind these steps gained 0.9, 1.7 and 5.9 aF. The first of them,
``clknet_1_0_0_clk_regs``, now has a 1.5 aF coupling to ``metal_idle_west``,
which crosses it. The other ten pins also carry a change on the data side.
``in_valid`` setup (rise) moves by -47 fs, of which -41 fs on the path: the
other input of its NOR2 ``_59846_`` is on ``net2587``, which lost 0.15 fF of
coupling, so the slew at the NOR's output and the next gate's delay fall.
``reg_wdata[8]``, ``[10]`` and ``[13]`` to ``[15]`` move by a further 6 to
16 fs, since their input buffers' nets (``net108``, ``net79``, ``net82`` to
``net84``) gained 3 to 6 aF where the ECO's wires cross them. ``in_first``
and ``reg_wdata[0]``, ``[1]`` and ``[3]`` differ by under 2.3 fs, which we did
not trace.

The largest change on a clock net is not a new coupling but a lost one.
``clknet_leaf_227_clk_regs`` (``*51505``) has 0.141 fF less in 1.2, because
its 0.143 fF coupling to ``u_ingest.weights[6]`` (``*45716``) is gone from
both nets, and ``weights[6]`` carries it as ground capacitance instead::

    1.1  *D_NET *51505 0.0040005
    1.1  7 *45716:12 *51505:44 0.000143455
    1.2  *D_NET *51505 0.00385919

Neither net was touched, but ``weights[6]`` runs 31 um on M4 at
y = 27.4 um, and the run's M3 leg at x = 66.5 um crosses it. The leaf's
registers (``u_line_sequencer.idle_expired_reg``, ingest occupancy and
product registers) are clocked 0.07 to 0.16 ps earlier, and none of them is
behind a port's arc. The views session's extraction says::

    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.

The extractor applies that threshold where it creates a coupling, piece by
piece along a wire, so a new wire crossing ``weights[6]`` may have split the
coupling into pieces below 0.1 fF. We did not trace that inside the
extractor, so why this coupling went to ground, and why ``net2587`` lost
0.15 fF, stays unexplained.

The TT and FF models were not traced in sessions. Each layout's three views
SPEFs are the same file, since ASAP7 has one RC rule set, and their Liberty
differs in the same 532 lines. In the slow session the mean clock arrival
moved by 1.3 fs, and the register nearest it, which the SDC's port budgets
refer to, changed from ``u_line_buffer.g_plane[0].g_slot[0].bank_wdata[7]_reg``
to ``u_decision_array.lane[0].tree[1].candidates[49]_reg``. The models do not
depend on it, because every arc follows its own port register. A change of
at most 0.05 ps needs nothing from integration.


Not done here
=============

No sign-off mutant lands in the busy logic, since the draw is that of 1.0.
The stubs end on an old pin of their net, next to that net's own via, so
each such pin carries two vias of one net. The router's checker found no
marker there, and sign-off's DRC samples the die's windows.
