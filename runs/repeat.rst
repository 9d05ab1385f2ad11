==========================
Repeating the placement
==========================

A release run rebuilds the layout from an empty build folder and compares
its views and figures with the committed ones, so every stage must give the
same database from the same inputs. The first attempt at commit cc733b6 gave
a synthesized netlist and floorplan equal to the third pass's, but a
different placed database. The placement logs differ in one line::

    third pass      [INFO DPL-0020] Mirrored 16106 instances
    release try     [INFO DPL-0020] Mirrored 16108 instances

Everything before ``optimize_mirroring`` printed the same figures. Two more
runs of the placement stage from one floorplan (8 threads each) wrote the
database just before mirroring as well. Those two databases were byte for
byte equal, and the mirroring that followed in the same session flipped
16,105 and 16,107 cells. On the saved database, read into a session of its
own, ``optimize_mirroring`` flipped 16,109 cells in each of four runs (8 and
1 threads), and 16,106 in each of two runs with the platform and constraints
loaded as the flow loads them. The result depends on the session's history,
not on the database, so the mirroring now runs in a session of its own that
reads the legalized database (commit eee98af).

=================================  ======================  ===============
Run                                Cells mirrored          Placed database
=================================  ======================  ===============
third pass (one session)           16,106
CI clone (one session)             16,107
release try, cc733b6               16,108                  differs
scratch run a (one session)        16,105
scratch run b (one session)        16,107
own session, twice                 16,106, 16,106          equal
candidate run, eee98af             16,106                  equal
CI run, 304e32c                    16,106                  equal
release 1.0 run, 5d5ee8e           16,106                  equal
=================================  ======================  ===============

From the candidate run's placed database the clock tree stage was run again
in a separate folder, and from its clock tree database the global route
stage. Both wrote databases byte for byte equal to the candidate run's. The
detailed router was not run twice on the same input, because one route takes
32 GB of the machine's 47 GB. The release 1.0 run then repeated every stage,
detailed routing included, from an empty build folder: every database equals
the candidate run's (run record *Release 1.0: the run*).

The third pass's layout can't be rebuilt exactly, because its placement came
from a single session. Its views and figures therefore stand for that layout
only, and a release needs views committed from a layout that the split
placement stage makes.
