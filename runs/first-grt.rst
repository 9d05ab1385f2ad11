=====================================
First global route
=====================================

Commit 01c6f94, NEIGHBORS 16, core 252 x 168 um. The design went through the
clock tree and global route with no overflow::

    [INFO GRT-0096] Final congestion report:
    M2   698826  231078  33.07%  0 / 0 / 0
    M3   982692  343880  34.99%  0 / 0 / 0
    M4   755937  186862  24.72%  0 / 0 / 0
    M5   879433   74456   8.47%  0 / 0 / 0
    M6   755150   57576   7.62%  0 / 0 / 0
    M7   753963    1381   0.18%  0 / 0 / 0

M6, which is the only east-west layer over the banks, is at 7.6% overall. Its
use over the bank rows alone, which the plan budgets (finding R7), was not read
from this run.

Setup missed by 24.1 ps at SS (TNS -169 ps). The worst paths end on the enable
pins of the window's clock gates::

    -24.1  u_line_sequencer.column[8]_reg/QN  u_window.g_plane[2].g_window_row[3].u_window_gate.u_icg/ENA
    -22.2  u_line_sequencer.column[8]_reg/QN  u_window.g_plane[1].g_window_row[0].u_window_gate.u_icg/ENA
    -14.7  u_output_stage.difference_intensity[5]_reg/QN  u_output_stage.high_product[47]_reg/D

A clock gate's enable is checked against the gate's own clock pin, which sits
near the root of its branch and so 80 to 130 ps earlier than the registers
that launch the enable. Hold missed by 7.2 ps, and 474 ps slews against the
320 ps limit remained on high-fanout nets, because the flow has no repair after
global route yet. Utilization rose from 54.7% at placement to 57.1% after the
tree and its hold buffers, so the outline must grow to end at 54%.

================== ============ ============ ==============
Figure             Placement    Clock tree   Global route
================== ============ ============ ==============
WNS (ps)           +52.8 (a)    +0.7         -24.1
TNS (ps)           0            0            -169
hold (ps)          n/a          n/a          -7.2
utilization        54.7%        57.1%        57.1%
================== ============ ============ ==============

(a) ideal clocks.

This database was taken on to detailed routing as the first full pass. The
fixes for the next pass are repair after global route, clock gates balanced
against their registers, and a larger outline.
