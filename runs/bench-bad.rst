==========================================
The bench's reset checks on bad inputs
==========================================

The bench checks two things at every reset that it gained with the
random-start reset run (design review row L2):

* in the first cycle after reset, ``in_ready`` is 1 and ``out_valid``,
  ``out_first`` and ``out_last`` are 0 (the interface's Reset table);
* at least one of a run's resets has an input beat taken in the first cycle
  after it, so that the first check meets a transfer and not only an idle
  bus. This one guards the stimulus, not the design.

Each was run once on an input broken on purpose. The inputs are patches in
``tests/cases/checks/bench``, each with the line that the bench must print.
``make bench-bad`` (script ``tests/bench_bad.sh``) copies the tracked files
to ``build/bench_bad/NAME``, applies one patch there, runs
``signoff run signoff/trap_engine.toml --only design,bench`` and passes only
if every run fails with its expected line. The design and the bench on main
are not changed by it.

Run on 2026-12-26 from the working tree of commit 5d5ee8e with the script
and patches added, at 4 jobs, while the release run was in its clock tree
and global route stages:

====================  ==========================  ==============================================
Patch                 What it breaks              What the bench printed
====================  ==========================  ==============================================
``in_ready_late``     the design: ``in_ready``    ``BENCH FAIL first cycle after reset:
                      rises one cycle late after  in_ready 0 out_valid 0 out_first 0 out_last 0,
                      every reset                 expected 1 0 0 0 (cycle 19)``, in every run
                                                  (at the power-on reset)
``idle_after_reset``  the stimulus: an idle       ``BENCH FAIL none of the 4 resets had an input
                      cycle follows every         beat taken in the first cycle after it``, in
                      mid-run reset               both ``reset`` runs; the other runs passed
====================  ==========================  ==============================================

Verdict: ``PASS bench-bad: the bench failed on every bad design and
stimulus``, 3 minutes in all. Run again from commit 9a73856, where the
patches have their committed place, it gave the same two lines and the same
verdict in 34 s.

The script itself was run once on a folder holding only a harmless patch (a
comment line added to ``rtl/ingest.sv``, expecting ``BENCH FAIL``). The bench
passed 14 of 14 items, and the script said ``FAIL bench-bad: comment exit
status 0 without 'BENCH FAIL'`` and exited with 1.

Not covered: ``out_valid``, ``out_first`` or ``out_last`` high in the first
cycle after reset were not broken one by one. They share the one condition
and message with ``in_ready``, which was.


Release 1.4
===========

From release 1.4 the bench runs from a patched copy in ``build/bench``, so
``tests/bench_bad.sh`` now copies the working tree's files (tracked, and new
ones that git does not ignore), builds that copy with ``make bench-source``
and then applies the bad patch. A patch that breaks the stimulus targets
``build/bench/tb/trap_engine_tb.sv``. The two patches above were rebased
onto the 1.4 files with the same intent, and two more undo the 1.4 mends:

=======================  ==========================  ==============================================
Patch                    What it breaks              What the bench printed
=======================  ==========================  ==============================================
``in_ready_in_reset``    the design: ``in_ready``    ``BENCH FAIL in reset: input beat transferred
                         ignores the reset pin       at edge 2768``, in ``reset_rate``
                         register again
``flush_yields``         the design: a waiting       ``BENCH FAIL flush_wait: strip 0's out_last
                         strip takes the step ahead  left 4142 cycles after its last input beat and
                         of a flush under way        1024 after the output beat before it``
=======================  ==========================  ==============================================

Run on 2026-12-27 from the working tree before commit e4e6f87, whose RTL,
bench patch, design.json, script and patches the run read as they were then
committed, at 4 jobs while the 1.4 run placed and routed::

    flush_yields: bench failed as expected: BENCH FAIL flush_wait: strip 0's out_last left 4142 cycles after its last input beat and 1024 after the output beat before it
    idle_after_reset: bench failed as expected: BENCH FAIL none of the 4 resets had an input beat taken in the first cycle after it
    in_ready_in_reset: bench failed as expected: BENCH FAIL in reset: input beat transferred at edge 2768
    in_ready_late: bench failed as expected: BENCH FAIL first cycle after reset: in_ready 0
    PASS bench-bad: the bench failed on every bad design and stimulus

Before design.json named the two new runs, the same script on the same
patches said ``FAIL bench-bad: flush_yields exit status 0 without ...`` and
the same for ``in_ready_in_reset``, and exited with 1, since the bench then
ran neither ``reset_rate`` nor ``flush_wait``.

