=====================================
Release 1.1 functional ECO, first run
=====================================

The ECO stage (``flow/stages/functional_eco.tcl``, commit 5b323fb) took
the release 1.0 layout and its patched netlist to a routed 1.1 layout. The
timing ECO, final and views stages of 1.0 then ran on it unchanged, from a
scratch build folder, and the 1.1 configuration was signed off there with
``--record``. The figures below come from that run unless a line says
otherwise.

Patch
=====

The stage compared the fan-in of every register in the two synthesized
netlists and found the 19 registers that the ECO file names: the new
``radius_off_reg``, ``reg_rdata[0]`` and ``reg_rdata[8..15]`` (radius
readback and the version bits), and ``settings_value[16..24]`` (the
sampled intensity). Their cones were copied in (90 gates and the 8 version
ties), the new register went in as an ``SDFHx1`` on the ungated clock leaf
of its neighbour, and 28 gates of the old cones that drove nothing were
removed. The new flop was spliced into chain 4 after
``u_line_sequencer.idle_count[3]_reg``, 0.8 um away, so chain 4 has 919
flops and the other fifteen 918.

The stage also placed 58 spare groups of 11 cells (638 cells) and a tie of
the other value beside each version tie, all dont_touch. Of the 117,501
start fill cells it removed 648 under the new cells and put the rest back
as they were, and 1,083 new fill cells filled the gaps. No start cell
moved. At global route the lowest hold slack on a new or touched net was
14.9 ps, above the stage's 12 ps threshold, so no delay cell went in.

Routing
=======

A plain ``detailed_route`` on the whole patched database went over every
region of the block, as the third pass's ECO reroute had done. It was
stopped after 1,635 s at 30.5 GB, with 1,680 violations at the end of its
first pass. The stage therefore routes in scratch sessions from a DEF in
which every other routed net is a special net with fixed wires, and
releases a held net to the router for the next round when the router finds
it in a violation::

    functional_eco: 217 nets to route
    functional_eco: routing round 1: 391 s, 38 violations, 21 held nets in them
    functional_eco: routing round 2: 919 s, 0 violations, 0 held nets in them
    functional_eco: 236 nets rerouted: 217 touched by the patch, 19 held nets that the router changed

These lines are from the stage's run of 12:56, which had the same route
step as the run signed off here.

The router's own check passed, but sign-off's routing check found 27
corner-to-corner markers (the 20 nm rule), 12 on M2 and 15 on M3, each
between a wire that the ECO routed and a held 1.0 wire::

    fail rules/Corner_Spacing/M2: 12 ... _00454_ and spare_24_low at 118.470 92.511 um, ...
    fail rules/Corner_Spacing/M3: 15 ... _01226_ and net2909 at 36.423 28.014 um, ...

The detailed router checks spacing only between its own nets, never to a
special wire, so the held nets hide these from it. Most lie at the spare
groups' tie nets (``spare_NN_low``) and around the register port, where the
patch's new wires are densest. An earlier trial of the same stage on its
11:46 layout had given 23 such markers, and sign-off's DRC reported the same
places (``M2.S.6`` and ``M3.S.6``, corner-to-corner spacing).

Two fixes were tried on scratch copies of that first run:

* Every net within 0.2 um of a guide of the nets to route (3,077 nets) was
  left to the router as a normal net. Track assignment then ran for 15
  minutes at 28 GB without finishing, and the run was stopped.
* After each round, the held nets whose metal meets a new wire's corner
  closer than 30 nm (with no overlap in either direction) were released for
  the next round. Counted on the metal that the router changed, rounds 1 to
  4 found 78, 32, 6 and 9 such nets: each round routes the touched nets
  afresh and makes new corners elsewhere, so four rounds did not converge
  (2,525 s in all).

The section *Corner markers after the first run* below says what the stage
does now.

Timing
======

The 1.0 timing ECO stage, run on the patched layout with parasitics
extracted from it, found nothing to mend in either mode::

    eco: func slow setup 35.0 ps, hold 2.1 ps
    eco: func fast setup 253.0 ps, hold 1.3 ps
    eco: func typical setup 191.7 ps, hold 2.5 ps
    eco: 0 swaps in mode func, SLVT 484 of 63906 cells (0.76%)

Sign-off
========

``signoff run signoff/trap_engine_eco.toml --record``, on the layout in a
scratch build folder, gave SIGNOFF FAIL with 27 checks passed and routing,
DRC and frozen failed. The frozen check failed only because the
configuration then listed the removed fill (``FILLER_*``) as an exception,
and the check leaves fill out and fails an exception that matches no
change. Without it, ``--only frozen`` passed (6 of 6, 28 removed gates
allowed, no start cell moved). Against release 1.0 (release run of
5d5ee8e):

==============================  =================  =================
Figure                          1.0                1.1 (this run)
==============================  =================  =================
Setup, func, SS / TT / FF       +35.3 / +191.5 /   +35.0 / +191.0 /
                                +252.7 ps          +253.3 ps
Setup, shift, SS                +5,436 ps          +5,438 ps
Hold, SS / TT / FF (both        +1.8 / +2.8 /      +3.2 / +3.2 /
modes)                          +1.8 ps            +1.2 ps
Cells synthesized               49,502             49,617
Cell area (sign-off)            9,954 um2          10,017 um2
Utilization                     53.63%             53.77%
Power on the workload           120.0 mW           120.0 mW
IR drop, worst rail             1.44%              1.44%
Routing markers                 0                  27 (corner spacing)
DRC, judged markers             0                  4 (M2.S.6, M3.S.6)
Cells added / removed / moved   n/a                679 / 28 / 0
Nets rerouted                   n/a                264
Mutants, all / control          30/30, 18/20       30/30, 18/20
==============================  =================  =================

Sign-off counts 679 added cells against the stage's 745 (107 of the patch
and 638 spares). The difference of 66 is traced in the release 1.1 record (*Release 1.1: the run*, "Added cells"). Every other check passed: equivalence and the RTL comparison
against the patched design, gate-level simulation of the twelve bench runs
on both netlists, coverage (100% of lines and branches), LVS, the grid, IR
drop, power, placement, the outline goals and the ECO's own goals
(``cells_moved`` 0, ``cells_added`` 679 of at most 760, ``nets_rerouted``
264 of at most 300).

The project's own scripts ran on the same layout (``make own-checks`` with
the ``CHECK_*`` paths set to it). Seven passed at once, among them
``scan_shift`` ("16 chains of 918 to 919 flops, 14689 flops, every pattern
bit at scan_out after exactly the chain's length"), the bank table (worst
+370.4 ps, longest read bit 195.7 um, as in 1.0) and ``clock_insertion``
(port registers within 22.9 ps of the mean). The four-state run failed on
both netlists with ``FAIL xprop: synthesized netlist: ID read 54520210``,
because its testbench still expected version 0x01. Its patch
(``eco/checks.patch``) now expects 0x02, and ``make eco-own-checks`` passes
the patched testbench. With it, ``xprop`` passed on both 1.1 netlists.

The final stage's picture of this layout is ``doc/images/layout-1.1.png``
(generated by ``flow/lib/layout_image.py`` and copied there). The spare
groups show as grey dots in the bank channels and across the logic.

Corner markers after the first run
==================================

Later trials on copies of this layout found the cause and the fix that the
stage now uses (``corners`` step, after the route step).

* The router's checker (``drt::check_drc``, the check that the router runs
  on its own result) finds the 24 corner markers of the ECO's nets on this
  layout once every net is a plain net, and none of them when the held nets
  are special nets, as in the route step's scratch sessions. The router's
  routing passes never reported a corner marker in any of these trials.
  Routing the nets of each marker again, with the held nets of the markers
  released as plain nets, gave 24, 5, 3 and 3 markers in four rounds (about
  8 minutes a round): the markers of a round went, and new ones came where
  the rerouted wires now ran, some between pairs of nets that an earlier
  round had met.
* Each marker is a gap of 0 to 3 nm along the tracks between two wire ends
  on neighbouring tracks, 18 nm apart, where the rule wants 20 nm corner to
  corner. Where the router saw the held net, it drew the rerouted wire's end
  1 nm past the other end instead (the end of ``spare_24_low`` at x =
  118.642 um against 118.646 um, with ``_04379_`` ending at 118.643 um).
* The stage therefore draws such a patch itself: a rectangle of the wire's
  width across the marker's gap on the rerouted net's side, reaching 2 nm
  past the other wire's end. A patch drawn on the wrong side shorts to the
  held wire, which the checker reports, and the next try takes the other
  side; a patch with any other marker on its net near it is taken out. On a
  copy of this layout, 24 patches went in after two tries (the first found
  112 markers, among them the shorts of the wrong sides; the second none),
  in 336 s, and a check of the metal around all 217 touched nets then found
  62 markers where it had found 86: the 24 corner markers were gone, and no
  marker was new. The other 62 are of other rules (4 of them on touched
  nets: 3 end-of-line keep-out and 1 metal spacing); sign-off's routing
  check on the first layout failed only on the corner rule.

The make run
============

``make eco-final THREADS=8`` and ``make eco-views`` then built the 1.1
layout with these steps from the main build folder (commit 041c3ba, whose
ECO stage is that of the release commit 621fa4f), and ``signoff run
signoff/trap_engine_eco.toml --record`` judged it::

    functional_eco: routing round 1: 331 s, 38 violations, 21 held nets in them
    functional_eco: routing round 2: 826 s, 0 violations, 0 held nets in them
    functional_eco: 236 nets rerouted: 217 touched by the patch, 19 held nets that the router changed
    functional_eco: corner check rerouted: 49 boxes, 226 markers
    functional_eco: 27 corner markers on rerouted nets
    functional_eco: corner check patch_1: 21 boxes, 128 markers
    functional_eco: corner check patch_2: 21 boxes, 0 markers
    functional_eco: corner check patch_3: 21 boxes, 0 markers
    functional_eco: corner patches: 27, 0 corner markers left, 360 s
    functional_eco: corner check final: 49 boxes, 199 markers
    functional_eco: final check: 0 corner markers on rerouted nets

The route step's scratch sessions now hold only the routed nets with a wire
within 3 um of the guides of the nets that they route (12,045 of 57,067 in
the first round), which took the step's peak memory from 18.3 GB to
14.6 GB; it released 21 held nets and changed 19, as the first run did. The 27
patches are the 27 corner markers that sign-off had found on the first
layout, met again by the same route. The six views came out byte for byte
as committed in ``views/release-1.1/``, and the timing ECO made no swap.

The sign-off run gave SIGNOFF PASS (30 passed; antenna, levels, faults and
record not applicable, the last because ``--record`` writes the figures),
with routing 6 of 6 and DRC 3 of 3, frozen 6 of 6 and goals 8 of 8. Every
figure that it wrote to ``runs/signoff.csv`` equals the first run's, so the
file did not change: the patches and the changed routes moved no figure of
the record (setup +35.0 ps, hold +1.2 ps, wire length 512,120 um). The
pending rows of the 1.1 configuration were then removed.

What was not run
================

The first 1.1 layout was built by running the stages' scripts directly
into a scratch folder, not by ``make eco-final``; the make run above and
the release run (run record *Release 1.1: the run*) were built by make.
