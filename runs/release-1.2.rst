=========================
Release 1.2: the run
=========================

Release 1.2 is commit 2418827. Its sign-off run was made in a fresh clone
on 2026-12-27, into an empty build folder, at 8 threads, with one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 00:56:08 and ended at 05:13:06 UTC (4 h 17 min, peak memory
32.2 GB in detailed routing), with exit status 0. It built the 1.0 layout
and views, the 1.1 functional ECO and views from it, the 1.2 metal-only ECO
and views from that, and ran the sign-off of all three configurations and
the own scripts on all three layouts. The machine was not the one that
built the main build folder of the 1.2 run record (*Release 1.2 metal-only
ECO*), whose build folder was gone; nothing was reused.

Stages
------

The times are the ``*.time`` files of ``build/trap_engine*/logs`` and
``build/trap_engine*/views_work/logs``.

=================================  ==================  ============
Stage                              Time                Peak memory
=================================  ==================  ============
1.0 synthesis                      25 s                0.4 GB
1.0 floorplan, placement, mirror   14 s, 249 s, 22 s   1.6 GB
1.0 clock tree                     274 s               1.8 GB
1.0 global route                   329 s               2.2 GB
1.0 detailed route                 6,661 s             32.2 GB
1.0 timing ECO, final, timing      73 + 76 + 72 s,     2.8 GB
                                   90 s, 76 + 74 s
1.0 views                          300 s in all        2.1 GB
1.1 patch, hold, global route      36 s, 37 + 37 s,    2.1 GB
                                   23 s
1.1 route against held wires       760 s               14.6 GB
1.1 corner check and patches       530 s               12.2 GB
1.1 timing ECO, final, timing      80 + 81 + 79 s,     2.8 GB
                                   98 s, 84 + 83 s
1.1 views                          about 5 min         2.1 GB
1.2 synthesis (compare only)       25 s                0.4 GB
1.2 patch (hand edit)              15 s                0.7 GB
1.2 route on M2 and M3             158 s               4.1 GB
1.2 corner check and patches       109 s               8.7 GB
1.2 frozen check on the route      79 s
1.2 paths check, func and shift    79 + 77 s           2.8 GB
1.2 timing check (no swaps),       31 + 78 + 75 s,     2.8 GB
final, timing                      92 s, 82 + 81 s
1.2 views                          about 5 min         2.1 GB
three sign-offs and own scripts    about 59 min
=================================  ==================  ============

The 1.0 layout and views were done at 03:12, the 1.1 ones at 03:52 and the
1.2 ones at 04:14; the three sign-offs, each followed by the own scripts on
its layout, ran from then to the end. Each sign-off's longest check was
``rtl`` (692 s for 1.0, 731 s for 1.1, 741 s for 1.2).

The 1.2 stage's lines in this run::

    metal_eco: spare used: spare_00_oai21_0 (OAI21x1_ASAP7_75t_L)
    metal_eco: spare used: spare_00_nor2_0 (NOR2x1_ASAP7_75t_L)
    metal_eco: spare used: spare_00_nand2_0 (NAND2x1_ASAP7_75t_L)
    metal_eco: spare used: spare_version_0_tiehi (TIEHIx1_ASAP7_75t_L)
    metal_eco: spare used: spare_10_buf_0 (BUFx4_ASAP7_75t_L)
    metal_eco: spare used: spare_10_oai21_0 (OAI21x1_ASAP7_75t_L)
    metal_eco: spare used: spare_10_aoi22_0 (AOI22x1_ASAP7_75t_L)
    metal_eco: spare used: spare_10_nor2_0 (NOR2x1_ASAP7_75t_L)
    metal_eco: spare used: spare_10_inv_0 (INVx2_ASAP7_75t_L)
    metal_eco: cells added 0, removed 0, moved 0; 1 spare cells with no connected pin at the start now connected: spare_version_0_tiehi
    metal_eco: 9 nets to route, 8 tapped nets to extend
    metal_eco: routing round 1: 75 s, 2 violations, 1 between a tapped net and its stub, 45 away from the ECO's nets
    metal_eco: released: spare_00_low
    metal_eco: stubs moved to their next anchor: eco_net_28019
    metal_eco: routing round 2: 146 s, 0 violations, 1 between a tapped net and its stub, 45 away from the ECO's nets
    metal_eco: metal ECO route: 18 nets rerouted, 155 s
    metal_eco: mode func: 33 pins, 32 with paths, 0 below the margins
    metal_eco: mode shift: 33 pins, 32 with paths, 0 below the margins

The spares left per group are 10 in each group but group 00 (7) and group
10 (5), as in the run record.

Same results as before
----------------------

There is no earlier build folder on this machine to compare databases with,
so the committed views served: the views that this run built equal, byte for
byte, the committed ones of each release (LEF, the three Liberty models, pin
order and bank table: ``views/`` for 1.0, ``views/release-1.1/`` and
``views/release-1.2/``), which is also what sign-off's ``rebuilt`` check
found for each configuration (6 of 6). The release 1.1 record's stage
figures recur: 236 nets rerouted by the 1.1 stage, 27 corner patches.

For later comparisons, the SHA-256 sums of this run's netlists, databases
and DEFs are in ``runs/release-1.2-sha256.txt``, made with ``sha256sum`` in
the build folder. The GDS and SPEF files are left out, since they carry
dates.

Verdicts
--------

::

    SIGNOFF PASS trap_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS own-checks: bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion
    SIGNOFF PASS trap_engine_eco: 31 passed; not applicable: antenna, levels, faults
    PASS own-checks: bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion
    SIGNOFF PASS trap_engine_metal: 31 passed; not applicable: antenna, levels, faults
    PASS own-checks: bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion

Each configuration's run found and compared the locked limits (``lock``
passed: 2 of 2 items for 1.0, 1 of 1 for 1.1 and 1.2), passed ``rebuilt``
(6 of 6) and ``record`` (17 of 17 within 2% of ``runs/signoff.csv``). For
1.2, ``frozen`` passed 19 of 19 items (ports, pin order, pins, outline, base
layers and the metal layers M4 to M9 of the 1.1 final database), ``goals``
9 of 9 (``cells_added`` 1 of at most 1, ``cells_removed`` 0, ``cells_moved``
0, ``nets_rerouted`` 21 of at most 22), ``equiv`` 6 of 6 against the 1.2
patched design, ``bench`` 15 of 15, ``gatesim`` 24 of 24, ``routing`` 6 of
6 and ``drc`` 3 of 3. The ``frozen`` run on the routed 1.2 database before
timing, ``signoff run signoff/trap_engine_metal.toml --only frozen`` with its
own output folder, passed 19 of 19 items.

The own scripts printed, on the 1.2 layout::

    PASS bank_table: 20 banks, worst slack 370.4 ps, longest read bit 195.7 um
    PASS pin_order: 136 south, 75 west and 35 east pins in order
    PASS vt_share: SLVT 0.84%, LVT 98.71%, RVT 0.46% (SLVT at most 32%)
    PASS area_shape: utilization 53.77%, die 263.30 x 176.58 um (1.491)
    PASS m6_budget
    PASS scan_shift: 16 chains of 918 to 919 flops, 14689 flops, every pattern bit at scan_out after exactly the chain's length
    PASS xprop: no control output unknown from edge m+2 on, on both netlists
    PASS clock_insertion: every register and bank clocked at SS, TT and FF, port registers within 22.9 ps of the mean (30 ps allowed)

with ``ID`` read as 54520310 in the four-state run on both netlists. On the
1.1 layout they printed the same lines, and on the 1.0 layout the lines of
the release 1.0 run.

Figures against release 1.1
---------------------------

From this run's three ``report.json`` files, in ps unless stated.

=================================  ===============  ===============  ===============
Figure                             Release 1.0      Release 1.1      Release 1.2
=================================  ===============  ===============  ===============
setup, func, SS / TT / FF          +35.3 / +191.5   +35.0 / +191.0   +35.0 / +190.1
                                   / +252.7         / +253.3         / +253.3
setup, shift, SS / TT / FF         +5,436 / +5,597  +5,438 / +5,598  +5,438 / +5,599
                                   / +5,687         / +5,686         / +5,686
hold, SS / TT / FF (both modes)    +1.8 / +2.8 /    +3.2 / +3.2 /    +3.2 / +4.0 /
                                   +1.8             +1.2             +1.2
synthesized cells                  49,502           49,617           49,648
placed cells (without fill)        57,064           57,781           57,781
cell area (um2)                    9,954            10,017           10,017
wire length (um)                   510,910          512,120          512,356
vias                               646,765          649,411          649,536
router violations, DRC judged      0, 0             0, 0             0, 0
IR drop, worst rail                1.44%            1.44%            1.44%
power on the workload (mW)         120.0            120.0            120.0
port skew                          23.2             22.9             22.9
cells added / removed / moved      n/a              679 / 28 / 0     1 / 0 / 0
nets rerouted                      n/a              264              21
=================================  ===============  ===============  ===============

The 1.2 synthesized count (49,648) is that of the resynthesised 1.2 patched
RTL, which sign-off uses for ``equiv`` and ``rtl``; the layout itself has
the 1.1 cells. The wire grew by 236 um and 125 vias, all on M2 and M3 (M2
+136.5 um, M3 +100.1 um; M4 unchanged at 117,628 um). The figures that the 1.2 run record gives for
the main build (the slacks, wire length, power, IR drop, cells added and
nets rerouted) are the same here.
