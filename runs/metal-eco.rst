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


Not done here
=============

No sign-off mutant lands in the busy logic, since the draw is that of 1.0.
The stubs end on an old pin of their net, next to that net's own via, so
each such pin carries two vias of one net. The router's checker found no
marker there, and sign-off's DRC samples the die's windows.
