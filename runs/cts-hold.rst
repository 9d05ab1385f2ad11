=====================================
Clock tree stops on hold buffers
=====================================

First full-size pass, NEIGHBORS 20, commit d29ee21. Synthesis gave 51,577
cells and placement met setup at SS with ideal clocks (worst path +68.4 ps,
``u_output_stage.difference_intensity[1]_reg`` to ``low_product[11]_reg``),
at 54.3% utilization. The clock tree stage then stopped in hold repair::

    [INFO RSZ-0032] Inserted 12240 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The skew report showed why::

     704.05 source latency u_line_buffer.g_plane[2].g_slot[3].u_bank.u_sram/clk ^
    -372.69 target latency captured_words[604]_reg/CLK ^

The tree builder had put the 20 banks on its macro tree together with the
clock gates, and the banks' clock arrived about 330 ps after the registers
that launch their address, enable and write data. Every one of the 1,480 bank
inputs then needed over 330 ps of hold delay on top of the bank's own 50 ps
hold time. The scan chains added about 2,800 hold misses of their own, because
each chain ran from flop to flop across branches of different clock gates.

We took the banks' clock pins off the net before the tree is built and put
them back on the register tree afterwards, each bank through its own buffer
driven from the tree level that brings it closest to the registers' mean
latency, less a small lead towards the banks' hold. The chains are now
stitched clock gate by clock gate, and hold repair may use the kit's delay
cells, which the platform otherwise bars.

=========================== ============== ============================
Figure                      Before         After (commit 01c6f94)
=========================== ============== ============================
hold buffers                12,240 (stop)  4,120
scan input hold misses      about 2,800    about 50
register latency spread     170 ps         80 ps
WNS after the tree (SS)     n/a            +0.7 ps
=========================== ============== ============================

The second pass also built NEIGHBORS 16 and the third row word entry, so its
cell count differs (49,522 at synthesis). Not checked here: the shift mode, and
the clock-pin slew limit.
