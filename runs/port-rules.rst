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

Detailed routing began at 15:57. Its passes went::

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
pass 6, on stubborn tiles, at 20:30. Release 1.0's detailed route
took 107 minutes in all on another machine; this one had taken 4 h 33 min
by then, and its first passes ran about 7.8 threads busy, so the machine,
not the thread count, set the pace.

Not done yet
============

The run had to be stopped in the router's pass 6, so the 1.4 layout
has no routed database. The six markers were not traced to their nets. The
timing ECO, the final stage, the views, the sign-off of
``signoff/trap_engine.toml``, the own scripts and ``make bank-pins`` have
not run on the 1.4 layout, so the setup and hold margins at the bank inputs
with the new derate, and every sign-off figure of 1.4, are not known. At
global route, on estimated parasitics at FF, the worst bank-input hold
slack was +21.5 ps with the derate and +26.5 ps without it (bank Y1
``wd_in[54]``), and the worst bank-input setup +578.9 ps, from a scratch
copy of ``flow/checks/bank_pin_margins.tcl`` that reads ``5_grt.odb``.
