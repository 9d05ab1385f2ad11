=========================
Release 1.1: the run
=========================

Release 1.1 is commit 621fa4f. Its sign-off run was made in a fresh clone
on 2026-12-26, at 8 threads, with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 18:09:29 and ended at 19:22:09 UTC (1 h 13 min), with exit
status 0. It built the ECO from the 1.0 layout, the 1.1 views, and ran the
sign-off of both configurations and the own scripts on both layouts.

The 1.0 layout
--------------

The clone's build folder was empty when the same clone, then at commit
99d767b, built the 1.0 layout and views with ``make final views THREADS=8``
(15:44:21 to 18:02:03 UTC; detailed routing 6,298 s at 32.2 GB). The 1.0
flow files, sources and configuration are the same at 99d767b and at
621fa4f, which changed only the ECO's scripts, records and pending list, so
the release command found every 1.0 stage up to date and began with the
ECO. That 1.0 layout is byte for byte the release 1.0 layout (release run of
5d5ee8e): ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``,
``4_cts.odb``, ``5_grt.odb``, ``6_route.odb``, ``6_eco.odb``,
``7_final.odb``, ``7_final.def`` and ``7_final.v`` are equal; the SPEF
differs in its date line only and the GDS in 696 bytes of header dates.

The ECO
-------

==============================  ==============  ============
Step                            Time            Peak memory
==============================  ==============  ============
patch (cones, scan, spares)     40 s            2.1 GB
hold (func, shift)              40 s + 38 s     2.0 GB
global route, fill              23 s            2.1 GB
route against held wires        763 s           14.6 GB
corner check and patches        537 s           12.2 GB
timing ECO: extraction, func,   247 s           2.8 GB
shift, check
final (GDS, DEF, SPEF, report)  89 s            2.2 GB
final timing, func and shift    76 s + 78 s     2.8 GB
views                           about 5 min     2.1 GB
==============================  ==============  ============

The times are the ``*.time`` files of ``build/trap_engine_eco/logs`` and
``build/trap_engine_eco/views_work/logs``. The stage's lines::

    functional_eco: routing round 1: 315 s, 38 violations, 21 held nets in them
    functional_eco: routing round 2: 756 s, 0 violations, 0 held nets in them
    functional_eco: 236 nets rerouted: 217 touched by the patch, 19 held nets that the router changed
    functional_eco: 27 corner markers on rerouted nets
    functional_eco: corner patches: 27, 0 corner markers left, 362 s
    functional_eco: final check: 0 corner markers on rerouted nets

``5_eco_grt.odb``, ``6_1_route.odb`` and ``6_route.odb`` are byte for byte
those of the make run of the same scripts in the main build folder (run
record *Release 1.1 functional ECO, first run*, section "The make run"),
and the six views equal the committed ones in ``views/release-1.1/``.

Verdicts
--------

::

    SIGNOFF PASS trap_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS own-checks: bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion
    SIGNOFF PASS trap_engine_eco: 31 passed; not applicable: antenna, levels, faults
    PASS own-checks: bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion

The 1.1 configuration passed every check that applies with ``--release``,
among them the lock, ``rebuilt`` (6 of 6 views equal), ``frozen`` (6 of 6:
ports, pin order, pins, outline and placement of the 1.0 final database,
with the 28 removed gates its only exceptions), ``goals`` (8 of 8, with
``cells_added`` 679 of at most 760, ``cells_moved`` 0, ``nets_rerouted``
264 of at most 300), routing (6 of 6), DRC (3 of 3) and ``record`` (17 of
17 within 2% of ``runs/signoff.csv``).

The 1.0 configuration's lock was not applicable in this run, because the
locked limits were not where sign-off looks for them from that clone. Once
they were in reach, a second run of the same configuration in the same
clone, with its own output folder and four jobs, gave::

    signoff run signoff/trap_engine.toml --release --out build/signoff/trap_engine_lock -j 4
    PASS  lock         2 of 2 items passed, 0 s
    SIGNOFF PASS trap_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The 1.1 configuration's run, which came later in the release command, found
the lock (1 of 1 passed).

The own scripts printed, on the 1.1 layout::

    PASS bank_table: 20 banks, worst slack 370.4 ps, longest read bit 195.7 um
    PASS pin_order: 136 south, 75 west and 35 east pins in order
    PASS vt_share: SLVT 0.84%, LVT 98.71%, RVT 0.46% (SLVT at most 32%)
    PASS area_shape: utilization 53.77%, die 263.30 x 176.58 um (1.491)
    PASS m6_budget
    PASS scan_shift: 16 chains of 918 to 919 flops, 14689 flops, every pattern bit at scan_out after exactly the chain's length
    PASS xprop: no control output unknown from edge m+2 on, on both netlists
    PASS clock_insertion: every register and bank clocked at SS, TT and FF, port registers within 22.9 ps of the mean (30 ps allowed)

and on the 1.0 layout the lines of the release 1.0 run, word for word.

Figures against release 1.0
---------------------------

From the two ``report.json`` files of this run.

=================================  ===============  ===============
Figure                             Release 1.0      Release 1.1
=================================  ===============  ===============
setup, func, SS / TT / FF (ps)     +35.3 / +191.5   +35.0 / +191.0
                                   / +252.7         / +253.3
setup, shift, SS (ps)              +5,436           +5,438
hold, SS / TT / FF, both modes     +1.8 / +2.8 /    +3.2 / +3.2 /
(ps)                               +1.8             +1.2
synthesized cells                  49,502           49,617
placed cells (without fill)        57,064           57,781
registers                          14,688           14,689
cell area (um2)                    9,954            10,017
utilization                        53.63%           53.77%
wire length (um)                   510,910          512,120
vias                               646,765          649,411
router violations, DRC judged      0, 0             0, 0
DRC stock markers (98 windows)     45,724           45,821
IR drop, worst rail                1.44%            1.44%
power on the workload (mW)         120.0            120.0
mutants, all / control             100%, 90%        100%, 90%
cells added / removed / moved      n/a              679 / 28 / 0
nets rerouted                      n/a              264
=================================  ===============  ===============

The worst hold path at FF is the same one as in 1.0, from ``scan_in[2]``
to the head of chain 2 (``u_output_stage.entry[1860]_reg``), and it went
from +1.8 to +1.2 ps. The section "FF hold of the scan_in[2] path" below
traces the difference.

Added cells: 745 in the stage, 679 at sign-off
----------------------------------------------

The ECO stage counts every cell that it places::

    functional_eco: cells added: 107 of the patch, 638 spares, 0 delay cells, 1083 fill
    functional_eco: spare cells: 58 groups of 11 on a 26.0 um grid, 638 cells

Sign-off's ``frozen`` check gives ``cells_added`` 679, in this run's report
and in the make run's. To find the 66 we listed the instances of the 1.0
final database (``build/trap_engine/7_final.odb``) and of the 1.1 one
(``build/trap_engine_eco/7_final.odb``) in an OpenROAD session, took the
names that are new in 1.1, left out fill and decap cells, and sorted the
rest by whether any signal pin is on a net.

=====================================  =====  ===============  ==========
New cells                              Count  A pin on a net   Counted by
                                                               sign-off
=====================================  =====  ===============  ==========
patch gates (``eco_*``)                90     yes              90
new scan flop (``radius_off_reg``)     1      yes              1
version ties (8 bits)                  8      yes              8
version partner ties                   8      no               0
(``spare_version_*``)
spare gates, 9 in each of 58 groups    522    yes              522
spare TIELO (``spare_NN_tielo``)       58     yes              58
spare TIEHI (``spare_NN_tiehi_0``)     58     no               0
total                                  745    679              679
=====================================  =====  ===============  ==========

The 66 are the 58 spare TIEHI cells and the 8 version partner ties (seven
TIEHI and ``spare_version_1_tielo``), which are the only new cells with no
pin on a net. Sign-off counts an instance only when it has a connection in
the netlist that it writes from the database, and there these ties have an
empty port list (``build/signoff/trap_engine_eco/frozen/final.v``)::

    TIEHIx1_ASAP7_75t_L spare_00_tiehi_0 ();
    TIELOx1_ASAP7_75t_L spare_00_tielo (.L(spare_00_low));

The connection decides, not the cell type. The new TIEHI cells happen to
number 66 as well, but the version tie of bit 1 is a TIEHI that drives the
read-data logic and is counted, while its TIELO partner is not. Both
counts leave out the 1,083 new fill cells, and both give 28 removed cells.
The same pair of databases has 264 nets whose wires differ, which is
sign-off's ``nets_rerouted``. The bound of 760 in the 1.1 configuration
was set on the stage's own count, the larger of the two, so it holds for
both.

FF hold of the scan_in[2] path
------------------------------

The path runs from ``scan_in[2]`` through ``scan_in_2_buffer`` (BUFx4, RVT)
to ``u_output_stage.entry[1860]_reg/SI``. Sign-off gives +1.782 ps in 1.0
and +1.232 ps in 1.1, at FF in both modes. The 0.55 ps is not in the path.
Our SDCs time every port against the clock arrival at one register, the one
that ``at_mean_arrival`` finds nearest the mean clock arrival of all
registers, and the ECO changed which register that is. In 1.0 it was
``captured_words[1092]_reg`` and in 1.1 it is ``captured_words[58]_reg``.
Their nominal arrivals at FF are at most 4.5 fs apart, but their early arrivals,
which launch the input for the hold check, are 0.55 ps apart.

We first reproduced sign-off's figures in OpenROAD sessions of our own that
read the inputs of its FF timing check (the FF Liberty files, the final
database and ``FF.spef`` from ``build/signoff/trap_engine*/``, and
``constraints/shift.sdc`` or ``func.sdc``, with propagated clocks and
on-chip variation). The databases are the release run's, the SPEF files
differ from the release run's in the date line only, and sign-off's hold
reports in the two folders equal the release run's. Each layout was then
timed again with the other layout's reference register named in place of
``at_mean_arrival``. Shift mode, FF, in ps:

===================  =============  ===========  ===========  ==========
Session              Reference      Launch at    Capture at   Hold slack
                     register       reference    ``CLK``
===================  =============  ===========  ===========  ==========
1.0, own SDC         ``[1092]``     210.411      243.494      +1.782
1.0, reference 58    ``[58]``       209.861      243.494      +1.232
1.1, reference 1092  ``[1092]``     210.412      243.494      +1.784
1.1, own SDC         ``[58]``       209.861      243.494      +1.232
===================  =============  ===========  ===========  ==========

Func mode picks the same registers and gives the same slacks. In sign-off's
own hold reports (shift, FF, times in ns) the launch ends at the reference
register, in 1.0 at::

                        0.0139    0.0029    0.2104 ^ captured_words[1092]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0018   slack (MET)

and in 1.1 at::

                        0.0095    0.0006    0.2099 ^ captured_words[58]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0012   slack (MET)

Everything after the reference is the same in both layouts to the last
digit that the timer prints (10 fs):

===============================  ==========  =========  ==========
Stage                            Load (fF)   Slew (ps)  Delay (ps)
===============================  ==========  =========  ==========
``scan_in[2]`` port              0.614       6.24       0.498
``scan_in_2_buffer/Y``           16.030      25.77      21.082
net to ``SI``                                76.47      21.947
capture clock at ``CLK``                     13.29      243.494
(10 buffers and the slot 2 ICG)
library hold time                                       0.662
===============================  ==========  =========  ==========

Every net of the data path and of the capture clock path (14 nets) has the
same total, ground and coupling capacitance in both SPEF files. For
example, ``scan_in_2_buffered`` has 15.459 fF with 4.783 fF of coupling to
65 nets, and the capture leaf ``clknet_2_0__leaf_u_output_stage.slot[2].entry_clk``
has 6.873 fF with 4.156 fF of coupling. None of these nets was rerouted.
The ECO does come near some of them. The rerouted net ``_15042_`` crosses
``scan_in_2_buffered`` and the capture leaf on the next layer, and spare
groups 13 and 18 with their new fill stand within 1 um (in plan) of
``clknet_3_4_0_clk`` and ``net4182``. None of that changed their
extracted capacitance. The only path-related net that did change is the leaf
of the old reference, ``clknet_3_0__leaf_u_window_xbar.g_plane[4].g_row[1].capture_clk``,
from 3.9018 to 3.9071 fF, through 8.8 aF of coupling to a pin of the spare
``spare_21_inv_1`` placed beside it. That moved the arrival at
``captured_words[1092]_reg`` by 2 fs.

The reference is chosen on nominal arrivals, before the derates are set.
Four registers lay within 5 fs of the mean in 1.0 and six in 1.1:

============================  ============  =========  ============  =========
Register                      1.0 arrival   from mean  1.1 arrival   from mean
                              (ps)          (fs)       (ps)          (fs)
============================  ============  =========  ============  =========
``captured_words[1092]_reg``  225.8017      2.07       225.8037      2.27
``captured_words[58]_reg``    225.8062      2.42       225.8062      0.19
mean of all registers         225.8037                 225.8060
============================  ============  =========  ============  =========

The mean rose by 2.2 fs. The new flop ``radius_off_reg`` is clocked about
10 ps earlier than the mean, which pulls it down by 0.7 fs. Changes elsewhere in
the clock tree moved 5,074 registers on 730 clock nets by -0.55 to
+0.64 ps, and that adds 2.9 fs. The largest of these shifts are on the
register port's read clock leaves (-0.55 ps) and on the ``clk_regs``
leaves around the new flop (up to +0.64 ps). The ECO rerouted two clock
leaves, ``clknet_leaf_241_clk_regs`` (which took the new flop) and
``clknet_2_1__leaf_u_window.tag_clk``. The two candidates came
out of the tree by different branches (``clkbuf_1_1_0_clk`` and
``clkbuf_1_0_0_clk``), whose early to late spread at FF differs by 1.2 ps
(31.2 ps to ``[1092]``, 32.4 ps to ``[58]``). Exchanging two registers
whose nominal arrivals differ by a few femtoseconds therefore moves the
port budgets by 0.55 ps at hold.

This is a weakness of the port budgets rather than of the 1.1 layout. Every
port's hold and setup slack follows whichever register is nearest the
mean, and a metal-only ECO can change that register without touching a
port. We compared the FF hold path, its nets' parasitics and the nearby
ECO wires and cells in both modes. We did not trace the SS and TT hold
changes (+1.8 to +3.2 ps and +2.8 to +3.2 ps), and did not check how far
the reference change moved the other ports' setup and hold slacks.

Not run or not checked
----------------------

* Sign-off's DRC ran on 98 of the die's 486 windows, as it does by default,
  so not every one of the 27 corner patches lay in a window that the deck
  read; routing, which reads the whole layout, passed them all.
* The run was made once, at 8 threads. The ECO stage gave the same
  databases in the make run of the main build folder, at 8 threads too.
* The bank figures, power and IR drop rest on the banks' typical-only view
  and their stated power, as in 1.0, and are estimates.
