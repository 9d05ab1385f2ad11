=====================================
First detailed route and GDS
=====================================

The database of `first-grt <first-grt.rst>`_ (commit 01c6f94, core
252 x 168 um) was taken through detailed routing and the final stage as the
first full pass, with the flow's route and final scripts of this commit. It
ran on 8 threads in 101 minutes and 28.8 GB::

    [INFO DRT-0199]   Number of violations = 20963.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 3016.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 1961.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 510076 um.
    Total number of vias = 644008.

Signal wiring is on M2 to M7 only (M2 116 mm, M3 205 mm, M4 115 mm, M5 40 mm,
M6 33 mm, M7 1.3 mm). With parasitics extracted by the platform's RC rules,
setup at SS is met where global route had estimated a miss, and hold misses
by 16 ps:

================== ============== ==================
Figure             Global route   Routed, extracted
================== ============== ==================
setup WNS (SS)     -24.1 ps       +15.8 ps
setup TNS (SS)     -169 ps        0
hold WNS           -7.2 ps        -16.0 ps
hold TNS           -40 ps         -23.2 ps
router markers     n/a            0
utilization        57.1%          57.1%
================== ============== ==================

The global-route estimate was pessimistic on the clock-gate enable paths by
about 40 ps. The outline of this pass is still the first one, so its
utilization stays at 57.1%.

The whole sign-off run on this layout (``signoff run
signoff/trap_engine.toml -D run=build/run_a``) gave SIGNOFF FAIL with 27
checks passed. Timing, which it judges one corner at a time, passed in both
modes at every corner: setup +15.8 ps at SS and hold +0.3 ps at FF in the
functional mode, so the flow's own hold figure above, read with both corners
in one session, was pessimistic. DRC, LVS, routing, equivalence, gate-level
simulation and crossings passed. Two checks failed::

    FAIL  ir   0 of 2 items passed
      fail drop/VDD: 10.71 % (at most 3), 75 mV at u_line_buffer.g_plane[0].g_slot[3].u_bank.u_sram (76.186, 147.648)
      fail drop/VSS: 11.019 % (at most 3), 77.1 mV at u_line_buffer.g_plane[0].g_slot[3].u_bank.u_sram (76.186, 147.264)
    ERROR record   runs/signoff.csv has no row for trap_engine

The drop is worst at the north arm's banks, which the grid feeds through
straps that are too sparse for their 2 mW each. Of the project's own scripts,
the bank table (worst slack +352 ps), pin order, Vt share (SLVT 0.92%), M6
budget, scan shift and four-state run passed, and area_shape failed on the
57.1% utilization. Not checked on this pass: the hand-off views' use at a
top level.
