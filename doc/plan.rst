=====================
Trapping engine plan
=====================

The trapping engine (``trap_engine``) takes 8-bit CMYK contone from the band
engine, two pixels per cycle, and returns the same pixels trapped, in the same
order and at the same rate. Each output pixel is decided on a 5x5 window
centred two lines behind the input. Where a darker pixel meets a lighter
neighbour across a colour edge, the darker pixel takes the lighter neighbour's
colorants, scaled by a programmed intensity, so that a small misregistration
of the plates leaves no gap. The four previous lines are held in a line buffer
of 20 single-port SRAM banks (four line slots of five planes), and a window
crossbar maps the rotating slots onto the window rows. The block is flat, in
ASAP7, at 1.0 GHz, with about 50,000 standard cells. Both pixel buses sit on
the south edge and the register port on the west edge.

This document is the specification of the block, with its floorplan and
clocking. What is visible at the ports and registers is specified in
*Trapping engine interface*, which wins for anything seen at a pin.


Throughput
==========

The duplex engine needs two sides of 15,600 pixels at 56,700 lines/s, which
is 2 x 15,600 x 56,700 = 1.769 Gpixel/s.
A strip is 2,048 pixels wide and overlaps its neighbours by two pixels on each
side, so it advances 2,044 pixels and the overlap adds 0.2%. If the band
engine cuts every side line into whole strips, a 15,600-pixel line takes eight
strips (16,384 pixels) and the load becomes 1.858 Gpixel/s. The block delivers
two pixels per cycle at 1.0 GHz, which is 2.0 Gpixel/s. That is 13% above the
raw need and 7.6% above the whole-strip case, and the margin covers line
blanking at the source and the flush at the end of a job. One pixel per cycle
would need a 1.86 GHz clock, so the rate of two pixels per cycle is what sets
the clock at 1.0 GHz.

The block must therefore sustain two pixels per cycle, including across
strip boundaries. The workload testbench run prints
``FIGURE pixels_per_cycle`` as twice the number of output beats divided by the
cycles from the first output beat to the last, and the goal is 2.0, which
allows no bubble at all.


Data flow and units
===================

Every unit is one module in its own file under ``rtl/``.

==================== =====================================================
Unit                 Job
==================== =====================================================
``ingest``           Input pin registers, density, framing and padding, the
                     settings snapshot, and a short credit-counted buffer of
                     density-tagged beats.
``line_sequencer``   Column and line counters, the 4-cycle bank frame, the
                     line rotation counter, strip tags, the settings queue,
                     the flush and the step decision.
``line_buffer``      The 20 ``lb_bank`` instances (``fakeram_256x64`` behind
                     a wrapper), their address and write-data registers, and
                     the write gather that packs four beats into one 64-bit
                     word per plane.
``window_xbar``      Five 4:4 rotators, one per plane, that map slots onto
                     window rows 0 to 3, with their capture registers.
``window``           Three row word registers per row, loaded and used in
                     turn, and a 5-row by 6-column window per plane (C, M,
                     Y, K, density), with row and column masks. Row 4 is
                     the live line.
``decision_array``   For each of the two output pixels, ``NEIGHBORS``
                     instances of ``neighbor_test`` and one ``max_tree`` per
                     colorant.
``output_stage``     Intensity scaling, the output buffer (``OUT_DEPTH``
                     beats, default 32) and the output register slice.
``reg_port``         Request/acknowledge register port and register file.
``clock_gate``       Wrapper around the kit's integrated clock gate.
``version_tie``      Wrapper around the kit's tie cell that drives one bit
                     of the ``ID`` version field.
==================== =====================================================

Pixels enter ``ingest``, which computes the density and hands each beat to the
sequencer. A beat then goes two ways: into the window as row 4, and into the
write gather, which stores it in the line buffer for the next four lines. The
banks are read a few words ahead of the window, and the crossbar rotates the
words of the four stored lines onto window rows 0 to 3. The decision array
takes one window position per cycle and the output stage scales and sends the
result.

We use the token model of *Synthesis of Asynchronous Systems from Data Flow
Specifications* (Section 3.3, "Handshaking protocol and token model") in its
synchronous form. A transfer at a clock edge with valid and ready both high
moves one token, and a unit fires only when all the inputs it needs hold a
token. In our case the sequencer's step is that firing. A step moves the
window two pixels to the right and sends one token into the decision array.
It needs three things: a beat from ``ingest`` (or a flush step), the row
words for the columns that enter the window, and a free credit in the output
buffer. The decision array and output stage do not stall. The output buffer
holds ``OUT_DEPTH`` beats, enough for every token in flight plus the round
trip of a returned credit, so the sequencer never waits for a credit while
``out_ready`` is high.

Every token carries its own output position: line, column pair, strip tag,
row and column masks, the strip's settings and the ``out_first`` and
``out_last`` flags. They are computed from the output position rather than
delayed from the input flags, because the output is two lines and one beat
behind the input (see below).


Function
========

Density
-------

Each pixel's neutral density is a weighted sum of its colorants, with the
weights of its strip:

.. math::

   D = \min(255, (w_C C + w_M M + w_Y Y + w_K K + 128) \gg 8)

With four 8-bit weights the sum reaches 4 x 255 x 255 = 260,100, which fits in
18 bits. Padded pixels (all colorants 0) have density 0.

Neighbour set and order
-----------------------

For an output pixel P at line y and column x, the candidate neighbours are
the offsets (dy, dx) below, where a negative dy is an older line and a
negative dx is a lower column. They are ordered by squared distance, then by
dy, then by dx.

======== ========== ========================================================
Index    dy² + dx²  Offsets (dy, dx)
======== ========== ========================================================
0 to 3   1          (-1,0) (0,-1) (0,1) (1,0)
4 to 7   2          (-1,-1) (-1,1) (1,-1) (1,1)
8 to 11  4          (-2,0) (0,-2) (0,2) (2,0)
12 to 19 5          (-2,-1) (-2,1) (-1,-2) (-1,2) (1,-2) (1,2) (2,-1) (2,1)
20 to 23 8          (-2,-2) (-2,2) (2,-2) (2,2)
======== ========== ========================================================

Radius 1 uses indices 0 to 7, the 3x3 square. Radius 2 uses the first
``NEIGHBORS`` entries, and radius 0 turns trapping off (see "Scaling"). A
value of 20 is the 5x5 window less its corners, 12 stops at squared distance
4 and 24 is the whole window. A value between
these takes a prefix of the next group in the order above (16 adds
(-2,-1) (-2,1) (-1,-2) (-1,2), for example). Since ``NEIGHBORS`` is at least
12, radius 1 is available at all sizes.

A neighbour is present only when its line belongs to the same strip (0 to
H-1 for a strip of H lines) and its column lies in 0 to 2,047. The row and
column masks carried by each token implement this.

Decision rule
-------------

For a present neighbour N, with T the edge threshold and B the density band,
and for each colorant c in C, M, Y, K:

* c rises when N_c - P_c > T, and falls when P_c - N_c > T.
* N and P form a colour edge when some colorant rises and another falls.
* N qualifies when it forms an edge with P and D_P - D_N > B (a signed
  compare). A neighbour within the band, or darker than P, never spreads
  into P.
* spread_c is the largest of P_c and N_c over the qualifying neighbours. It
  equals P_c when none qualifies.

Scaling
-------

The output adds a fraction of the spread, with the intensity I from 0 to 256:

.. math::

   out_c = P_c + (((spread_c - P_c) \cdot I + 128) \gg 8)

Since spread_c - P_c is at most 255, the product is at most 65,280 and the
result stays within 255 without saturation. I = 256 gives
spread_c and I = 0 returns P unchanged. Register writes above 256 are stored as
256.

A stored radius of 0 behaves exactly as I = 0. A strip that samples it takes
I = 0 in place of the stored intensity, so every pixel leaves as it came in,
while the decision array runs as usual at radius 1 and its result is scaled
away. We turn trapping off this way rather than in the decision array,
because the radius-1 tests there are always enabled, and gating them would
change sixteen qualify registers and their compares in the crowded centre
of the routed layout. Release 1.0 stored a radius write of 0 as 1, and
release 1.1 added the stored 0.

Worked example
--------------

Take the reset settings (w_C = 80, w_M = 96, w_Y = 32, w_K = 255, T = 32,
B = 16) and a pixel P = (C 200, M 0, Y 0, K 40), so D_P = (16,000 + 10,200 +
128) >> 8 = 102. Four of its neighbours:

================= ==== =============================== =====================
Neighbour C,M,Y,K D    Edge test                       Result
================= ==== =============================== =====================
0, 180, 0, 0      68   M rises by 180, C falls by 200  qualifies (34 > 16)
0, 100, 0, 0      38   M rises, C falls                qualifies (64 > 16)
190, 0, 0, 60     119  nothing rises past 32           no edge
0, 255, 0, 200    255  M rises, C falls                darker, no
================= ==== =============================== =====================

The spread is (200, 180, 0, 40). With I = 256 the output is
(200, 180, 0, 40), and with I = 128 it is (200, 90, 0, 40).

Size and NEIGHBORS
------------------

The decision array holds 2 x ``NEIGHBORS`` neighbour tests and eight max
trees of ``NEIGHBORS`` + 1 inputs (P and its neighbours). It is the only unit
that grows with ``NEIGHBORS``, and it moves the cell count most. The planned
value was 20, and 12 to 24 are accepted with the same throughput. The block is
built with the value that brings the synthesized cell count nearest the
estimate of 50,000 cells, which is 16. The counts below come from the flow's
synthesis script (yosys, flat, ASAP7 LVT at the slow corner) on the RTL with
two row word entries per row, before the third entry added 264 cells:

============= ============== ==========================
``NEIGHBORS`` Cells          Difference from 50,000
============= ============== ==========================
12            46,290         -3,710
16            49,415         -585
20            51,577         +1,577
24            54,992         +4,992
============= ============== ==========================

With 16, radius 2 uses the twelve offsets up to squared distance 4 and the
first four of squared distance 5, (-2,-1) (-2,1) (-1,-2) (-1,2). Note that
this set is not symmetric: the four offsets at squared distance 5 below the
centre are left out. The ID
register reports the value built, next to the version (0x02 from release 1.1
on, 0x01 in release 1.0). Each version bit is a tie cell behind
``version_tie``, so that a metal-only change can re-strap the version.


Strips, lines and output order
==============================

A line is exactly 1,024 beats (2,048 pixels). ``in_first`` marks beat 0 of a
strip's first line and ``in_last`` the last beat of its last line, and a strip
may be one line high. Each pixel in gives one pixel out, in order, and rows
from another strip and columns outside 0 to 2,047 are masked.

The window's newest columns are the live beat. Step b of input line y
therefore emits pixels 2b-2 and 2b-1 of line y-2, and at b = 0 it emits the
last pair of line y-3. For example, step 6 of line 5 emits pixels 10 and 11 of
line 3, and step 0 of line 5 emits pixels 2,046 and 2,047 of line 2. The output
is two lines and one beat (2,049 beats) behind the input, plus the fixed depth
of the decision array and output pipeline. A strip whose ``in_first``
transfers at edge m+3, the first edge after reset, comes out one cycle later,
because the line buffer's first read is still on its way, and the output
stays one cycle later until the input pauses.

Steps stream across line boundaries with no bubble, and across strip
boundaries too. The last two lines of a strip and one beat come out while the
next strip's first two lines and one beat go in, so back-to-back strips run at
two pixels per cycle. Each token's masks keep the other strip's lines out of
the window.


Flush and the idle limit
========================

After a strip's last beat the sequencer waits for the next strip. If no
``in_first`` beat is available for ``FLUSH_IDLE`` consecutive cycles
(default 1,024), it runs the flush, whose first step takes the last of those
cycles, so a limit of 0 acts as 1. The sequencer counts the cycles from the
one after it takes the strip's last beat, five edges after that beat's
transfer while the output runs. The flush is two lines and one step
(2,049 steps) with no input, at full rate, which completes the strip's output.
``ingest`` keeps taking beats up to its credits during the flush, and the next
strip starts when the flush ends, even when its first beat is already
waiting. With ``FLUSH_IDLE`` at 0 the flush starts in the first cycle in
which no ``in_first`` beat is waiting, so the last strip
of a job leaves with no gap after its input. The workload run uses this
setting to show exactly two pixels per cycle from the first output beat to
the last.

A late strip therefore costs only its lateness as long as it arrives within the
idle limit. A strip five cycles late costs five cycles, not a line. A strip
1,100 cycles late, with the default limit, meets a flush that started at cycle
1,024 and waits until it ends at about cycle 3,073, buffering its first beats
meanwhile. A job's last strip never waits for more input. The flush produces
no output beats of its own. It only releases the pixels that were still
waiting for their lower neighbours.


Framing errors and padding
==========================

The column and line counters load at every ``in_first``. Outside a strip
(after reset, after ``in_last`` or after a framing error) a beat without
``in_first`` is taken and dropped, so that a band engine that was not reset
can resume mid-strip without hanging the block.

Inside a strip, ``in_last`` on a column other than 1,023, or ``in_first``
before the strip's ``in_last``, is a framing error. It sets the sticky
``STATUS[0]`` bit, and ``ingest`` closes the strip by padding its current line
to 1,024 beats with zero pixels (C = M = Y = K = 0). If an early ``in_first``
falls on column 0, the open strip simply ends with its previous line. The
offending ``in_first`` beat is kept and starts the next strip normally.
After a stray ``in_last`` the block is outside a strip and drops beats until
the next ``in_first``. A beat with both flags starts a strip whose ``in_last``
is on column 0, which is an error, and that one-line strip is padded.

Padded pixels are real pixels of the strip. They are trapped with the strip's
settings and come out like any other. Every strip, however it ends, gets an
``out_last`` beat and releases its settings entry, so repeated errors leave the
block working. The exact cases are listed in *Trapping engine interface*,
section "Framing errors".


Settings per strip
==================

All settings (weights, threshold, band, intensity and radius) are sampled
together, once per strip, at the transfer of the strip's ``in_first`` beat. A
register write applies to a strip when its ``reg_ack`` rises at or before the
clock edge at which that beat transfers. A write acknowledged one edge later,
or while the beat is still waiting inside the block, applies to the next
strip. ``FLUSH_IDLE`` is read live by the sequencer.

The weights are used in ``ingest`` itself. Threshold, band, intensity and
radius are pushed, at the same transfer, into a four-entry settings queue
(2-bit indices) in the sequencer. A stored radius of 0 is sampled with the
rest. ``ingest`` then pushes an intensity of 0 (``settings_intensity``) and
radius 1, so trapping is off for that strip alone and the queue entry keeps
its 26 bits. Each token carries the setting values
themselves, not an index, so an entry is released as soon as the sequencer
issues the token with ``out_last``.

Four entries are the least that streams one-line strips without a bubble.
Strip S on line j issues its ``out_last`` token at step 0 of line j+3, and that
step consumes the first beat of strip S+3. That beat pushed its entry when it
was taken, so S, S+1, S+2 and S+3 all hold entries at once. With three
entries the block would have to refuse the very beat that the sequencer needs
before it can release one. With four, the first beat of S+4 is 1,024 beats
further on, and because the ``ingest`` buffer holds far fewer beats than a
line, that beat cannot be taken before S has released its entry. Framing
errors break this argument, since a strip closed by an error can be a single
beat at the port and is padded inside. ``ingest`` therefore counts open
strips, keeps the settings of one more strip in a staging register while the
queue is full, and holds ``in_ready`` low rather than lose a strip. With
correct framing the queue does not hold back input.


Line buffer schedule
====================

Each bank is 256 words of eight pixels of one plane, so one bank holds one
plane of one line, and banks are addressed by column word. Line y is written
into slot y mod 4, which held line y-4. While the window is on input line y,
row r (0 to 3) holds line y-4+r, which sits in slot (y+r) mod 4.

The frame is four cycles long and runs freely:

====== ==============================================================
Phase  Bank activity
====== ==============================================================
0      every bank reads one word (the next word its window row needs)
1      none
2      the five banks of one slot each write one gathered word
3      none
====== ==============================================================

One read per bank per frame matches the rate of a window row (one word of
eight pixels per four steps), and one write of five words per frame matches
the input rate of four beats. Reads run up to three words ahead of the step,
one for each of the three row word entries of a row, and writes follow the
gather. A slot with nothing to do in
its phase is skipped. Word w of line y-4 is read before word w of line
y is written into the same slot, because the read runs ahead of the window and
the write waits for four beats of line y.

Each gathered word carries its own line's slot. The last word of a line is
complete only after its fourth beat, and its write falls after the next line
has started. For example, line 8 goes to slot 0 and its word 255 is written
after line 9 has begun. Writing it to line 9's slot (1) would overwrite line
5's pixels 2,040 to 2,047 before they are read, and line 8's last word would
be lost.

The rotation select of each read is likewise carried with the read, because
reads for the next line start before the current line has left the window.
The select comes from the line rotation counter, a two-bit cyclic counter,
which is the fixed-sequence control of *Synthesis of Asynchronous Systems from
Data Flow Specifications* (Section 6.1.1, "Fixed-allocation sharing scheme
with fixed sequence"), where a counter generates the condition tokens that
steer a selector in a fixed order. Here the four slots share the four window
rows, and the counter steps once per line.

The line buffer relies on each write replacing the word. The kit's fakeram
model ORs a write into the old word and starts at X. The project's own
simulations therefore use an overwrite model of the bank with the same ports.
That model also drives X on ``rd_out`` after a cycle without ``ce_in``, so
nothing may use ``rd_out`` except in the cycle after a read.

Read latency
------------

The read latency is fixed at five cycles, from the address edge to the window
rows, and is the same for all 20 banks:

====== =================================================== ==================
Edge   What happens                                        Where
====== =================================================== ==================
0      address, ``ce_in`` and ``we_in`` launched           channel by the bank
1      SRAM samples the address, ``rd_out`` valid about    bank
       240 ps later (218 ps typical, 10% derate)
2      capture register samples ``rd_out`` through the     centre, beside the
       4:1 rotation mux                                    plane's banks
3      row word register (a free one of three entries)     window
4, 5   word unpacked into the window columns               window
====== =================================================== ==================

The wire from the farthest bank lies in the cycle from edge 1 to edge 2 and
cannot get a stage of its own, so the floorplan is built around it.

The capture register never holds a word. A read is issued only while at most
two words are held or in flight for a window row, so the entry it fills is
free whatever the steps do meanwhile. Two entries would not be enough at full
rate, because a read decided when an entry frees may wait three cycles for its
phase and then takes four edges to arrive, while the other entry lasts only
four steps. Assertions in the RTL check that every read enters a row word
entry at edge 3 and that the capture registers load only in the cycle after a
read.


Reset
=====

There is one reset, ``rst_n``, active low and synchronous to ``clk``. It is
sampled by a pin register at the east edge and then goes through one more
register stage, duplicated for fan-out, which drives the internal active-high
reset ``rst``. If edge k is the first rising edge that samples ``rst_n`` low,
``rst`` is high after edge k+1, and at edge k+2 all control registers take
their reset values. ``out_valid`` and ``reg_ack`` are low from edge k+2 on.
``in_ready`` also takes the pin register's low ``rst_n`` and is low from edge
k+1 on, so that no beat transfers at edge k+2, when the input registers are
already cleared. An output beat can still leave at edge k+2, and it stands.
Release works the same way. If ``rst_n`` is first sampled high at edge
m, ``rst`` falls after edge m+1 and the block runs normally from edge m+2. The
first cycle after reset is the one that begins at edge m+2, and a transfer can
already happen in it.

Reset clears all control registers: valids, counters, state, pointers, the
settings queue, the register file and the handshakes. Data-path registers
(pixels, window, max trees) are not reset, and neither are the SRAM contents,
because the row masks make old contents irrelevant. All ``clock_gate`` instances are
open while ``rst`` is high, so gated registers see their synchronous clear.
After reset the block is outside a strip, drops input until the next
``in_first``, and the output of a strip cut by the reset is lost from that
point on.

``rst_n`` must be low for at least 16 consecutive cycles, with the clock
running. The length comes from the register port. Reset forces ``reg_ack``
low while the master may still hold ``reg_req`` high, and the master is
allowed 8 cycles after ``reg_ack`` rises to drop it. If the block left reset
before that, it would take the old request as a new one. The reset must
therefore cover those 8 cycles plus the two reset register stages, which is
10 cycles. All pipelines are cleared at one edge once ``rst`` is high, and
the clock gates are open, so the pipelines add nothing. We specify 16 cycles,
which leaves 6 cycles of margin. The testbench applies 16, at power-on as
well as in traffic.

A random start state is covered by a second run of the reset case, in which
Verilator sets every register and SRAM word to random values from a fixed
seed (``+verilator+rand+reset+2``). Its power-on reset is the minimum 16
cycles. The case then resets twice in mid-traffic, and after two of its four
resets a beat transfers in the first cycle, which the testbench counts.


Clocks, modes and test
======================

There is one clock, ``clk``, entering on the east edge near its south end.
The clock tree is built from the placed design and balances all flops, the
20 bank clock pins and the clock gates. Port registers must be clocked within
30 ps of the mean clock arrival, so the tree treats them as one balanced
group.

==========  ========  ===========  =========================================
Mode        Period    ``scan_en``  Timed
==========  ========  ===========  =========================================
``func``    1.0 ns    0            all functional paths and port budgets
``shift``   10.0 ns   1            scan chains, scan ports at 4.0 ns
==========  ========  ===========  =========================================

Every flop is a scan flop on one of 16 chains (``scan_in[i]`` to
``scan_out[i]``), balanced to within one flop and stitched in placement order.
In the RTL ``scan_out`` is tied to 0, and the chains are inserted in the flow.
The banks are not on the chains. A scan shift simulation through each chain
checks the stitched netlist.

Registers that load under an enable, such as the window, the row word
registers, the settings queue, the register file and the output buffer, are
clocked through ``clock_gate`` instances. The wrapper holds the kit's
``ICGx1_ASAP7_75t_R`` with its enable driven by ``enable | rst`` and its test
enable by ``scan_en``, so that the gates are open during reset and during
shift.

Hold is checked at SS and FF with 8 ps of uncertainty. The SRAM inputs need
about 50 ps of hold at every corner, which takes about 7,400 hold buffers
between the channel registers and the banks. These are counted in the area
below. SLVT cells are limited to 32% of the cells, and LVT is unrestricted.


Timing budgets
==============

The clock is 1,000 ps at SS, 0.63 V, 100 C, with 30 ps of setup uncertainty,
5% OCV on cells and nets and a 10% derate on the SRAM arcs and on the setup
and hold checks at the SRAM inputs, whose Liberty view is typical only.
Figures that rest on the SRAM model are estimates.

============================ ========== ========= ===========================
Path                         Outside    Inside    Derivation of the inside
============================ ========== ========= ===========================
pixel input to first flop    400 ps     ~550 ps   1,000 - 400 - 30 - setup
flop to pixel output         450 ps     ~520 ps   1,000 - 450 - 30
register port, both ways     550 ps     ~400 ps   1,000 - 550 - 30 - setup
``rst_n`` to pin register    550 ps     ~400 ps   as the register port
scan ports, ``func``         500 ps     ~450 ps   ``scan_en`` static 0
scan ports, ``shift``        4.0 ns     ~5.9 ns   10 ns period
bank read, edge 1 to 2       none       ~600 ps   1,000 - 240 SRAM - 100 mux
                                                  and setup - 30 - ~30 OCV,
                                                  left for the wire
bank read, edge 2 to 3       none       ~900 ps   capture register to row
                                                  word register, ≤ 200 um
============================ ========== ========= ===========================

The pixel and register ports are registered at their pins. ``in_data`` and
``in_last`` go straight into pin registers, ``in_valid`` and ``in_first`` pass
a few gates into the ``in_ready`` flop, and ``out_ready`` drives the load
enable of the output register slice, because a beat that leaves at an edge
must be replaced at that same edge. Each output comes straight from a flop
placed at its pin. The register port's master sits across the die, which is
why its budget is the tightest.

With each rotator placed beside its plane's banks, the longest read route
(an end pair of the north arm, or the outer column of a flank, to its rotator)
is under about 80 um of Manhattan distance. The 600 ps budget leaves a wide
margin for buffering and detours. The bank table reports the setup slack and
routed length of each of the 20 read paths at the 5-cycle latency.


Floorplan
=========

Area and outline
----------------

The 50,000 cells come to about 7,000 um² at synthesis. Scan, the clock tree,
the SRAM hold buffers and the growth from netlist to routing (8 to 24%) bring
the logic to about 8,700 um². The 20 banks are 20 x 16.72 x 42.00 = 14,045 um².
With well taps and end caps (about 150 um²) the total is about 22,900 um².
At 54% utilization, counting cells, taps and macros over the core, the core is
about 42,400 um². At 3:2 the width is √(42,400 x 1.5) = 252 um and the height
168 um, with the long side south. The outline is fixed at RTL freeze from the placed and
scan-inserted area of the first full pass, and the height is then rounded to
whole rows (0.27 um).

Routing over the banks
----------------------

The banks block M1 to M4, so only M5, M6 and M7 pass over them. M5 and M7 run
north-south and M6 east-west. The floorplan therefore sends read buses
north-south wherever it can and lets no read bus cross more than one bank
east-west. The ``rd_out`` pins of ``fakeram_256x64`` lie on one long side of
the bank, in its lower 18.2 um, and address, write data and controls sit
above them on the same side. In R0 that side faces west.

Regions
-------

Coordinates are in um from the lower-left corner of the core.

=========== =========== =========== ============================================
Region      x           y           Contents
=========== =========== =========== ============================================
north arm   0 to 252    126 to 168  twelve banks (C, M, Y) in six pairs
west flank  0 to 45     35 to 126   the four K banks, two columns of two
east flank  207 to 252  35 to 126   the four density banks, two columns of two
centre      45 to 207   35 to 126   rotators, capture registers, window, upper
                                    decision array
south band  0 to 252    0 to 35     ``ingest``, ``output_stage``, lower decision
                                    array, ``reg_port``
=========== =========== =========== ============================================

North arm. The pairs sit at a pitch of about 42.1 um from x = 0, so the end
pairs are flush with the west and east core edges. In each pair the left bank
is MY and the right bank R0, so their pins face a common 8 um channel. From
west to east the pairs hold C (slots 0 and 1, then 2 and 3), M and Y. The
``rd_out`` pins are at the south end of each bank, nearest the centre, and the
read buses run south on M5 and M7. The two end pairs lie outside the centre's
x range, and their read buses cross their own inner bank on M6 to reach it.

Flanks. Each flank has an outer column at the core edge (x 0 to 16.72 on the
west), a 6 um channel, an inner column (22.72 to 39.44) and a second 6 um
channel facing the centre. The pins face the centre, so the west banks are MY
and the east banks R0. The two banks of a column are stacked at y 35 to 77 and
77 to 119. The 7 um left under the north arm feeds address and write data to
the end pairs of the north arm from the centre without crossing a bank. The
outer column's read bus crosses the inner column on M6, and its address and
write data come up its channel from the south band.

Centre. Each plane's rotator and capture registers sit on the side facing
its banks: C, M and Y along the north side under their pairs, K on the west
side and density on the east side. The window is in the middle and the
decision array below it, so that the window registers fan out to both output
pixels' tests over short wires.

South band. ``ingest`` and ``output_stage`` sit under the pixel pins in the
middle third of the edge. Because the lanes interleave, their pin registers
form one row along the pins, and the rest of ``ingest`` lies to the west of
``output_stage``. The lower part of the decision array fills the band between
them and the centre. ``reg_port`` is in the south-west corner, next to the
west pins.

Address, ``ce_in``, ``we_in`` and write data reach each bank through its
channel from the centre side, so only ``rd_out`` ever crosses a bank.

M6 budget per bank row
----------------------

M6 has a 64 nm pitch, so a bank height of 42 um holds 656 tracks and its
18.2 um ``rd_out`` band holds 284. The power grid keeps its M6 straps out of
the ``rd_out`` bands, and read buses crossing a bank use only that band.

============================ ==================== ============ ======
Bank row                     Read bits crossing   M6 tracks    Use
                             one bank on M6       in the band
============================ ==================== ============ ======
north arm, the two end pairs 128                  284          45%
north arm, inner four pairs  0                    284          0%
flank rows, two per flank    64                   284          23%
============================ ==================== ============ ======

The outer flank channel carries the 148 address, control and write-data wires
of its two banks on M3, M5 and M7 (about 384 tracks in 6 um), about 39%. The
global-route congestion report checks these figures before the outline is
frozen.

Pins
----

The 136 pixel pins sit on M5, evenly spaced over the middle third of the
south edge (x 84 to 168 um), in the band engine's order: ``in_data[31:0]``,
``out_data[31:0]``, ``in_data[63:32]``, ``out_data[63:32]``, bit 0 westmost
in each group, then the eight handshake pins at the east end. The register
port (75 pins) is on the west edge and ``clk``, ``rst_n`` and the scan pins
(35) on the east edge, both on M4 within the south band, because the banks
fill the rest of those edges. The full order is in *Trapping engine
interface*, section "Pin placement", and the flow checks the placed pins
against it.


Power grid
==========

The banks draw most of the power in a small part of the core, so they get a
grid of their own on top of the core's. In the first sign-off run each bank
drew 4.9 mW (the specification's 2 mW at full rate added to its Liberty
power on the workload), so the 20 banks took 97 mW of the block's 119 mW on
about 7% of the core. A bank's 7 mA enters through its M4 supply rails, which
run east-west every 0.77 um and reach M5 only.

================ ============================= ==================================
Layer            Core                          Over each bank
================ ============================= ==================================
M1, M2           cell rails                    (blocked by the bank)
M5               0.12 um straps every 5.4 um   0.12 um straps every 1.35 um
M6               0.288 um straps every 10.8 um 0.288 um straps every 5.4 um
M7               0.544 um straps every 21.6 um two 0.544 um straps, 8.1 um apart
M8, M9           1.6 um straps every 12.6 um   (the core's mesh)
================ ============================= ==================================

The block's supply pins are the M9 straps. M8 and M9 carry no signals, so
their pitch is set by the banks' current alone. Signal routing uses M1 to M7.

M6 straps are kept out of the read bands, because read buses cross banks and
channels there. The north arm's band runs the full width of the core. A
flank's band runs from the core edge to 40 um past its inner column, which is
as far as the first pass routed its read buses on M6. The grid script
(``flow/trap_engine/grid.tcl``) places M6 obstructions over these bands, builds
the grid and removes them. Within a band, M5 alone carries the bank's current
up to the first M6 strap above it, which is why the banks' M5 straps are four
times as dense as the core's.

The first routed pass had a single M5 grid over the banks (three straps per
bank), no M6 over the read bands at all and M8 and M9 every 25.2 um. Its
static drop reached 75 mV (10.7%) at bank C3, whose current left along M6 to
the nearest M7 strap outside the arm channel. The grid above brought the same
routed database to 1.25% (VDD) and 1.19% (VSS), against the limit of 3% per
rail (run record *Power grid over the banks*).


Risks
=====

1. The farthest bank's ``rd_out`` to its rotator and capture register, and the
   capture register to the window. The bank table measures each of the 20
   paths.
2. The decision array and its max trees beside the crossbar, fed by all the
   window pixels. Each window register fans out to the tests of both output
   pixels.
3. ``ingest`` and ``output_stage`` pull south while the banks ring the
   centre. The decision array sits between them and must not stretch the
   pixel port paths.
4. ``out_ready`` must reach the load enable of 67 output flops and the
   buffer read pointer within the 550 ps that its input delay leaves.
5. The SRAM model is typical only, so the bank read figures are estimates.


Status
======

RTL freeze is declared on the RTL of commit 0b43d10, which is unchanged
since. The runs after it called for no RTL change: the misses of the first
full pass were in the power grid and the outline, and the third pass met
setup and hold in both modes at every corner, the last two hold paths by an
ECO that swaps two scan input buffers to RVT. The release candidate, whose
placement repeats from run to run, met them again with the same two swaps,
and release 1.0 (commit 5d5ee8e) rebuilt the same layout from an empty build
folder and was signed off on it.
From here on an RTL change needs a reason from a report, a review or a
failing test.

Release 1.1 is a functional ECO on the routed 1.0 layout. It adds the stored
radius of 0, which turns trapping off, and moves the ``ID`` version to 0x02
(*Trapping engine interface*, section "Register map"). Its RTL, model and
testbench changes are patches in ``eco/`` that make applies to a copy of
the released sources, so the 1.0 sources stay as released.

The outline is fixed with the freeze. The core is 260.06 x 173.34 um
(45,080 um², 3:2, long side south) in a die of 263.30 x 176.58 um. On the
third routed pass the standard cells, taps included, take 10,133 um² and the
banks 14,045 um², 24,178 um² in all. At 54% that would need a core of
44,774 um², 259.2 x 172.8 um at 3:2, so the fixed core is within 0.4% of it
on each side and is filled to 53.6%. The region coordinates above were
worked out for the first pass's 252 x 168 um core. The floorplan script
derives the same regions from the fixed core, so on the layout they are about
3% larger.

The die area (46,494 um²) and aspect (1.491) are held by two goals of the
sign-off limits, 45,400 to 46,500 um² and 1.45 to 1.55.
