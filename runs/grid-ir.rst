=========================
Power grid over the banks
=========================

The whole sign-off run on the first routed pass (`first-route
<first-route.rst>`_, flow of commit 01c6f94) failed static IR drop on both
rails::

    Net              : VDD
    Total power      : 1.19e-01 W
    Worstcase IR drop: 7.50e-02 V
    Percentage drop  : 10.71 %

The worst node was bank C3 (plane 0, slot 3), and the next two were C1 and
M1. The 20 banks took 97 mW of the 119 mW, 4.9 mW each, because sign-off adds
the specification's 2 mW per bank to the banks' Liberty power.

Cause
-----

The current file of that run shows where a bank's 6.9 mA went. The bank grid
had three M5 straps over each bank, and the core's M6 straps skipped every
read band across the full width, so only two M6 straps crossed a bank. All of
C3's current rose through six M5-to-M6 vias and then ran east along those two
M6 straps (2.5 mA each) to the first M7 strap, because the M7 straps are kept
out of the arm channel beside it and none fell on the bank itself::

    M5 -> M6   ( 80.318, 153.024) -> ( 80.318, 153.124)   1.765e-03 A
    M6 -> M6   ( 80.318, 153.124) -> ( 86.238, 153.124)   2.470e-03 A
    M6 -> M7   (none over the bank)

The banks with an M7 strap over them (the east half of the arm) dropped
25 mV, and those without one 55 to 75 mV. The logic between the flanks also
dropped up to 22 mV, because the skipped read bands left 32 um between M6
straps in the centre.

Fix
---

The grid became a script of its own (``flow/trap_engine/grid.tcl``) that
finds the banks and their read bands from the placed database:

* Each bank has M5 straps every 1.35 um, M6 straps every 5.4 um and two M7
  straps, which connect to the M8 mesh over the bank.
* M8 and M9 straps are every 12.6 um instead of 25.2 um. They carry no
  signals.
* M6 straps, the core's and the banks', are kept out of the read bands by
  temporary M6 obstructions: the arm's band over the full width, and a
  flank's band from the core edge to 40 um past its inner column. The centre
  between the flanks gets M6 straps again.

The candidates were tried on copies of the first pass's routed database with
the grid rebuilt (signal wiring removed), with signoff's IR script of the
failed run pointed at each copy: the same per-instance power, the kit's
resistances, and the supply fed over the M9 straps. Each analysis took about
two minutes a rail.

==================================== ========= ========= =====================
Grid                                 VDD       VSS       Worst place
==================================== ========= ========= =====================
first pass                           10.71%    11.02%    bank C3
bank M5/M6/M7 straps, M8/M9 12.6 um  2.15%     2.09%     centre logic (15 mV)
as above, M6 in every band           1.16%     1.18%     (breaks the M6 plan)
as above, M6 out of the read bands   1.25%     1.19%     centre logic
==================================== ========= ========= =====================

The last row is the grid of commit 5087f3f. The third row puts M6 straps
over the read bands, which the plan keeps free for read buses, and was not
taken. The M6 budget script was changed at the same time to count a supply
stripe only where it lies over a bank's read band, since the centre's straps
now run in the flanks' band rows between x 80 and 170 um.

Not checked here: spacing and via rules of the new grid, which only the
sign-off DRC of the next routed pass judges, and the drop with the next
pass's own power figures.
