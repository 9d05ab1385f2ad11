=========================
Release 1.0: the run
=========================

Release 1.0 is commit 5d5ee8e. A fresh clone of it went into an empty build
folder on 2026-12-26, and one command built and judged everything at 8
threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It started at 03:55:32 and ended at 06:33:57 UTC, 9,505 s (2 h 38 min) from
synthesis to the last own script. For three minutes during the clock tree
and global route stages the machine also ran the bench on two bad inputs
(run record *The bench's reset checks on bad inputs*), and nothing else
during routing.

==============================  ==============  ============
Step                            Time            Peak memory
==============================  ==============  ============
synthesis                       26 s            0.3 GB
floorplan                       13 s            0.8 GB
placement, legalization         275 s           1.6 GB
placement, mirroring            22 s            1.3 GB
clock tree                      269 s           1.8 GB
global route                    432 s           2.2 GB
detailed route                  6,426 s         32.3 GB
ECO: extraction, func, shift,   about 290 s     2.8 GB
check
final (GDS, DEF, SPEF, report)  106 s           2.2 GB
final timing, func and shift    91 s + 95 s     2.8 GB
views                           305 s           2.1 GB
sign-off, whole run             about 12 min
own scripts                     about 7 min     1.5 GB
==============================  ==============  ============

The times of each stage are the ``*.time`` files of ``build/trap_engine/logs``
and ``build/trap_engine/views_work/logs``. The ECO, sign-off and own-script
times are read from the dates of their output files.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trap_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS own-checks: bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion

Every one of the 30 checks that apply passed, with ``--release``, so nothing
was pending or open in the configuration. The lock was compared with the
locked limits (2 of 2 files equal). ``rebuilt`` found every committed view
equal to the one just built, and ``record`` found all 17 figures within 2%
of ``runs/signoff.csv``. Four checks do not apply: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``levels`` (no hardened sub-block) and ``faults`` (no fault case is listed).

The own scripts printed::

    PASS bank_table: 20 banks, worst slack 370.4 ps, longest read bit 195.7 um
    PASS pin_order: 136 south, 75 west and 35 east pins in order
    PASS vt_share: SLVT 0.85%, LVT 98.69%, RVT 0.46% (SLVT at most 32%)
    PASS area_shape: utilization 53.63%, die 263.30 x 176.58 um (1.491)
    PASS m6_budget
    PASS scan_shift: 16 chains of 918 to 918 flops, 14688 flops, every pattern bit at scan_out after exactly the chain's length
    PASS xprop: no control output unknown from edge m+2 on, on both netlists
    PASS clock_insertion: every register and bank clocked at SS, TT and FF, port registers within 23.2 ps of the mean (30 ps allowed)

The same layout, byte for byte
------------------------------

Every database was compared with the release candidate's run (commit
eee98af, run record *Release candidate: one make signoff*), which started
from the same flow files:

* ``1_synth.v``, ``2_floorplan.odb``, ``3_place_legal.odb``, ``3_place.odb``,
  ``4_cts.odb``, ``5_grt.odb``, ``6_route.odb``, ``6_eco_func.odb``,
  ``6_eco_shift.odb``, ``6_eco.odb``, ``7_final.odb``, ``7_final.def`` and
  ``7_final.v``: byte for byte equal.
* ``6_eco.spef`` and ``7_final.spef``: equal except for the ``*DATE`` line.
* ``7_final.gds``: equal in size; 696 bytes differ, all in the date fields
  of the library and structure headers (232 records). KLayout's ``strmcmp``
  found the two layouts identical (exit status 0).
* The six committed views (LEF, Liberty at SS, TT and FF, pin file, bank
  table) equal the ones that this run built, byte for byte.

This is the first time that detailed routing ran twice on one input. It
took 6,426 s here and 6,418 s in the candidate run, and its iteration log
(violations after each tenth of each iteration) was the same in both.

Every figure of the sign-off report (``report.json``) is equal to the
candidate's, apart from check times and the two checks that the candidate
failed (``rebuilt`` and ``record``, run record *Release candidate: one make
signoff*).

Figures against the third pass
------------------------------

=================================  ===============  ===============
Figure                             Third pass       Release 1.0
=================================  ===============  ===============
setup, func, SS / TT / FF (ps)     +36.4 / +194.5   +35.3 / +191.5
                                   / +255.7         / +252.7
setup, shift, SS (ps)              +5,436           +5,436
hold, SS / TT / FF (ps)            +3.3 / +4.0 /    +1.8 / +2.8 /
                                   +2.9             +1.8
wire length (um)                   510,940          510,910
DRC stock markers                  45,785           45,724
router markers, overflow           0, 0             0, 0
IR drop, VDD / VSS                 1.30% / 1.45%    1.30% / 1.44%
power on the workload (mW)         120.0            120.0
bank table, worst slack (ps)       369.0            370.4
longest read bit (um)              195.3            195.7
port registers from the mean, SS   -23.8 / +20.6    -23.2 / +17.7
=================================  ===============  ===============

The release figures are the candidate's, since the layout is the same. They
moved from the third pass only through the placement, whose mirroring now
runs in a session of its own (run record *Repeating the placement*). Every
figure lies within the record check's 2%. The worst hold path is
``scan_in[2]`` to the first flop of chain 2, +1.8 ps at SS and FF, after the
ECO stage's two input-buffer swaps to RVT, which it made here as in the
candidate run.

Not run or not checked
----------------------

* Sign-off's DRC ran on 98 of the die's 486 windows, as it does by default.
  Its 45,724 markers lie in 14 rules that stock blocks break too.
* The power and IR figures take the banks' power from the stated 2 mW each,
  and the bank timing rests on a typical-only view with a 10% derate, so
  they are estimates.
* Two control mutants survive (102 and 103), as in every run since they were
  first drawn; neither changes a port.
* The run was made once at 8 threads. Other thread counts were not tried.
