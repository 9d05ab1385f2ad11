==============================================================
Release 1.4: port-rule mends and the banks' check derate
==============================================================

Release 1.4 is a new run of the whole flow on release 1.2's function with
two mends at the ports, and with the banks' setup and hold checks derated
by the 10% that the timing budgets state. Release 1.2's RTL, model and
four-state bench came from patches on the 1.0 sources. They are now the
tree's own files, so the new run starts from ``rtl/`` like release 1.0 did,
with the same flow scripts. The bench and its cases stay as released and
run from a patched copy (``build/bench``) with one more patch,
``tb/port_rules.patch``.

We chose a new run over an ECO on the 1.3 layout. Both mends are one gate
each, but the derate changes what hold repair must reach at every bank input,
and the ECO chain would first have to rebuild four layouts (about 5.5 h).

Input beat at edge k+2
======================

The bench streamed a strip at full rate and pulled ``rst_n`` low for 16
cycles. ``in_ready`` was still 1 after edge k+1, because its flop was
cleared only by the internal ``rst``, which rises after edge k+1. A beat
then transferred at edge k+2 into pin registers that reset was clearing,
and was lost. When that beat was a strip's ``in_first``, the rest of the
strip arrived after reset outside a strip and was dropped. The interface
puts the block in reset from edge k+2 and lists no transfer there.

``reset_tree`` now also drives ``reset_seen``, which is high while the
reset pin register holds a low ``rst_n``, one edge before ``rst``. The
``in_ready`` flop loads 0 while it is high, so the last input transfers are
those of edges k and k+1, which the interface already says are lost. The
rise after reset is unchanged (``in_ready`` 1 from edge m+2). ``reg_ack``
already behaved: a request seen at edge k+1 is served there and undone, and
``reg_ack`` is cleared at k+2. ``out_valid`` is left as it was, so an output
beat can still leave at edge k+2 and it stands.

Flush held back by a waiting strip
==================================

Strip A (one line) ended at edge t, and strip B's ``in_first`` came 1,100
cycles later, after the flush had started. Between strips the sequencer gave
a waiting beat the step ahead of the flush, and the beat step cleared the
flush. B's single line ran in place of the flush's second line, and the step
that emits A's last pair became a flush step again, waiting for a new
``FLUSH_IDLE`` count. A's ``out_last`` left 1,024 cycles after the beat
before it.

Between strips, a waiting beat now takes no step while a flush is under way
and lines remain to flush (``head_valid && !(flushing && pending)``). The
flush runs its 2,049 steps at full rate and B starts when it has ended, as
the interface's "Requests that meet" says.

Tests
=====

The 1.4 bench adds ``tb/port_rules.patch`` after the released bench
patches. It moves the bench to the cases of its patched copy and adds:

* a port monitor in every run: at an edge in reset (k+2 to m+1) ``in_ready``
  must be low, no input beat may transfer and ``reg_ack`` must not rise,
  and no output beat may leave from edge k+3 to m+1;
* ``reset_rate``, which streams the radius1 case at full rate with
  ``out_ready`` high and resets four times (at beats 2,748, 3,072, 4,098 and
  5,796, the second with an ``in_first`` offered at edge k+2), then runs
  the whole case with its outputs checked;
* ``flush_wait``, which runs the onelines case's strips in pairs: A, then B
  1,100 cycles late with ``FLUSH_IDLE`` 1,024, and B 700 cycles late with
  ``FLUSH_IDLE`` 200. It checks that B is taken at once, that B's first
  output beat leaves after A's ``out_last``, and A's ``out_last`` latency
  exactly: A's last beat is taken five edges after its transfer, the first
  flush step comes ``FLUSH_IDLE`` edges later, ``out_last`` follows 2,048
  edges after that and the output pipeline adds 10, so 3,087 cycles at the
  default and 2,263 at 200.

Sign-off allows twelve bench runs, and 1.2 already had twelve, so
``reset_rate`` takes the place of the radius1 run and ``flush_wait`` that of
the onelines run. Each still runs its case in full.

The same bench on release 1.2's RTL (the 1.0 files with the 1.1 and 1.2
RTL patches, in a scratch copy) and on the mended RTL, with
``signoff run --only design,bench``:

======================  ===========================================================  ======
Run                     Release 1.2 RTL                                              1.4
======================  ===========================================================  ======
``reset_rate``          ``in reset: input beat transferred at edge 2768, but rst_n   pass
                        was first sampled low at edge 2766``
``flush_wait``          ``strip 0's out_last left 4142 cycles after its last input   pass
                        beat and 1024 after the output beat before it, expected
                        3087 with FLUSH_IDLE 1024``
``radius0``             ``in reset: in_ready high at edge 55856, but rst_n was       pass
                        first sampled low at edge 55854``
``reset``, both runs    ``in reset: in_ready high at edge 22, but rst_n was first    pass
                        sampled low at edge 20`` (the power-on reset)
the seven other runs    pass                                                         pass
======================  ===========================================================  ======

The released bench passed all twelve runs on both RTLs, which is why
neither fault had been seen. A's ``out_last`` came 4,142 cycles after its
last input beat rather than the 4,110 first reported, because B's own five
register writes at its beat 600 pause B's input. In a scratch variant of the
bench that runs the ``FLUSH_IDLE`` 200 pair alone, release 1.2 gave 2,504
cycles, with ``out_last`` 200 cycles after the beat before it.

On the mended RTL ``make test`` passed: the model's tests, the cases against
the bench copy, and lock, design, bench (15 of 15 items), coverage (3 of 3)
and mutants (2 of 2, with the two control survivors 102 and 103 of earlier
releases). ``make bench-bad`` runs the bench with each mend undone, and both
fail with the lines above (run record *The bench's reset checks on bad
inputs*).

The banks' check derate
=======================

The constraints set the banks' 10% with ``-cell_delay`` only, which scales
the clock-to-``rd_out`` arc. The bank's setup and hold checks on
``addr_in``, ``ce_in``, ``we_in`` and ``wd_in`` (50 ps each in the typical
view) need ``-cell_check``. On the 1.4 synthesis netlist at FF with ideal
clocks, timed through ``we_in`` of bank C0:

=============================================  ==========  ==========
Check derate on the banks                      Hold check  Setup check
=============================================  ==========  ==========
none (the constraints of releases 1.0 to 1.3)  50.00 ps    50.00 ps
``-cell_check -early 0.90 -late 1.10``         45.00 ps    55.00 ps
``-cell_check -early 1.10 -late 1.10``         55.00 ps    55.00 ps
=============================================  ==========  ==========

The timer scales a hold check by the early factor, so an early factor of
0.90 would make hold easier. Both modes now set 1.10 early and late. The
global-route stage raises the banks' hold check for its own repair and used
to set it back to 1.0 afterwards. It now repairs with 1.30 (65 ps, the same
10 ps over the signed-off check as the 1.2 factor had over the bare one)
and sets the constraints' 1.10 back.

The run
=======

``make final views THREADS=8`` in the main build folder, started at
15:28 UTC on 2026-12-27 from an empty build folder, on the RTL, bench and
constraints that commit 0698762 holds (the working tree then had them
uncommitted; the RTL was synthesized after both mends). For its first hour
the machine also ran the bench, the bench's bad inputs, ``make test`` and a
CI run at 4 to 6 threads.

===============================  ==========  ============
Stage                            Time        Peak memory
===============================  ==========  ============
synthesis                        49 s        0.3 GB
floorplan                        23 s        0.8 GB
placement, legalization          540 s       1.6 GB
placement, mirroring             48 s        1.2 GB
clock tree                       485 s       1.7 GB
global route                     591 s       2.1 GB
===============================  ==========  ============

The stages ran about twice as long as in the release 1.0 run on another
machine (placement 275 s, clock tree 269 s there). Lines from the reports::

    scan: 16 chains, lengths 918 919, 14689 flops in 188 clock groups
    [INFO RSZ-0046] Found 1124 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1011 hold buffers.
    Total          5318184        902921           16.98%             0 /  0 /  0

At global route the worst setup slack at SS in func was +5.2 ps on
estimated parasitics (``u_ingest.strip_weights[1]_reg`` to
``u_ingest.products[79]_reg``), with no negative hold slack at SS or FF
and 64,091 cells at 53.84% utilization. Release 1.0 had +0.8 ps there.

Detailed routing began at 15:57 on 8 threads. Its passes went::

    [INFO DRT-0199]   Number of violations = 22027.    (pass 0, 62 min)
    [INFO DRT-0199]   Number of violations = 3326.     (pass 1, 91 min)
    [INFO DRT-0199]   Number of violations = 2098.     (pass 2, 59 min)
    [INFO DRT-0199]   Number of violations = 39.       (pass 3, 35 min)
    [INFO DRT-0199]   Number of violations = 6.        (pass 4, 6 min)
    [INFO DRT-0199]   Number of violations = 6.        (pass 5, 4 min)

The first three are close to the 20,963, 3,016 and 1,961 of the first
routed pass of this design (run record *First detailed route and GDS*),
which then went to 3 and 0. Here six markers stayed through passes 4 and 5
(metal spacing 2 on M1 and 3 on M3, one short on M3), and the router was in
pass 6, on stubborn tiles, at 20:30, when the session had to stop and the
run with it. Release 1.0's detailed route took 107 minutes in all on
another machine; this one had taken 4 h 33 min by then, and its first
passes ran about 7.8 threads busy, so the machine, not the thread count,
set the pace.

Detailed routing, second try
============================

The build folder kept ``5_grt.odb`` and the stage hashes, so
``make final THREADS=12`` restarted at detailed routing at 21:16 UTC on
2026-12-27, on the same inputs (commit 4c0633f). Twelve threads were used
so that the route would end within the session; the machine has 15 cores,
and nothing else ran during the route. The router gave exactly the counts
of the first try at 8 threads, pass for pass, and cleared the six markers in
its stubborn-tiles pass::

    [INFO DRT-0199]   Number of violations = 22027.    (pass 0, 37 min)
    [INFO DRT-0199]   Number of violations = 3326.     (pass 1, 58 min)
    [INFO DRT-0199]   Number of violations = 2098.     (pass 2, 48 min)
    [INFO DRT-0199]   Number of violations = 39.       (pass 3, 26 min)
    [INFO DRT-0199]   Number of violations = 6.        (pass 4, 5 min)
    [INFO DRT-0199]   Number of violations = 6.        (pass 5, 3 min)
    [INFO DRT-0199]   Number of violations = 0.        (pass 6, 21 min)

The stage took 12,081 s (3 h 21 min) and 33.6 GB at its peak.

The later stages, on the same machine, from 00:37 UTC on 2026-12-28:

===============================  ==========  ============
Stage                            Time        Peak memory
===============================  ==========  ============
detailed route (12 threads)      12,081 s    33.6 GB
ECO: extraction, func, shift,    about 9 min 2.8 GB
check
slew repair (second try)         165 s       2.8 GB
final (GDS, DEF, SPEF, picture)  212 s       2.2 GB
final timing, func and shift     185 s + 163 s  2.8 GB
views (6 threads)                about 11 min   2.1 GB
===============================  ==========  ============

Timing ECO
==========

On the route's extracted parasitics the ECO stage found nothing to mend in
either mode and swapped no cell::

    eco: mode func on 6_route.odb, 0 setup and 0 hold misses
    eco: func slow setup 48.6 ps, hold 1.6 ps
    eco: func fast setup 236.5 ps, hold 2.1 ps
    eco: func typical setup 167.8 ps, hold 5.4 ps

A load over its slew limit
==========================

The final timing report then listed 11 pins over the Liberty slew limit of
320 ps, all ``A2`` inputs of OA gates on one net, ``net2260``: 69 loads of a
placement buffer (``place2261``, ``BUFx10``) spread over about 27 x 17 um
south of the window. ``signoff run --only electrical`` on that layout
failed both modes at FF::

    FAIL  electrical   11 of 13 items passed, 204 s
            fail slew/func/FF: 11 pins over; worst _50855_/A2 0.3284 ns (at most 0.32), ...

The estimates of the earlier stages had kept the net under the limit. The
buffer's own output slew is 16 ps, so the wire's resistance spreads the
edge. On the same parasitics, in a scratch session: a ``BUFx16f`` driver
gave 322 ps and ``BUFx12f`` 325.6 ps, and RVT loads alone 318.8 ps.

First try: a copy of the driver. ``flow/stages/slew.tcl`` at first placed a
second ``BUFx10`` on the same input net at the middle of the 28 loads at or
above 90% of the limit, moved them to it, and routed the three touched nets
again with every other wire in place. The detailed router's first pass went
over the whole block again (31.6 GB), found 701 markers at 30%, and stopped
after 30 minutes::

    [ERROR DRT-1231] Pin u_window.g_plane\[4\].g_row\[1\].g_entry\[2\].word\[36\]_reg/SE does not have access point

on a pin of a net that the stage had not touched. With about an hour of
the session left for the views and sign-off, that route was not tried
again.

Second try, which the flow keeps: Vt twins, no wire changed. The stage now
swaps the net's driver for its SLVT twin and every load for its RVT twin
(same size and pins, less input charge), times the result on the route's
parasitics, and fails if a pin stays over its limit or any slack turns
negative::

    slew: net net2260: driver place2261 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, 69 of 69 loads to RVT
    slew: after, _50855_/A2 ^ 228.85:316.91 v 222.55:315.26 (was 328.43, limit 320.00)
    slew: after, slow setup 48.6 ps, hold 1.6 ps
    slew: after, fast setup 236.5 ps, hold 2.1 ps
    slew: after, typical setup 167.8 ps, hold 5.4 ps
    slew: 70 cells swapped, no pin over its slew limit

The worst load is now at 316.9 ps, 3.1 ps (1%) under the limit. The 69
loads keep at least +227.9 ps of setup and +37.3 ps of hold slack (scratch
session on the same parasitics, worst over the three corners). The
margin is thin: a split of the net, as in the first try, would give more,
and needs a reroute that the router accepts.


Views, sign-off and own scripts
===============================

``make views VIEWS_THREADS=6`` built the hand-off views from the final
layout (about 11 minutes); they were copied to ``views/release-1.4/``.
Then, side by side from 02:13 UTC, ``signoff run signoff/trap_engine.toml
--record`` (28 minutes), ``make own-checks THREADS=4`` and ``make
bank-pins THREADS=4``. The verdict::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  slack        36 of 36 items passed, 352 s
    PASS  routing      6 of 6 items passed, 1207 s
    PASS  drc          3 of 3 items passed, 1305 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trap_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote the 1.4 figures into ``runs/signoff.csv`` (setup
+0.048623 ns, hold +0.000949 ns, 120.079 mW, 49,710 synthesized cells,
515,687 um of wire). The own scripts::

    PASS bank_table: 20 banks, worst slack 331.4 ps, longest read bit 197.0 um
    PASS pin_order: 136 south, 75 west and 35 east pins in order
    PASS vt_share: SLVT 0.91%, LVT 98.52%, RVT 0.57% (SLVT at most 32%)
    PASS area_shape: utilization 53.84%, die 263.30 x 176.58 um (1.491)
    PASS scan_shift: 16 chains of 918 to 919 flops, 14689 flops, every pattern bit at scan_out after exactly the chain's length
    PASS xprop: no control output unknown from edge m+2 on, on both netlists
    PASS clock_insertion: every register and bank clocked at SS, TT and FF, port registers within 18.9 ps of the mean (30 ps allowed)
    PASS leakage: standard cells 846.732 uW at SS, 87.417 uW at TT, 47.627 uW at FF (no target), banks 2578.000 uW at every corner, ...
    PASS own-checks: bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion leakage

Slack at sign-off (ps), with the worst path of each:

=========================  ==========  ==========  ==========
Check                      SS          TT          FF
=========================  ==========  ==========  ==========
setup, func                +48.6       +220.4      +269.8
setup, shift               +5,517.9    +5,655.5    +5,729.8
hold, func and shift       +0.9        +7.0        +2.1
=========================  ==========  ==========  ==========

The worst setup at SS is ``u_ingest.strip_weights[25]_reg`` to
``u_ingest.products[127]_reg``; at TT and FF ``reg_addr[0]`` to
``u_reg_port.address[0]_reg``. The worst hold at SS and TT is ``scan_in[0]``
to ``out_data[16]_reg/SI``, and at FF ``u_ingest.strip_weights[12]_reg`` to
``u_output_stage.entry[950]_reg/SI``.

The banks' inputs (``build/trap_engine/reports/bank_pins.rpt``, one corner
and mode per session), with the check derate and without it::

    bank_pin_margins: func   slow     derated  1480 pins  setup  +331.4 ps  hold   +62.0 ps
    bank_pin_margins: func   typical  derated  1480 pins  setup  +502.1 ps  hold   +32.2 ps
    bank_pin_margins: func   fast     derated  1480 pins  setup  +597.1 ps  hold    +4.1 ps
    bank_pin_margins: shift  slow     derated  1480 pins  setup +9331.4 ps  hold   +62.0 ps
    bank_pin_margins: shift  typical  derated  1480 pins  setup +9502.1 ps  hold   +32.2 ps
    bank_pin_margins: shift  fast     derated  1480 pins  setup +9597.1 ps  hold    +4.1 ps
    bank_pin_margins: func   slow     bare     1480 pins  setup  +336.4 ps  hold   +67.0 ps
    bank_pin_margins: func   typical  bare     1480 pins  setup  +507.1 ps  hold   +37.2 ps
    bank_pin_margins: func   fast     bare     1480 pins  setup  +602.1 ps  hold    +9.1 ps

(the shift lines without the derate repeat the func hold figures, with
setup 5 ps over the derated ones; the lines above drop the pin names). The
worst setup is bank D1's ``addr_in[3]``, the worst hold bank K3's ``ce_in``
at SS and TT and bank Y3's ``wd_in[60]`` at FF. The derate takes exactly
5 ps from every worst margin, so the banks' checks close with it at every
corner in both modes. At global route the FF hold margin had been +21.5 ps
(estimated parasitics); extraction left +4.1 ps.

Not done yet
============

The release run of 1.4 from an empty build folder (``make signoff
SIGNOFF_FLAGS=--release``) has not been made. The layout was made once,
with detailed routing and the later stages at 12 threads, while ``make``
defaults to 8.
