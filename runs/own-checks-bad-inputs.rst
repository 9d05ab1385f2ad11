=====================================
Own checks on deliberately bad inputs
=====================================

Each of the project's own sign-off scripts was run once on an input that we
broke on purpose, to see it fail with its own FAIL line rather than pass or
crash. The inputs were the first routed pass's database and its views
(``build/run_a``, the flow of commit 01c6f94, see `first-route
<first-route.rst>`_). The bad inputs are made by the generators in
``tests/cases/checks`` from whatever the ``CHECK_*`` variables name, and are
written under ``build/checks_bad``. The make target ``own-checks-bad`` builds
every bad input, runs its script on it and passes only if every script exits
non-zero with the expected FAIL line. It fails as well when a bad input can't
be made. The run took 5 minutes on 4 threads::

    make own-checks-bad CHECK_DB=build/run_a/7_final.odb \
        CHECK_DEF=build/run_a/7_final.def CHECK_SPEF=build/run_a/7_final.spef \
        CHECK_NETLIST=build/run_a/7_final.v CHECK_SYNTH_NETLIST=build/run_a/1_synth.v \
        CHECK_THREADS=4

Bad inputs
==========

============ ========================== ================================================
Check        Input changed              Change
============ ========================== ================================================
bank-table   SPEF                       the net on ``rd_out[5]`` of bank M1 gets 100
                                        times its extracted resistance and capacitance
pin-order    database                   ``in_valid`` and ``in_ready`` swap places on
                                        the south edge
vt-share     database                   LVT cells are re-mastered to SLVT until SLVT
                                        is 40% of the cells (22,772 of 56,930)
area-shape   database                   the die grows 40 um north, to 253.10 x 209.02 um
m6-budget    DEF                        a VDD stripe on M6 crosses bank M1 at y 135.58
                                        um, in its read band and 1 um inside its sides
scan-shift   database                   the scan input of ``band[0]_reg``, fed straight
                                        from another scan flop, is left open
xprop        final netlist              ``reg_ack_reg`` takes its own QN as D, so reset
                                        never reaches the flop behind ``reg_ack``
============ ========================== ================================================

Note that the scan shift script writes its netlist from the database, so the
chain is broken in a copy of the database and not in ``7_final.v``. The
four-state run keeps the good synthesized netlist, which still passes there.

Results
=======

The target printed::

    bank-table: FAIL bank_table: bank M1: read slack -2768.2 ps (u_line_buffer.g_plane[1].g_slot[1].u_bank.u_sram/rd_out[5] to captured_words[325]_reg/D)
    pin-order: FAIL pin_order: south: in_ready at 161.388 is not after in_valid at 161.964
    vt-share: FAIL vt_share: SLVT is 40.00% of the cells, above the specification's 32%
    area-shape: FAIL area_shape: die aspect 1.211 is outside 1.4 to 1.6
    m6-budget: FAIL m6_budget: bank M1: 1 M6 supply stripes in its read band
    scan-shift: FAIL scan_shift: chain 2 breaks after 409 flops: 0 scan inputs and 0 ports follow
    xprop: FAIL xprop: final netlist: a control output was unknown after reset
    PASS own-checks-bad: every own script failed on its bad input

Bank M1's read slack went from +559.0 ps to -2768.2 ps. The scan shift
script also reported ``509 of 14688 scan flops are on no chain``, which are
the flops of chain 2 behind the break. The four-state run saw ``reg_ack=x``
at every checked edge from edge 19 on.

The area and shape check already fails on this database for its 57.06%
utilization, so its bad input breaks the aspect ratio instead, and the target
asks for the aspect line. The M6 budget script counts a supply stripe only
where it overlaps a bank in x as well as in its read band. We also ran it on
a copy with the same stripe moved into the channel between banks M0 and M1
(x 102 to 109 um), and it passed, as it should.

The same inputs, unchanged, through ``make own-checks`` with
``CHECK_REPORTS=build/checks_bad/good``:

============ ====== ===========================================================
Check        Result Figure
============ ====== ===========================================================
bank-table   PASS   20 banks, worst slack 352.4 ps, longest read bit 201.8 um
pin-order    PASS   136 south, 75 west and 35 east pins in order
vt-share     PASS   SLVT 0.92%, LVT 98.75%, RVT 0.33%
area-shape   FAIL   utilization 57.06% is outside 52 to 56%
m6-budget    PASS   no bank over its track budget, no supply stripe in a read band
scan-shift   PASS   16 chains of 918 flops
xprop        PASS   no control output unknown from edge m+2 on, both netlists
============ ====== ===========================================================

Clock insertion
===============

The clock insertion script was added later and taken through the whole
target again, on the third pass's database and views (``build/trap_engine``,
flow of commit 50fe39b) at commit ba98ddd. Its bad input scales every
resistance of the leaf clock net that drives ``reg_ack_reg`` (25 resistors)
by 1,000 in the SPEF. All eight scripts failed with their own lines, and the
target passed after 429 s::

    bank-table: FAIL bank_table: bank M1: read slack -3631.5 ps (u_line_buffer.g_plane[1].g_slot[1].u_bank.u_sram/rd_out[5] to captured_words[325]_reg/D)
    pin-order: FAIL pin_order: south: in_ready at 169.404 is not after in_valid at 170.028
    vt-share: FAIL vt_share: SLVT is 40.00% of the cells, above the specification's 32%
    area-shape: FAIL area_shape: die aspect 1.216 is outside 1.4 to 1.6
    m6-budget: FAIL m6_budget: bank M1: 1 M6 supply stripes in its read band
    scan-shift: FAIL scan_shift: chain 0 breaks after 163 flops: 0 scan inputs and 0 ports follow
    xprop: FAIL xprop: final netlist: a control output was unknown after reset
    clock-insertion: FAIL clock_insertion: SS: port register u_reg_port.write_data[30]_reg is +354.4 ps from the mean clock arrival, beyond the specification's 30 ps (7 registers over)
    PASS own-checks-bad: every own script failed on its bad input

The same script passes on the unchanged inputs, with the port registers
within 23.8 ps of the mean at SS.

Leakage and GDS layers
======================

Two scripts came with release 1.3 and the whole target ran again, on the
release 1.0 layout (``build/trap_engine``, the main build folder's copy of
the release 1.2 run) for every script but the GDS compare, which takes the
1.2 GDS (``build/trap_engine_metal/7_final.gds``). The leakage script's bad
input is the 1.0 layout with LVT cells re-mastered to SLVT until SLVT is
40% of the cells, judged against the 1.3 target (half of 1.2's 849.975 uW
at SS). The GDS compare's bad input moves the westmost M2 wire of the top
cell up one 36 nm track, and only the Vt implants may differ. All ten
scripts failed with their own lines, and the target passed after 698 s::

    leakage: FAIL leakage: standard-cell leakage at SS is 1924.871 uW, above the target 424.987 uW
    gds-layers: FAIL gds_layers: M2 (20/0) differs between build/trap_engine_metal/7_final.gds and build/checks_bad/gds-layers/7_final.gds (allowed: SLVT (97/0), LVT (98/0))
    PASS own-checks-bad: every own script failed on its bad input

The unchanged 1.0 layout, at 844.719 uW, already lies above the 1.3 target,
so the leakage case shows the FAIL line but not that the swap to SLVT
caused it.

Not checked
===========

The first seven bad inputs were first made from the first routed pass, and
all eight again from the third pass. The signoff command was not run
on any bad input.
