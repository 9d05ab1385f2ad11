==================================
Third pass: new grid, route to GDS
==================================

This pass runs the flow of commit 87b575b from synthesis to GDS on the
outline of `second-grt <second-grt.rst>`_ (core 260.06 x 173.34 um). It
carries the bank power grid of `grid-ir <grid-ir.rst>`_ and one change to hold
repair at global route.

Hold repair at global route
---------------------------

The first attempt (commit 5087f3f) raised the hold margin of the last repair
from 10 to 20 ps. That put 14,433 endpoints into repair, and its first
iteration had not ended after 25 minutes, so the run was stopped. The first
pass's sign-off run shows how much margin is needed. With 10 ps at global
route it ended at FF with these hold slacks:

============= ======= ======= ======= =======
Hold slack    < 5 ps  < 10 ps < 15 ps < 20 ps
============= ======= ======= ======= =======
endpoints     8       177     3,979   15,007
============= ======= ======= ======= =======

The closest were the banks' write data (+0.3 ps), then register-to-register
paths in ``output_stage`` (+3.1 ps). Commit 87b575b repairs with a 12 ps
margin and counts the banks' 50 ps hold time 20% higher during the repair
only (``set_timing_derate -cell_check -early 1.2`` on the bank cell, reset to
1.0 right after). That repair found 1,132 endpoints and inserted 1,068 hold
buffers.

Global route
------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              805327        231913           28.80%             0 /  0 /  0
    M3             1117159        342965           30.70%             0 /  0 /  0
    M4              855798        187182           21.87%             0 /  0 /  0
    M5              924407         73467            7.95%             0 /  0 /  0
    M6              813393         53288            6.55%             0 /  0 /  0
    M7              802099          3892            0.49%             0 /  0 /  0

============================= ================ ================
Figure                        Second pass      Third pass
============================= ================ ================
setup WNS, SS (func)          +0.8 ps          +0.8 ps
setup TNS                     0                0
hold WNS (flow, all corners)  +9.4 ps          +11.9 ps
hold buffers at global route  151              1,068
utilization                   53.4%            53.6%
overflow                      0                0
port registers (SS)           -13.7 to +19.6   -13.8 to +19.6
                              ps of the mean   ps of the mean
============================= ================ ================

The worst setup paths at global route are the ``ingest`` weight products
(``strip_weights`` to ``products``), as in the second pass.

Detailed route and GDS
----------------------

Detailed routing took 94 minutes on 8 threads (32 GB) and ended clean::

    [INFO DRT-0199]   Number of violations = 21240.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 3083.
    [INFO DRT-0199]   Number of violations = 1987.
    [INFO DRT-0199]   Number of violations = 50.
    [INFO DRT-0199]   Number of violations = 0.

Signal wiring is on M2 to M7 (M2 120 mm, M3 205 mm, M4 117 mm, M5 38 mm,
M6 30 mm, M7 2 mm). The final stage extracted the layout, wrote the GDS and
reported setup +36.3 ps at SS, 35 ps better than at global route.

Sign-off run
------------

``signoff run signoff/trap_engine.toml -D run=build_pass3/trap_engine
--record`` on this layout (the build folder is a cache outside the
repository)::

    FAIL  ir           2 of 4 items passed
            fail pending/drop/VDD: nothing fails under the pending row trap_engine:ir:drop/VDD: remove the row
    FAIL  slack        30 of 36 items passed
            fail hold/func/SS: -0.009969 ns (at least 0), scan_in[2] to u_output_stage.entry[1860]_reg/SI; 2 of 31117 endpoints miss
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL trap_engine (not signed off): 26 passed; failed: ir, slack

The drop itself passed: 1.30% (9.1 mV) on VDD and 1.45% (10.1 mV) on VSS, so
the old pending rows were removed. A second whole run with the hold misses
listed as pending ended ``SIGNOFF OPEN trap_engine (not signed off): 27
passed; open: slack``, with the same figures. Utilization is 53.63%, and the project's
own scripts all pass, the area and shape script included. The only miss is
hold at two scan inputs:

========================= ========= ========= =========
Hold slack (func, shift)  SS        TT        FF
========================= ========= ========= =========
scan_in[2] to chain 2     -10.0 ps  -2.7 ps   -1.0 ps
scan_in[0] to chain 0     -3.4 ps   met       met
========================= ========= ========= =========

The input delay of a scan input is taken from the port's reference register,
which the tree clocks near the mean arrival (0.342 ns at SS). The first flop
of chain 2, ``u_output_stage.entry[1860]_reg``, sits behind an
``output_stage`` clock gate and is clocked at 0.400 ns, and the port's input
buffer drives 16 fF of wire to it. Global route had estimated every hold
path at +11.9 ps or more, so its hold repair had left this one alone.

ECO on the routed layout
------------------------

The first ECO stage (commit dcc99c5) repaired hold on the extracted
parasitics, inserted two hold buffers (slack +3.3 ps after repair, on the
flow's own extraction), placed them among locked cells and rerouted four
nets. Its detailed route, however, worked through the whole design (34 GB)
and reported 886,753 markers after 30% of its first iteration and 1,410,171
after 60%, with the fill re-placed and with the old fill kept alike. It was
stopped and taken out of the flow.

Both misses start at an input port, whose input buffer (``BUFx4``, LVT) can
be swapped for its RVT twin without touching a wire, since footprint and pins
are the same. On a copy of the routed database with the two buffers swapped,
sign-off's slack check gave hold +2.9 ps and the same setup (+36.4 ps). The
ECO stage (commit 0184596, final form 50fe39b) does this on ``6_route.odb``: it extracts the
layout, swaps the input buffer of every port from which a hold path misses,
and stops with an error on a miss that it cannot mend so::

    eco: scan_in_2_buffer (scan_in[2], hold -8.8 ps to u_output_stage.entry[1860]_reg/SI) is now BUFx4_ASAP7_75t_R
    eco: scan_in_0_buffer (scan_in[0], hold -2.2 ps to out_data[4]_reg/SI) is now BUFx4_ASAP7_75t_R
    eco: hold at slow after the swaps 4.4 ps
    eco: hold at fast after the swaps 3.1 ps

The final stage then wrote the GDS again. Its own report gives setup +36.3 ps
and hold +3.1 ps at SS, +2.4 ps at FF.

The first sign-off run on that GDS failed LVS::

    fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS: on M2 at 122.556 23.103 um, ...

The ECO stage had extracted the layout in the session that then saved the
database, and the extraction drops the router's patches from the database in
memory. Since commit 219ff95 (with 50fe39b) the stage extracts in a session of its own and
the swap session reads that SPEF, so the saved database keeps every wire.

With the fixed stage, the whole sign-off run (started at commit 50fe39b,
``--record``) ended::

    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS trap_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================== ============ ============ ============
Figure             SS           TT           FF
================== ============ ============ ============
setup (func)       +36.4 ps     +194.5 ps    +255.7 ps
setup (shift)      +5,436 ps    +5,597 ps    +5,687 ps
hold (both modes)  +3.3 ps      +4.0 ps      +2.9 ps
================== ============ ============ ============

IR drop 1.30% (VDD) and 1.45% (VSS), power 120.0 mW, DRC and LVS clean, and
the project's own scripts all pass on this layout. The hand-off views were
built from it with ``make views``.

Not checked here: the DRC of all 486 windows (sign-off drew 98), and timing
of the banks beyond their typical-only view.
