==========================
Trapping engine interface
==========================

``trap_engine`` has one clock, one synchronous reset, a 64-bit pixel input and
a matching pixel output on the south edge, a request/acknowledge register
port on the west edge, and 16 scan chains. Everything is synchronous to the
rising edge of ``clk``. Every output comes straight from a flip-flop, and
every input is registered at the pin, except the few handshake inputs named
under "Pixel transfers". The function itself is specified in *Trapping engine
plan*, section "Function". This document covers what is seen at the pins.


Ports
=====

The budgets are the external delays at 1.0 ns in ``func``. The minimum
external delay is 0 ps on every port. Pixel ports are driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 5 fF, since the band engine abuts the
south edge. All other ports assume the same driver and 10 fF.

=================== ===== ===== ====== =========== ==============================
Port                Dir   Width Edge   Budget      Use
=================== ===== ===== ====== =========== ==============================
``clk``             in    1     east   period      1.0 ns, 10 ns in ``shift``
``rst_n``           in    1     east   550 ps in   reset, active low,
                                                   synchronous
``in_data``         in    64    south  400 ps in   two input pixels
``in_valid``        in    1     south  400 ps in   input beat present
``in_ready``        out   1     south  450 ps out  block takes a beat
``in_first``        in    1     south  400 ps in   beat 0 of a strip
``in_last``         in    1     south  400 ps in   last beat of a strip
``out_data``        out   64    south  450 ps out  two output pixels
``out_valid``       out   1     south  450 ps out  output beat present
``out_ready``       in    1     south  400 ps in   sink takes a beat
``out_first``       out   1     south  450 ps out  first beat of a strip
``out_last``        out   1     south  450 ps out  last beat of a strip
``reg_req``         in    1     west   550 ps in   register request
``reg_we``          in    1     west   550 ps in   1 write, 0 read
``reg_addr``        in    8     west   550 ps in   byte address
``reg_wdata``       in    32    west   550 ps in   write data
``reg_ack``         out   1     west   550 ps out  register acknowledge
``reg_rdata``       out   32    west   550 ps out  read data
``scan_en``         in    1     east   500 ps in   0 in ``func``, 1 in ``shift``
``scan_in``         in    16    east   500 ps in   chain inputs (4.0 ns in
                                                   ``shift``)
``scan_out``        out   16    east   500 ps out  chain outputs (4.0 ns in
                                                   ``shift``)
=================== ===== ===== ====== =========== ==============================

``scan_out`` is tied to 0 in the RTL, and the chains are stitched in the flow.
In ``shift`` every scan port has 4.0 ns both ways.


Pixel lanes
===========

Each data bus carries two pixels per beat. Lane 0 (bits 31:0) is the even
pixel 2k of the line and lane 1 (bits 63:32) the odd pixel 2k+1.

=========  ==============  ==============
Colorant   Lane 0 bits     Lane 1 bits
=========  ==============  ==============
C          7:0             39:32
M          15:8            47:40
Y          23:16           55:48
K          31:24           63:56
=========  ==============  ==============

Each colorant is 8-bit contone, 0 for none and 255 for full. A line is 1,024
beats (pixels 0 to 2,047 of the strip, overlap included), sent from column 0
upwards.


Pin placement
=============

The south edge carries the pixel pins in the band engine's order, on M5 in the
middle third of the edge. Positions count from the west.

==========  ================================================================
Positions   Pins, west to east
==========  ================================================================
1 to 32     ``in_data[0]`` to ``in_data[31]``
33 to 64    ``out_data[0]`` to ``out_data[31]``
65 to 96    ``in_data[32]`` to ``in_data[63]``
97 to 128   ``out_data[32]`` to ``out_data[63]``
129 to 136  ``in_valid``, ``in_ready``, ``in_first``, ``in_last``,
            ``out_valid``, ``out_ready``, ``out_first``, ``out_last``
==========  ================================================================

The west and east pins are on M4, at the south end of their edges, below the
banks. Positions count from the south.

==========  ===========================================  =====================
Edge        Pins, south to north                         Count
==========  ===========================================  =====================
west        ``reg_req``, ``reg_we``, ``reg_ack``,        75
            ``reg_addr[0]`` to ``[7]``,
            ``reg_wdata[0]`` to ``[31]``,
            ``reg_rdata[0]`` to ``[31]``
east        ``clk``, ``rst_n``, ``scan_en``,             35
            ``scan_in[0]`` to ``[15]``,
            ``scan_out[0]`` to ``[15]``
==========  ===========================================  =====================

The north edge has no pins.


Pixel transfers
===============

A beat transfers at a rising edge of ``clk`` at which valid and ready are both
high. Each transfer moves exactly one beat (one token in the sense of
*Synthesis of Asynchronous Systems from Data Flow Specifications*, Section
3.3), and flags count only on beats that transfer.

Input. ``in_ready`` is a flop output and does not depend on ``in_valid`` in
the same cycle. The source may raise ``in_valid`` at any time. While
``in_ready`` is low nothing transfers. The band engine holds ``in_valid``,
``in_data`` and the flags until the beat transfers, and that beat transfers at
the first edge at which ``in_ready`` is high again. The block does not
require holding, and a beat withdrawn before it transfers is simply not
taken. ``in_ready`` can be low in any cycle, for instance while the output is
stalled, while a line is padded or during reset. If ``out_ready`` stays high,
``in_ready`` returns high, and back-to-back strips are taken at one beat per
cycle. ``in_valid`` and ``in_first`` reach the ``in_ready`` flop through a few
gates, and ``in_data`` and ``in_last`` go straight into pin registers.

Output. Once ``out_valid`` is high, ``out_valid``, ``out_data``,
``out_first`` and ``out_last`` hold their values until the beat transfers.
``out_ready`` may change in any cycle. It drives the output register's load
through a few gates, because the next beat must replace a departing one at the
same edge. With ``out_ready`` held high and input available, the output runs
at one beat per cycle with no gap, including across strip boundaries.
``out_data`` has no meaning while ``out_valid`` is low.


Input framing
=============

A strip is H lines of 1,024 beats, with H at least 1. ``in_first`` is set on
beat 0 of its first line and ``in_last`` on beat 1,023 of its last line. No
other beat carries a flag. The first beat of the next strip may follow the
last beat of the previous one in the next cycle.

The block is either outside a strip or inside one at some column beat c
(0 to 1,023). It is outside a strip after reset, after ``in_last``, and after
a stray ``in_last``. Outside a strip, a beat without ``in_first`` is taken and
dropped, without an error, so that a band engine that was not reset can
resume mid-strip. A beat with ``in_first`` starts a strip.


Framing errors
==============

A framing error sets ``STATUS[0]``. The open strip is then closed so that
every strip comes out whole and with its ``out_last``. Pad pixels are zero
(C = M = Y = K = 0, density 0), belong to the strip, and are trapped and sent
like any other pixel.

=============================== ===== ==========================================
Beat, and state when it arrives Error Outcome
=============================== ===== ==========================================
``in_last`` on column 1,023     no    The strip ends normally.
``in_last`` on column c < 1,023 yes   The beat is column c. Columns c+1 to
                                      1,023 of the line are padded and the
                                      strip ends with that line.
``in_first`` in a strip, c > 0  yes   The open line is padded from column c to
                                      1,023 and the strip ends with it. The
                                      beat starts a new strip as its beat 0.
``in_first`` in a strip, c = 0  yes   The open strip ends with its previous
                                      line, unpadded. The beat starts a new
                                      strip.
both flags, outside a strip     yes   The beat starts a one-line strip as
                                      column 0, and columns 1 to 1,023 are
                                      padded.
both flags, inside a strip      yes   The open strip closes as for
                                      ``in_first`` in a strip, then the beat
                                      starts a padded one-line strip.
no ``in_first``, outside        no    Dropped, even with ``in_last``.
=============================== ===== ==========================================

Here c is the column of the arriving beat in the open line. After a strip
that ends on ``in_last``, the block is outside a strip until the next
``in_first``.

The block inserts the pad beats itself at up to one per cycle and may hold
``in_ready`` low meanwhile. Repeated errors, any number of them, leave the
block working.

``STATUS[0]`` is set at an edge after the offending beat transfers, and no
later than the edge at which the ``out_last`` beat of the strip that the
error closes (for a beat with both flags inside a strip, the strip that was
open) transfers. It stays set until cleared by a write of 1 or by reset.


Output framing
==============

Every strip pixel, input or pad, comes out once, in input order. Dropped beats
and the flush produce no output. ``out_first`` is set on the strip's first
output beat (pixels 0 and 1 of line 0) and ``out_last`` on its last (pixels
2,046 and 2,047 of line H-1). A strip has at least 1,024 output beats, so the
two flags never sit on one beat.

The output lags the input by two lines and one beat. A strip's last two lines
come out while the next strip's first lines go in. If no ``in_first`` beat
arrives within ``FLUSH_IDLE`` cycles after a strip's last beat, the block
completes the output by itself, so a job's last strip always comes out in full. The flush
affects only timing, and the output data are the same with or without it.


Settings per strip
==================

Weights, threshold, band, intensity and radius are sampled together, once per
strip, at the edge at which the strip's ``in_first`` beat transfers. A
register write applies to that strip when its ``reg_ack`` rises at or before
that edge. A write whose ``reg_ack`` rises at a later edge applies to the
following strips only, even when the ``in_first`` beat is still waiting inside
the block. Padded pixels use their strip's settings. Reads always return the
register contents, not the settings in use. ``FLUSH_IDLE`` is not sampled
per strip, because the sequencer reads it live.

A stored radius of 0 is sampled in the same way and turns trapping off for
the strips that sample it. Such a strip takes an intensity of 0 in place of
the stored one, so every output pixel equals its input pixel in all four
colorants, pad pixels included. Latency, throughput, handshakes, framing,
padding, the flush and ``STATUS`` behave exactly as with trapping on. The
``INTENSITY`` register keeps its value, and a later strip that samples a
radius of 1 or 2 is trapped with it again.


Register port
=============

Handshake
---------

The port uses a four-phase request/acknowledge handshake, as in *Synthesis of
Asynchronous Systems from Data Flow Specifications*, Section 3.1. The master
must:

* raise ``reg_req`` only while ``reg_ack`` is low,
* hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req``
  is high, which covers the narrow convention of that section,
* drop ``reg_req`` after it sees ``reg_ack`` high, so that ``reg_req`` is
  sampled low no later than 8 edges after the edge at which ``reg_ack`` rose.

The block has a fixed latency. ``reg_ack`` after edge e+1 equals ``reg_req``
as sampled by its pin register at edge e. The access is performed at the edge
at which ``reg_ack`` rises. A write updates its register at that edge, and a
read captures the register as it stood just before that edge onto
``reg_rdata``, which holds while ``reg_ack`` is high. For a write, and
whenever ``reg_ack`` is low, ``reg_rdata`` is 0.

======  =================  ====================  ===============================
Edge    ``reg_req``        ``reg_ack`` after     Event
        sampled            the edge
======  =================  ====================  ===============================
k       1 (first time)     0                     request seen
k+1     1                  1                     access performed
k+2 on  1                  1                     master sees ``reg_ack``
m       0 (first time)     1                     drop seen
m+1     0                  0                     ``reg_ack`` falls
======  =================  ====================  ===============================

A master that launches ``reg_req`` from a flop at edge k-1 sees ``reg_ack`` at
edge k+2, and a read returns its data in the same cycle.

Register map
------------

Registers are 32 bits at word-aligned byte addresses. Bits not listed read 0
and ignore writes.

====== ================ ========================================= ========== =======
Addr   Name             Fields                                    Reset      Access
====== ================ ========================================= ========== =======
0x00   ``ID``           31:16 0x5452 ("TR"), 15:8 version 0x03,   constant   RO
                        7:0 ``NEIGHBORS`` as built
0x04   ``STATUS``       0 framing error, sticky (W1C),            0          W1C, RO
                        1 busy (RO)
0x08   ``WEIGHTS``      7:0 w_C, 15:8 w_M, 23:16 w_Y, 31:24 w_K   0xFF206050 RW
0x0C   ``THRESHOLD``    7:0 edge threshold T                      0x20       RW
0x10   ``BAND``         7:0 density band B                        0x10       RW
0x14   ``INTENSITY``    8:0 intensity I, 0 to 256                 0x100      RW
0x18   ``RADIUS``       1:0 radius 0, 1 or 2 (0 turns trapping    0x2        RW
                        off)
0x1C   ``FLUSH_IDLE``   15:0 idle limit in cycles                 0x400      RW
====== ================ ========================================= ========== =======

The reset weights are w_C = 0x50, w_M = 0x60, w_Y = 0x20 and w_K = 0xFF. With
``NEIGHBORS`` at its built value of 16, ``ID`` reads 0x54520310. Each of the
eight version bits comes from a tie cell of its own, so that a metal-only
change can re-strap the version without new base layers.

``STATUS[1]`` (busy) is high while the block holds a strip, from the transfer
of its ``in_first`` beat until its ``out_last`` beat has left. The wait for
the next strip, the flush, pad beats and a stalled ``out_ready`` all count as
held. Beats dropped outside a strip do not, and reset clears busy together
with the strips that it cuts. Let I(k) be the number of ``in_first`` beats and
O(k) the number of ``out_last`` beats that transferred at edges up to k since
reset ended. A read whose access edge is e returns busy = 1 exactly when
I(e-3) > O(e-2). For example, if a strip finds the block idle and its
``in_first`` beat transfers at edge t, a read at edge t+2 still returns 0 and
a read at edge t+3 returns 1. When the ``out_last`` beat of the last held
strip transfers at edge u, a read at edge u+1 still returns 1 and a read at
edge u+2 returns 0. Back-to-back strips keep busy high between them, because
the next ``in_first`` transfers while the previous strip's output is still
leaving.

Release 1.1 changed two things against release 1.0. A ``RADIUS`` write of 0
now stores 0 and turns trapping off, where 1.0 stored 1. The version field
reads 0x02, where 1.0 read 0x01 (``ID`` 0x54520110).

Release 1.2 changed two things against release 1.1. ``STATUS[1]`` reads
busy, where 1.1 read 0. The version field reads 0x03, where 1.1 read 0x02
(``ID`` 0x54520210).

Field rules
-----------

Every value that can be written has a defined outcome.

===============  ===================================  ==========================
Register         Written value                        Stored and read back
===============  ===================================  ==========================
``ID``           anything                             ignored, ID unchanged
``STATUS``       bit 0 = 1                            bit 0 cleared
``STATUS``       bit 0 = 0                            unchanged
``STATUS``       bit 1, either value                  ignored, bit 1 reads busy
``INTENSITY``    bits 15:0 from 0 to 256              that value
``INTENSITY``    bits 15:0 above 256                  256
``RADIUS``       bits 1:0 = 0                         0, trapping off
``RADIUS``       bits 1:0 = 1                         1
``RADIUS``       bits 1:0 = 2 or 3                    2
``FLUSH_IDLE``   0                                    0, flush without waiting
any              bits outside the fields              ignored
===============  ===================================  ==========================

Bits 31:16 of an ``INTENSITY`` write take no part in the comparison, so
0x00010005 stores 5. All 8-bit values of the weights, threshold and band are
legal. A threshold of 255 finds no edges and a band of 255 lets no neighbour
qualify, so either setting passes pixels through unchanged.

Any address that is not listed, including every address that is not a multiple
of 4 (0x05, for example), is acknowledged with the same latency, reads 0 and
ignores writes. Reads have no side effects.


Reset
=====

``rst_n`` is synchronous and active low. Let k be the first edge that samples
it low and m the first edge that samples it high again. The block is in reset
from edge k+2 up to edge m+2, and it runs normally from edge m+2 on. The cycle
that begins at edge m+2 is the first cycle after reset, and a transfer can
happen at the end of it. ``rst_n`` must be low for at least 16 consecutive
cycles, with ``clk`` running (m - k ≥ 16). Shorter pulses are not supported.

Reset returns every register to its reset value, clears ``STATUS``, empties
all pipelines, the output buffer and the settings queue, and leaves the block
outside a strip. The output of a strip cut by reset is lost from the point of
reset, and the beats that left before it stand. The SRAM contents are not
reset and are never visible.

=========================================== ============ ===================================
Port                                        In reset     From edge m+2
=========================================== ============ ===================================
``in_ready``                                0            1, since the block is empty
``out_valid``, ``out_first``, ``out_last``  0            0 until a new strip's output
``reg_ack``                                 0            follows ``reg_req`` as sampled
                                                         from edge m+1 on
``reg_rdata``                               0            0 until a read is served
``out_data``                                no meaning   as in normal operation
inputs                                      ignored      taken normally
=========================================== ============ ===================================

A beat presented in the first cycle after reset is therefore taken at edge
m+3, and it is dropped unless it carries ``in_first``. A register request
raised in that cycle is sampled at edge m+3 and acknowledged at edge m+4. The
pin register of ``reg_req`` is not cleared by reset, so a request already high
at edge m+1 is served with ``reg_ack`` rising at edge m+2.

Transfers at edges k and k+1 still happen at the pins, but reset then clears
their effect. An input beat taken there is lost, a register written there
returns to its reset value, and an output beat that left there stands.
``in_ready`` is low after edge k+1, so no input beat transfers at edge k+2.
An output beat can also leave at edge k+2, and it stands too.

A reset can meet every phase of a register access:

=================================== ==========================================
State at edge k+2                   Outcome
=================================== ==========================================
idle                                Nothing happens.
request pending, no ``reg_ack``     The master keeps ``reg_req`` high. It is
                                    sampled at edge m+1 and served once, with
                                    ``reg_ack`` rising at edge m+2.
``reg_req`` and ``reg_ack`` high    ``reg_ack`` falls at edge k+2, and a write
                                    already done is undone by reset. The
                                    master drops ``reg_req`` within its 8
                                    cycles, which the 16-cycle minimum covers,
                                    so the access is not repeated.
only ``reg_ack`` high               ``reg_ack`` is low from edge k+2 on, and
                                    a write made in this access is undone
                                    by reset.
``reg_req`` held past 8 cycles      If still high at edge m+1, it is taken as
                                    a new request and served again. This is a
                                    master error.
=================================== ==========================================


Requests that meet
==================

These are the cases in which two requests meet on one register, beat or
resource, with their outcome or the statement that the order is free.

========================================== ==================================
Case                                       Outcome
========================================== ==================================
write acked as ``in_first`` transfers      Applies to that strip.
write acked one edge later                 Applies to the following strips.
write while an ``in_first`` beat waits     Applies to the following strips,
                                           since the strip was sampled at
                                           its transfer. This holds in the
                                           input buffer, during a flush and
                                           with ``out_ready`` low.
``in_first`` offered during a flush        Taken when ``in_ready`` is high,
                                           with its settings sampled at the
                                           transfer. The strip starts when
                                           the flush ends, and the output is
                                           as for back-to-back strips.
``in_first`` as the idle limit expires     Order free. The block streams or
                                           flushes first, and the output
                                           data are the same.
``FLUSH_IDLE`` written while waiting       Compared with the sequencer's
                                           count from the second edge after
                                           the write. Only timing changes.
``STATUS`` cleared as an error sets it     The error wins. Bit 0 is 1 after
                                           that edge.
``STATUS`` cleared before the error sets   Order free within the window
                                           given under "Framing errors". A
                                           clear acknowledged after the
                                           closing ``out_last`` beat has left
                                           leaves 0 unless a newer error
                                           occurs.
``STATUS`` read at the edge it is set      Returns 0, the value before the
                                           edge. The next read returns 1.
``STATUS`` read as busy rises or falls     Bit 1 follows the edge rule for
                                           busy under "Register map".
write to ``ID``                            Acknowledged and ignored.
unmapped or unaligned address              Acknowledged, reads 0, ignores
                                           writes.
out-of-range value                         Stored as in "Field rules".
``in_valid`` high, ``in_ready`` low        No transfer. The beat transfers
                                           at the first edge with
                                           ``in_ready`` high, once.
``out_ready`` low, ``out_valid`` high      The beat is held unchanged until
                                           it transfers.
framing error during a strip               As in "Framing errors".
reset during a register access             As in the table under "Reset".
========================================== ==================================
