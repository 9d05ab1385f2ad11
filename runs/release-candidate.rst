=====================================
Release candidate: one make signoff
=====================================

The release candidate is commit eee98af, the first whose placement repeats
from run to run (run record *Repeating the placement*). A fresh clone went
into an empty build folder, and one command built and judged everything at
8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It took 9,461 s (2 h 38 min) from synthesis to the last own script. The run
shared the machine with the continuous-integration run and the stage repeat
tests for part of the time, so detailed routing took 107 minutes against 94
on the third pass.

==============================  ==============  ============
Step                            Time            Peak memory
==============================  ==============  ============
synthesis                       22 s            0.3 GB
floorplan                       12 s            0.8 GB
placement, legalization         242 s           1.6 GB
placement, mirroring            21 s            1.3 GB
clock tree                      259 s           1.8 GB
global route                    317 s           2.2 GB
detailed route                  6,418 s         32.5 GB
ECO, extraction and 3 steps     about 330 s     2.8 GB
final (GDS, DEF, SPEF)          93 s            2.2 GB
final timing, both modes        160 s           2.8 GB
views                           320 s           2.1 GB
sign-off, whole run             about 15 min
own scripts                     about 7 min     1.5 GB
==============================  ==============  ============

The ECO stage found the same two scan-input hold misses as on the third pass
(-11.1 and -2.9 ps in its own timing) and swapped the same two input buffers
to RVT. The shift step and the last check found nothing.

Verdict
-------

SIGNOFF FAIL, with 28 checks passed, two failed, and four that do not apply
(frozen, antenna, levels, faults). The project's own scripts all passed.

* ``rebuilt`` failed for the three Liberty models and the bank table. The
  committed views were still those of the third pass, whose placement can't
  be repeated. The Liberty models differ by about 1% in port capacitance
  (``in_first`` at SS: 10.75 fF committed, 10.64 fF built), and the bank table in its
  lengths and slacks. The LEF abstract and the pin file were equal. The
  views of this run were committed (commit ba98ddd).
* ``record`` failed only because ``runs/signoff.csv`` had no value yet for
  the new ``die_aspect`` figure. It was recorded in commit 0687d30.

Sign-off with the new views
---------------------------

A clean clone of commit ba98ddd (this run's views and the recorded
``die_aspect``) was laid over a copy of this run's build folder, and the same
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` took 1,301 s. No stage and
no view was rebuilt, only the two final timing reports, whose make rules
still went by file dates. The verdict::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trap_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS own-checks: bank-table pin-order vt-share area-shape m6-budget scan-shift xprop clock-insertion

The timing report rules were then changed to depend on content hashes
(commit 6438a95). In the same folder, after every committed file was
touched, ``make final views`` ran nothing and took 2 s.

Figures against the third pass
------------------------------

=================================  ===============  ===============
Figure                             Third pass       Candidate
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

Every figure lies within the record check's 2%. The worst hold path is still
``scan_in[2]`` to the first flop of chain 2, now +1.8 ps at SS and FF.

Not run or not checked
----------------------

The detailed router was not run twice on one input, so its repeatability
rests on this run and the next. (The release 1.0 run then repeated it, byte for
byte: run record *Release 1.0: the run*.) This is not yet the release run, which must
build the same layout from one commit into an empty folder.
