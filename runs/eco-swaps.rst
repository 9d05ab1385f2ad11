=========================
ECO by footprint swaps
=========================

The ECO stage mends timing on the routed database by swapping cells for
masters of the same footprint, so that no wire moves. A setup miss takes a
faster Vt twin (RVT to LVT, then LVT to SLVT) on the slowest cells of its
path. A hold miss takes a slower twin (SLVT to LVT to RVT) on the cell of its
path with the most setup slack. A swap is kept only if its endpoint gains and
neither setup nor hold gets a new missing endpoint at any corner. The stage
checks setup and hold at SS, TT and FF, as sign-off does, and stops with an
error on any miss left after four rounds. SLVT stays within the
specification's 32% of cells.

Before a swap the two masters are compared in the database: width, height,
pin names and directions, and every pin and obstruction shape on the routing
and cut layers. Vt twins of the kit differ only in their implant layers
(``LVTN``, ``RVTP`` and so on), which are left out. Other sizes of a family
are allowed by the same test, but in this kit only ``INVxp33``/``INVxp67``,
the ``CKINVDC`` pairs and the ``ICG*DC`` gates share a footprint, and all of
them are barred or sit on the clock tree. Macros, tap and filler cells,
registers and every cell on the clock network keep their masters, since a
clock buffer or gate of another Vt would move the skew of the tree.
The RVT ``XOR2``, ``XNOR2`` and ``HAxp5`` cells are never swapped in, because
the kit's RVT FF library gives them arcs that its SS library lacks.

The port budgets of an SDC are measured in the session that reads it, so the
stage runs once for each mode: ``func`` on ``6_route.odb``, then ``shift`` on
its result, then a last session in ``func`` that only checks. All three read
the parasitics extracted from ``6_route.odb`` in the first session.

Third pass
----------

On a copy of the third pass's ``6_route.odb`` the stage made the same two
swaps as the signed-off ECO, and the later sessions found nothing to do::

    eco: mode func on 6_route.odb, 0 setup and 2 hold misses
    eco: scan_in_2_buffer BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R, hold scan_in[2] to u_output_stage.entry[1860]_reg/SI, slack -10.2 ps, then 2.4 ps
    eco: scan_in_0_buffer BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R, hold scan_in[0] to out_data[4]_reg/SI, slack -3.6 ps, then 9.6 ps
    eco: mode shift on 6_eco_func.odb, 0 setup and 0 hold misses
    eco: mode func on 6_eco_shift.odb, 0 setup and 0 hold misses
    eco: 0 swaps in mode func, SLVT 487 of 63187 cells (0.77%)

The ``6_eco.odb`` it wrote is byte for byte the signed-off one. The slacks
differ from the old stage's (-8.8 ps) because the port budgets now take
their reference register over three corners, which is closer to sign-off's
-10.0 ps at SS.

Tighter constraints
-------------------

To see setup swaps, a copy of the functional SDC with 85 ps setup and 10 ps
hold uncertainty (30 and 8 ps committed) was run on another copy of
``6_route.odb``. It found 11 setup misses down to -18.7 ps at SS and the two
scan input hold misses, and mended them with 17 swaps in one round::

    eco: hold7598 HB4xp67_ASAP7_75t_L -> HB4xp67_ASAP7_75t_SL, setup out_ready to u_output_stage.stored[3]_reg/D, slack -18.7 ps, then 3.2 ps
    eco: place2372 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL, setup u_ingest.strip_weights[9]_reg/QN to u_ingest.products[31]_reg/D, slack -17.2 ps, then -6.0 ps
    eco: _42148_ OR2x2_ASAP7_75t_L -> OR2x2_ASAP7_75t_SL, setup u_ingest.strip_weights[9]_reg/QN to u_ingest.products[31]_reg/D, slack -6.0 ps, then -4.3 ps
    eco: _42321_ XNOR2x2_ASAP7_75t_L -> XNOR2x2_ASAP7_75t_SL, setup u_ingest.strip_weights[9]_reg/QN to u_ingest.products[31]_reg/D, slack -4.3 ps, then 4.6 ps
    ...
    eco: scan_in_2_buffer BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_R, hold scan_in[2] to u_output_stage.entry[1860]_reg/SI, slack -12.2 ps, then 0.4 ps
    eco: round 1, 17 swaps, 0 setup and 0 hold misses left

================== ============== ==============
Tighter SDC, func  before         after
================== ============== ==============
setup misses       11             0
setup WNS, SS      -18.7 ps       +0.4 ps
hold misses        2              0
hold WNS           -12.2 ps       +0.4 ps (FF)
swaps              n/a            15 to SLVT, 2 to RVT
SLVT cells         487 (0.77%)    502 (0.79%)
================== ============== ==============

With 14 ps hold uncertainty instead, the stage mended four of five hold
misses (two of them by slowing an ``INVx1`` on a register path to RVT) and
stopped with exit status 1, because ``scan_in[2]`` has no cell left to slow
once its input buffer is RVT::

    eco: round 4, 4 swaps, 0 setup and 1 hold misses left
    eco:   hold -3.6 ps, scan_in[2] to u_output_stage.entry[1860]_reg/SI

The ``shift`` session found no miss, and the last ``func`` session reported
0 setup and 0 hold misses (SS setup +0.4 ps, FF hold +0.4 ps). A comparison
of ``6_route.odb`` and ``6_eco.odb`` of this copy (the master, location and
orientation of all 180,710 instances, and the connections and wire entries of
all 57,153 routed nets) found 17 masters changed, no instance moved and no
net changed.

Run times and memory, each session on 4 threads:

=================== =========== ===========
Session             time        peak memory
=================== =========== ===========
func, mending       87 to 94 s  2.8 GB
shift, mending      79 to 84 s  2.8 GB
func, check         80 to 81 s  2.8 GB
=================== =========== ===========

Through make
------------

A copy of the third pass's build folder was then taken through ``make final
views`` at commit cc733b6 (4 threads). The stages up to routing had the same
input hashes and did not rerun. The ECO stage made the same two swaps, and its
``6_eco.odb`` and the final ``7_final.odb``, DEF and netlist are byte for byte
those of the signed-off run. The ECO stage took 4 min 6 s over its four
sessions. The whole sign-off with ``--release`` on that copy passed 28 checks
and failed only ``record``, which had no recorded value yet for the new
``die_aspect`` figure (recorded since). The lock check was not applied from that
checkout's folder. The project's own scripts all passed.

Not checked
-----------

DRC and LVS were not run on the copy with 17 swaps, and the wire
comparison counts each net's wire entries rather than comparing every shape.
Sign-off reads the RVT libraries of the kit for the two swapped buffers, but
whether it reads them for every other RVT cell that a hold swap can choose
was not looked at. Both modes can't be loaded in one session yet, so a hold
swap made in ``shift`` is caught by the last ``func`` session only, which
fails rather than mends.
