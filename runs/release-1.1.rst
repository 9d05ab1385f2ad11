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
to the head of chain 2 (``u_output_stage.entry[1860]_reg``); it went from
+1.8 to +1.2 ps. The ECO did not touch its cells or nets, and this run does
not trace where the 0.6 ps went.

Not run or not checked
----------------------

* Sign-off's DRC ran on 98 of the die's 486 windows, as it does by default,
  so not every one of the 27 corner patches lay in a window that the deck
  read; routing, which reads the whole layout, passed them all.
* The run was made once, at 8 threads. The ECO stage gave the same
  databases in the make run of the main build folder, at 8 threads too.
* The bank figures, power and IR drop rest on the banks' typical-only view
  and their stated power, as in 1.0, and are estimates.
