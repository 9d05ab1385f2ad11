=====================================
Second global route
=====================================

Commit 3d820c7. This pass acted on the findings of `first-grt
<first-grt.rst>`_ and `first-route <first-route.rst>`_:

* The core grew from 252 x 168 um to 260.06 x 173.34 um (45,080 um2), sized
  from the first pass's cell area after the tree plus about 2% growth to
  routing, so that the final layout ends near 54%. The plan's floorplan
  keeps its structure, scaled to the new core.
* Timing is repaired again after global route, on global-route parasitics.
* The clock gates' branches are balanced against the registers they feed,
  and the port registers are held as a group near the mean clock arrival.
* Slew and capacitance are repaired with a 20% margin, because a select net
  of 64 loads had reached 330 ps against the 320 ps limit at global route.

The stage reports at SS (functional mode; hold over all corners)::

    grt, mode func
    corner   setup_wns_ps setup_tns_ps  hold_wns_ps  hold_tns_ps
    slow              0.8          0.0         12.6          0.0
    fast            233.5          0.0          9.4          0.0
    typical         169.9          0.0         15.0          0.0

    corner     mean_ps    min_ps    max_ps port_early_ps port_late_ps   over   slew_ps
    slow         435.3     413.0     490.4        -13.7         19.6      0      58.5
    fast         266.8     255.7     296.4         -7.3          6.8      0      49.8
    typical      327.5     312.8     366.6         -9.7         11.8      0      51.8

The shift mode has over 5.5 ns of setup slack and the same hold slack.

================== ============= ==============
Figure             First pass    Second pass
================== ============= ==============
core               252 x 168     260.06 x 173.34
utilization (grt)  57.1%         53.4%
setup WNS (SS)     -24.1 ps      +0.8 ps
setup TNS (SS)     -169 ps       0
hold WNS           -7.2 ps       +9.4 ps
port registers     not held      -13.7 to +19.6 ps of the mean
overflow           0             0
================== ============= ==============

Detailed routing of this database was started but had not finished when
these records were written, so no routed figure of the second pass exists
yet.
