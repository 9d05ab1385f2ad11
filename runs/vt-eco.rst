==================================
Release 1.3 leakage recovery
==================================

Release 1.3 takes back the standard-cell leakage that the 1.2 layout gives
away in setup slack. Its cells came out of synthesis 98.7% LVT, chosen for
the slow corner, while most paths end hundreds of picoseconds early. The
ECO stage (``flow/stages/vt_eco.tcl``, settings in
``flow/trap_engine/vt_eco.tcl``) swaps each LVT or SLVT cell on the routed
1.2 database for its slowest Vt twin that timing allows. A twin has the
same size, pins and shapes on every routing and cut layer, so no cell moves
and no wire changes, and only the LVT and SLVT implant layers of the GDS
differ. The 1.0 final, timing and views scripts then run on it unchanged in
``build/trap_engine_vt/``.

The figures below come from ``make vt-eco vt-final vt-views``, the own
scripts and ``signoff run signoff/trap_engine_vt.toml`` in the main build
folder at 8 threads, on the working tree of commit d8e2224 (the stage and
configuration), unless a line says otherwise. The release run of 1.3 is
still to be made.

The stage
=========

Every session reads the 1.2 final database with its extracted parasitics
at SS, TT and FF. The parasitics hold for every session, since no wire
changes. Candidates are the logic cells and registers with a slower twin.
The stage compares each pair before any swap as the timing ECO does (size,
pins, every pin and obstruction shape on routing and cut layers). No pair
of the kit differed. RVT ``XOR2``, ``XNOR2`` and ``HAxp5`` stay barred for
the timing ECO's reason, because the kit's RVT FF and SS libraries disagree
on their arcs. The clock network (clock buffers, inverters and gates), the
banks, tap, tie, fill and decap cells, the 1.1 spares and the version ties
are never candidates.

The guards are judged at SS, TT and FF after every batch:

==================  =========================================================
Guard               Rule in the stage (ps, the stage's own timing)
==================  =========================================================
setup, func         every endpoint at least +36.0, or one already under it
                    may lose 0.5 but not fall below +35.0 (the 1.2 worst)
setup, shift        every endpoint at least +5,450, or its 1.2 slack
hold, both modes    every endpoint at least +3.0, or one already under it
                    may lose 0.5 but not fall below +1.5, and one under
                    +1.5 keeps its 1.2 slack
slew, capacitance   no pin over its Liberty limit at any corner, the scan
                    enable tree included
==================  =========================================================

The hard hold floor of +1.5 ps leaves 0.3 ps over the 1.2 worst (+1.2 ps
at FF in sign-off) for the gap between the stage's timing, with three
corners in one session, and sign-off's. A failure is traced to its cells:
the swapped cells on its worst path, the registers at both ends and the
registers on their clock nets, or, for a slew or load, the net's driver and
the drivers of its inputs. Those swaps are undone, the batch's own first,
and the guards judged again. A batch whose failure has no swapped cell
behind it is undone whole.

The sessions run in this order:

1. ``baseline``, func and shift: the 1.2 endpoints under their floors (5 in
   func, 4 in shift) and the start masters.
2. ``logic``, func: 36,023 logic cells by setup slack at SS, most slack
   first, in batches of 2,500. SLVT cells that could not go to RVT then try
   LVT.
3. ``judge``, shift: a fresh session that judges every swap and undoes any
   behind a failure.
4. ``registers``, three batches of 4,895 to 4,897 registers by slack, each
   swapped before the constraints are read, so that the port budgets are
   referred to the register that sign-off will choose. Each batch is
   judged in the session that swaps it and then in a fresh shift session.
5. ``judge``, func then shift in fresh sessions, repeated until a pair
   undoes nothing (at most three rounds), and ``finish``, which writes
   ``6_eco.odb`` and the swap list.

The first pair of judging sessions undid nothing. The stage took 22 min,
each session 85 s to 295 s at 2.9 to 3.2 GB::

    vt_eco: 36023 logic cells may take a slower twin
    vt_eco:   electrical _58190_/Y
    vt_eco:   round 1: 1 failures, undoing 1 swaps
    vt_eco: logic 5000-7499, 2500 swapped, 2499 kept, setup/hold slow 35.0/2.1, fast 253.1/1.3, typical 191.8/2.5 ps
    vt_eco:   round 1: 246 failures, undoing 1127 swaps
    vt_eco:   round 2: 16 failures, undoing 52 swaps
    vt_eco: logic 32500-34999, 2500 swapped, 1321 kept, setup/hold slow 36.7/2.1, fast 252.6/1.3, typical 183.1/2.5 ps
    vt_eco: 33886 logic cells swapped
    vt_eco: register batch 0, 4897 of 4897 kept
    vt_eco: register batch 1, 4897 of 4897 kept
    vt_eco: register batch 2, 4043 of 4895 kept
    vt_eco: mode func judged, 0 swaps undone
    vt_eco: mode shift judged, 0 swaps undone

``_58190_`` is an inverter on a bank write-data scan net, whose RVT twin
drove its output at 348.7 ps against the 320 ps limit at SS. It is the
only swap that the slew guard undid.

Swaps
=====

47,723 cells took a slower twin, and the stage writes each one with its
setup slack at SS before its swap and the reason to
``build/trap_engine_vt/vt_eco_swaps.csv``:

==========  ============  =======
Kind        Flavours      Swaps
==========  ============  =======
logic       LVT to RVT    33,843
logic       SLVT to RVT   41
logic       SLVT to LVT   2
registers   LVT to RVT    13,837
total                     47,723
==========  ============  =======

The largest groups are ``SDFHx1`` (13,837), ``INVx1`` (7,391), ``AO21x1``
(5,233), ``HB4xp67`` (3,479), ``NOR2x1`` (2,533) and ``OA222x2`` (1,771).
The smallest slack before a kept swap was 47.1 ps.

The cells now are 83.0% RVT, 16.2% LVT and 0.8% SLVT (``vt_share`` counts
SLVT 441 of 57,781, 0.76%). What stays LVT is, by its own rule, the clock
network (3,756 buffers and inverters) and the 2,454 ``XOR2``, ``XNOR2`` and
``HAxp5`` cells, and, by timing, 852 registers and about 2,600 logic
cells on the paths with the least slack. Counted by the nearest register's
unit, those are mostly in the decision array (457 registers and about 1,280
logic cells: the neighbour tests and maximum trees), the output stage (152
and 280), the ingest multipliers (115 and 380) and the registers outside
any unit (106 and 120). The window, the line buffer, the register port and
the sequencer are nearly all RVT.

.. image:: ../doc/images/layout-1.3-vt.png
   :alt: Routed 1.3 layout by threshold voltage: banks dark blue, RVT green, LVT amber, SLVT red

The picture is drawn by ``flow/lib/vt_image.py`` in ``make vt-final``
(``build/trap_engine_vt/reports/layout_vt.png``). The amber patches are the
decision array in the centre and, in the south band, the ingest
multipliers to the west and the output stage to the east, where the LVT
registers of those units sit (by their placed positions). The LVT cells
scattered over the rest are mostly the clock network.

Leakage
=======

``make leakage`` (``signoff/checks/leakage.tcl``) times the standard cells
with default state probabilities, one corner per session, and states the
banks apart. The banks have a typical view only, whose 128.9 uW each stands
at every corner, so their 2,578 uW is an estimate and the same in 1.2 and
1.3. Standard cells, in uW:

===================================  ========  ========  ======  ======  ======  ======
Group                                1.2 SS    1.3 SS    1.2 TT  1.3 TT  1.2 FF  1.3 FF
===================================  ========  ========  ======  ======  ======  ======
registers                            386.074   75.116    39.891  6.158   21.699  3.790
clock buffers and inverters          125.352   125.352   14.128  14.128  8.082   8.082
``XOR2``, ``XNOR2``, ``HAxp5``       27.898    27.898    2.917   2.917   1.594   1.594
other logic                          309.692   64.104    30.559  5.148   16.231  3.247
clock gates                          0.958     0.958     0.070   0.070   0.045   0.045
total                                849.975   293.429   87.564  28.421  47.650  16.758
===================================  ========  ========  ======  ======  ======  ======

At SS the standard cells leak 34.5% of 1.2's, under the target of half
(424.987 uW, set from 1.2's 849.975 uW), and at TT 32.5%. The clock
network is now 43% of what is left at SS. The FF figures lie under TT's
because the kit's FF libraries are characterised at 0 C.

Sign-off's own leakage figure is taken at TT on the workload's activity,
and its goal bounds the standard cells alone (``leakage_power_mw`` less the
banks' 2.578 mW, at most half of 1.2's 0.100237 mW).

Timing
======

Sign-off's slack on the 1.3 layout against 1.2's (ps, each corner timed in
a session of its own):

=====  ======  =================  =================
Mode   Corner  Setup, 1.2 to 1.3  Hold, 1.2 to 1.3
=====  ======  =================  =================
func   SS      +35.0 to +37.1     +3.2 to +8.1
func   TT      +190.1 to +170.9   +4.0 to +5.6
func   FF      +253.3 to +242.0   +1.2 to +4.8
shift  SS      +5,438.0 to        +3.2 to +8.1
               +5,437.1
shift  TT      +5,598.6 to        +4.0 to +5.6
               +5,597.5
shift  FF      +5,686.0 to        +1.2 to +4.8
               +5,686.6
=====  ======  =================  =================

Setup at SS moved up, because the worst 1.2 path (``products[95]``) lost
load on its nets, and at TT and FF it fell, as expected from slower cells.
Hold rose at every corner. The worst hold path is still the one from
``scan_in[2]`` to the SI pin of ``u_output_stage.entry[1860]_reg`` at every
corner. Its port buffer ``scan_in_2_buffer`` and the flop are now RVT, which
slows the data and gives +4.8 ps at FF against +1.2 ps. In sign-off's FF
session the port budget refers to
``u_decision_array.lane[0].neighbor[2].u_test.neighbor[15]_reg``, the
register nearest the mean clock arrival. The setup slack at SS is spread as follows (``make leakage``,
endpoints):

========  ======  ======
Bin (ps)  1.2     1.3
========  ======  ======
0-35      1       0
35-50     7       72
50-100    59      617
100-200   429     1,615
200-400   3,310   2,703
400-1000  27,430  26,229
========  ======  ======

Every shift endpoint stays above 5,000 ps.

The bank table at 5 cycles stays positive at every bank and path. Its worst
figures moved as follows (ps, bank in brackets):

==============  ===========  ===========
Path            1.2          1.3
==============  ===========  ===========
read            483.0 (Y3)   411.6 (Y3)
window          702.2 (Y0)   622.8 (Y0)
address         370.4 (D1)   221.4 (D0)
chip enable     418.2 (D0)   267.3 (D0)
write enable    409.6 (D0)   253.9 (D0)
write data      521.9 (M2)   396.3 (M2)
==============  ===========  ===========

Masks
=====

The extraction of the 1.3 layout equals 1.2's line for line, apart from its
date and the cells' Vt suffixes (checked in ``make vt-final``).
``signoff/checks/gds_layers.py`` compares the 1.2 and 1.3 GDS layer by
layer, flattening the top cell and XORing the merged shapes of each layer,
and fails on any layer outside the allowed ones. In the kit's GDS each
LVT and RVT pair differs only on the LVT implant (98/0) and each SLVT and
RVT pair only on the SLVT implant (97/0). In a scratch run on the 1.1 and
1.2 GDS it named exactly M1, V1, M2, V2 and M3, the five masks of the 1.2
ECO. ``make own-checks-bad`` fails it on a bad input with one M2 wire of
the 1.2 GDS moved up a track::

    FAIL gds_layers: M2 (20/0) differs between build/trap_engine_metal/7_final.gds and build/checks_bad/gds-layers/7_final.gds (allowed: SLVT (97/0), LVT (98/0))

Sign-off
========

``signoff run signoff/trap_engine_vt.toml`` on the 1.3 layout passed every
check but ``record``, which had no 1.3 rows. ``signoff run --record`` then
gave SIGNOFF PASS (30 passed, ``record`` not applicable in a recording run)
and wrote the 1.3 rows of ``runs/signoff.csv``. A third run, with those
rows in place, compared them::

    PASS  frozen       26 of 26 items passed, 266 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trap_engine_vt: 31 passed; not applicable: antenna, levels, faults

The goals read cells added 0, removed 0, moved 0, nets rerouted 0, cells
resized 47,723 (at most 47,723) and ``cell_leakage_mw`` 0.036088 (at most
0.0501185, half of 1.2's 0.100237). Power on the workload is 119.3 mW
against 120.0 mW, of which the banks are 97.1 mW in both. Every own script
passed on the 1.3 layout (``make vt-own-checks``)::

    PASS vt_share: SLVT 0.76%, LVT 16.19%, RVT 83.04% (SLVT at most 32%)
    PASS bank_table: 20 banks, worst slack 221.4 ps, longest read bit 195.7 um
    PASS clock_insertion: every register and bank clocked at SS, TT and FF, port registers within 22.9 ps of the mean (30 ps allowed)
    PASS leakage: standard cells 293.429 uW at SS, 28.421 uW at TT, 16.758 uW at FF (within the target 424.987 uW at SS), banks 2578.000 uW at every corner, setup at SS timed on 31236 func and 31236 shift endpoints
    PASS gds_layers: 43 layers compared, differing only on allowed SLVT (97/0), LVT (98/0)
    PASS scan_shift: 16 chains of 918 to 919 flops, 14689 flops, every pattern bit at scan_out after exactly the chain's length
    PASS xprop: no control output unknown from edge m+2 on, on both netlists

The four-state run read ``ID`` as 0x54520310 on both the 1.2 synthesized
netlist and the 1.3 final netlist. Sign-off's gate-level simulation passed
24 of 24 runs on the 1.3 final netlist.

The 1.3 views were copied to ``views/release-1.3/``. The LEF abstract and
the pin file are byte for byte those of 1.2. In the Liberty models the
port arcs moved, since most port registers and buffers are now RVT (at SS,
clock to output up to +98 ps on ``scan_out`` and input setup up to +76 ps,
at the smallest load), and the writer added a second table template equal
to the first for two ``scan_out`` pins.

A fourth run with ``--release``, whose bars leave nothing open, gave
SIGNOFF PASS with 31 checks passed as well. ``make own-checks``,
``make eco-own-checks`` and ``make metal-own-checks`` then passed on the
1.0, 1.1 and 1.2 layouts of the main build with the leakage script among
the own scripts, so every own script passes on all four layouts.

Repeat
======

The stage ran a second time from the same inputs into a scratch folder at
8 threads (``make VT_DIR=build/vt_repeat build/vt_repeat/6_eco.odb``). Its
swap list and its ``6_eco.odb`` were byte for byte those of the first run.

Not done here
=============

The stage's hold and setup guards use its own timing, with three corners in
one session. Sign-off times one corner at a time, and the two differed by
up to 1.2 ps on 1.2 (hold at SS +2.1 against +3.2). The floors above the
1.2 worst allow for that gap, and sign-off judged the result (below).

The swaps are not traced back to units by netlist. The unit counts above
take the nearest register's name, which is an estimate.
