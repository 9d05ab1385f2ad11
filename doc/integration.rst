Trapping engine integration notes
=================================

The trapping engine (``trap_engine``) is a hard block with one clock, one
synchronous reset and no analog or I/O cells. It is handed over as a routed
layout with its abstract and timing models, and it needs from the parent
only a clock, a supply grid on M9 and wiring to its three edges. The
figures in these notes come from the release 1.0 run of commit 5d5ee8e (run
record *Release 1.0: the run*), which built views equal to the committed
ones.


Views
=====

================================  ===========================================
View                              Where
================================  ===========================================
GDS                               ``build/trap_engine/views/trap_engine.gds``
LEF abstract                      ``views/trap_engine.lef``
Liberty, SS / TT / FF             ``views/trap_engine_{slow,typical,fast}.lib``
Pin order                         ``views/trap_engine_pins.csv``
Bank table                        ``views/trap_engine_banks.csv``
Netlist                           ``build/trap_engine/views/trap_engine.v``
SPEF, SS / TT / FF                ``build/trap_engine/views/trap_engine_{slow,typical,fast}.spef``
SDC (``func``)                    ``build/trap_engine/views/trap_engine.sdc``
================================  ===========================================

The views in ``views/`` are committed, and each begins with a line that names
the script that wrote it. The others are rebuilt from the committed files
(see `Rebuilding the views`_). The Liberty models are timing models of the
``func`` mode. The scan ports are in them, but shift-mode timing is not.


Outline and pins
================

The die is 263.304 x 176.58 um with its origin at the south-west corner, and
the core sits 1.62 um inside it on every side. The pin positions are in the
pin file, one row per pin with its edge, its index from the west or south
end, layer and centre.

========  =====  =====  ======================================================
Edge      Pins   Layer  Contents
========  =====  =====  ======================================================
south     136    M5     pixel buses and their handshakes, x 89.5 to 173.8 um
west      75     M4     register port, y 2.1 to 34.1 um
east      35     M4     ``clk``, ``rst_n``, ``scan_en``, scan chains, y 2.1 to
                        34.8 um
north     0
========  =====  =====  ======================================================

The south edge follows the band engine's order, which is given in *Trapping
engine interface*, section "Pin placement", and the ``pin_order`` script
holds the layout to it. The band engine abuts the south edge, so the pixel
pins are meant to be joined by straight M5 wires without a turn.


Layers and supply
=================

Signals are routed on M2 to M7 inside the block. M8 and M9 carry only the
supply mesh, with 1.6 um straps every 12.6 um. The abstract obstructs M1 to
M9 over the whole block, so the parent must route no wire across it. Parent
wires can pass around the block on every layer.

The supply pins are the block's M9 straps, 21 for ``VDD`` (x = 8.02 +
12.6k um) and 21 for ``VSS`` (x = 4.82 + 12.6k um), each 1.6 um wide and
running from y = 1.611 to 174.969 um. The parent connects its grid to them
from above, with V9 vias from its top-level grid, or by continuing its own M9
straps onto them in line. The straps carry the banks' current, so every strap
should be connected, not only a few.


Clocking
========

``clk`` enters on M4 at the south end of the east edge (263.26, 2.12 um). The
clock tree is built inside the block and is balanced over every register,
clock gate and bank clock pin. The table below gives the clock arrival at
the register and bank clock pins, measured on the final layout with its
extracted parasitics by the ``clock_insertion`` script (``make
clock-insertion``), and the spread of arrival over the port registers.

.. table:: Clock arrival at the clock pins, ps

   ======  ===================  ===========  ===================  ==============
   Corner  Registers, min /     Banks, min   Port registers,      Port registers
           mean / max           / max        min / max            from the mean
   ======  ===================  ===========  ===================  ==============
   SS      340.5 / 369.7 /      321.2 /      346.5 / 387.4        -23.2 / +17.7
           421.7                368.3
   TT      257.9 / 277.9 /      243.4 /      261.8 / 287.7        -16.1 / +9.8
           314.4                279.8
   FF      211.5 / 226.0 /      200.1 /      214.3 / 231.6        -11.8 / +5.6
           253.6                230.0
   ======  ===================  ===========  ===================  ==============

The plan allows each port register 30 ps from the mean arrival of all
registers, and the script fails beyond that. The 260 port registers are the
pin registers behind every data, handshake, register-port, reset and scan
port.

The port budgets count from the mean clock arrival of the registers, so the
parent times the block's ports against its clock at the ``clk`` pin plus that
mean insertion delay. The Liberty models hold it in their arcs already.


Port budgets, drivers and loads
===============================

The block was closed against the budgets below, in ``func`` at 1.0 GHz. Every
minimum external delay is 0 ps. Inputs were driven by a
``BUFx4_ASAP7_75t_L``.

=====================================================  ===========  ======
Ports                                                  Outside      Load
=====================================================  ===========  ======
``in_data``, ``in_valid``, ``in_first``, ``in_last``   400 ps in
``out_ready``                                          400 ps in
``out_data``, ``out_valid``                            450 ps out   5 fF
``in_ready``, ``out_first``, ``out_last``              450 ps out   5 fF
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``   550 ps in
``reg_ack``, ``reg_rdata``                             550 ps out   10 fF
``rst_n``                                              550 ps in
``scan_en``, ``scan_in``                               500 ps in
``scan_out``                                           500 ps out   10 fF
=====================================================  ===========  ======

The pixel outputs have a light load because the band engine abuts the south
edge, and the register port the largest outside delays because its master
sits across the die. In ``shift`` every scan port has 4.0 ns both ways.

Hold margins are small. Sign-off's worst hold slack is +1.8 ps at SS and FF,
on ``scan_in[2]`` to the first flop of chain 2, with the 0 ps minimum
outside delay above and 8 ps of uncertainty counted. A parent that brings
``scan_in`` in faster than that takes it below zero. Inside the block, the
flow's final report at FF lists the next hold paths at +3.5 ps (a register to
a bank's write-data pin, on the bank's estimated view) and +5.7 ps (register
to register). The views are meant to be timed as a block; a parent that times
the block flat, with its own parasitics and corners, may read these few
picoseconds differently and should check them there.

The register port has a four-phase handshake. The master raises ``reg_req``
only while ``reg_ack`` is low, holds ``reg_we``, ``reg_addr`` and
``reg_wdata`` while ``reg_req`` is high, and must drop ``reg_req`` so that
it is sampled low no later than 8 edges after the edge at which ``reg_ack``
rose. The full rules are in *Trapping engine interface*, section "Register
port".

``rst_n`` is synchronous to ``clk`` and must be low for at least 16
consecutive cycles with the clock running. ``in_ready`` is low from the first
edge after ``rst_n`` is first sampled low, and ``out_valid`` and ``reg_ack``
from the second, so the last input beats taken are those of the first two
edges, which reset discards. A transfer can happen in the first cycle after
reset.


Scan
====

Every flop is on one of 16 chains (``scan_in[i]`` to ``scan_out[i]``) of
918 flops each, stitched in placement order. The banks are not on the chains.
``scan_en`` must be held at 0 in functional operation and at 1 while
shifting, and shift runs at up to 100 MHz. The clock gates are open while
``scan_en`` is high.


Power and IR drop
=================

On the sustained workload the block draws 120.0 mW at TT, of which the 20
banks take 97.1 mW. The static IR drop inside the block is 1.30% of VDD
(9.1 mV) and 1.44% of VSS (10.1 mV), measured from the M9 pins with each bank
taken as 2 mW at full rate on top of its Liberty power. The specification
allows 3% per rail across all levels, so the parent's grid may take at most
1.70% (VDD) and 1.56% (VSS) down to the block's pins.


Estimates
=========

The banks have a typical-only timing view, which is used at every corner with
a 10% derate on its arcs and on its setup and hold checks (a 50 ps check
counts 55 ps). Every figure that runs through a bank is therefore
an estimate: the bank table, the read-path slacks and the bank clock pins'
hold margins. The bank power for IR drop is the specification's 2 mW at full
rate per bank, added to the Liberty figure, and is an estimate too.


Release 1.1
===========

Release 1.1 is a functional ECO on the routed 1.0 layout. A ``RADIUS`` write
of 0 now turns trapping off, and ``ID`` reads version 0x02 (*Trapping engine
interface*, section "Register map"). For the parent nothing changes at the
boundary: the outline, the pins and their order, the layers, the supply
straps, the port budgets and the clock entry are those of 1.0, and the
ECO's sign-off holds its layout to the 1.0 ports, pins, pin order, outline
and placement. The 1.1 views are in ``views/release-1.1/``, built
from the 1.1 layout by the same scripts. The LEF abstract and the pin file
come out byte for byte as in 1.0. The Liberty models at SS, TT and FF are
new (cell area 23,776 um2 against 23,714 um2, and input pin capacitances
that the new gates load), and so is the bank table, whose slacks moved by at
most 2.5 ps (bank K0, whose read nets the ECO's router moved). The GDS, netlist,
SPEF and SDC of 1.1 are built into ``build/trap_engine_eco/views/``. The
release 1.1 run of commit 621fa4f rebuilt the layout and these views and
signed both off (run record *Release 1.1: the run*).

Spare cells
-----------

The layout now carries spare cells for later metal-only fixes, placed by
the ECO stage in groups on a 26 um grid over the standard-cell area and
along the middle of each bank channel. Every logic cell lies within about
25 um of a group.

============  =====================================================================
Groups        58 of 11 cells, 638 cells (1.1% of the logic cells)
Each group    two ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI21x1``,
              ``XNOR2x2``, ``BUFx4``, ``HB2xp67`` (delay), ``TIEHIx1``, and a
              ``TIELOx1`` that holds every spare input
Names         ``spare_NN_KIND_I`` (``spare_07_nand2_0``), the group's tie-low cell
              ``spare_NN_tielo`` on net ``spare_NN_low``
Flops         none
============  =====================================================================

Every spare is marked dont_touch and its output is open. A fix finds the
spares by name in the database (``spare_*``), cuts the input it needs from
``spare_NN_low`` and wires it in metal. There are no spare flops, because
every flop of the block is a scan flop on a chain and hangs on a leaf of the
balanced tree, so a spare flop would load a leaf and lengthen a chain
against a hold margin of a few picoseconds. A fix that needs a register is a
base-layer ECO like release 1.1 itself. The group positions are listed in
the ECO stage's report (``build/trap_engine_eco/reports/functional_eco_patch.rpt``).

Version tie cells
-----------------

Each bit of the version field comes from a tie cell of its own,
``u_reg_port.g_version[i].u_version_tie.g_low.u_tie`` (``TIELOx1``) or
``...g_high.u_tie`` (``TIEHIx1``). Synthesis keeps them as instances, and
the layout marks them dont_touch. The eight sit together at x 17.9 to 24.0 um, y 22.8 to 25.8 um. Beside
each, 0.3 to 0.7 um away, is a tie of the other value named
``spare_version_i_tiehi`` or ``spare_version_i_tielo``, and spare group
``spare_00`` is within 14 um. To change version bit i in metal, the read
logic's input is moved from the version tie's output to its partner's.

Release 1.2
===========

Release 1.2 is a metal-only ECO on the routed 1.1 layout: every cell, its
place and the fill stay, and only M1 to M3 with V1 and V2 change (five
masks). Two things change for the parent (*Trapping engine interface*,
section "Register map"):

* ``STATUS[1]`` reads busy: 1 while the block holds a strip, from its
  ``in_first`` beat until its ``out_last`` beat has left, and 0 otherwise.
  Writes leave it alone, and ``STATUS[0]`` keeps its W1C behaviour.
* ``ID`` reads version 0x03 (0x54520310 with ``NEIGHBORS`` 16).

The outline, the pins and their order, the layers above M3, the supply
straps, the port budgets and the clock entry are those of 1.0 and 1.1.
The 1.2 views are in ``views/release-1.2/``. The LEF abstract and the pin
file are byte for byte those of 1.1, because the abstract blocks every used
layer over the whole outline and no pin moved. The Liberty models at SS, TT
and FF were rebuilt from the 1.2 layout. 532 of their 6,016 lines differ
from 1.1, each by at most 0.05 ps (SS). They come from the ECO's new M2
and M3 wires, which change the extracted coupling of untouched nets they
cross, clock nets among them, and so move the clock at the port registers
by up to 16 fs (run record *Release 1.2 metal-only ECO*). The
bank table is rebuilt and differs from 1.1 by 0.1 ps in one figure. The GDS,
netlist, SPEF and SDC of 1.2 are built into ``build/trap_engine_metal/views/``.

Stopping the clock between jobs
-------------------------------

The parent's power manager may stop ``clk`` once a ``STATUS`` read returns
busy 0, with this rule:

1. Drop ``in_valid`` and keep it low. From the last ``in_first`` transfer
   to the read must be at least three edges, because busy rises three edges
   after that transfer as seen by a read (the interface's edge rule), so a
   read any earlier can return 0 for a strip that the block has taken.
2. Read ``STATUS``. If bit 1 is 1, read again later.
3. With bit 1 at 0 the block holds no pixel, and ``clk`` may stop.
4. Keep ``in_valid`` low until ``clk`` has run again for at least one edge.

Step 4 matters because ``in_ready`` is a flop output and stays high while
the clock is stopped. A band engine on its own clock that sees it high
counts a transfer that the block never takes, and the rest of that strip is
then dropped as beats outside a strip. ``out_ready`` may do as it likes
while busy reads 0, since no beat is waiting. Register writes need a running
clock as before.

Spares used and left
--------------------

The fix takes eight cells of spare groups 10 (next to the sequencer's settings
queue and credit counter) and 00 (next to the register port), and the
version bit 0 partner tie:

=========================== ====================== ==========================================
Spare                       Function               Nets
=========================== ====================== ==========================================
``spare_10_inv_0``          inverter               ``credits[5]`` from its flop's QN
``spare_10_oai21_0``        NAND2 (A2 low)         queue count bits 0 and 1 ORed
``spare_10_aoi22_0``        NAND2 (B inputs low)   queue count bit 2, or credits below 32
``spare_10_nor2_0``         NOR2                   idle, the complement of busy
``spare_10_buf_0``          buffer                 idle, driven about 80 um west
``spare_00_nor2_0``         NOR2                   address bits 4 and 3 low
``spare_00_nand2_0``        NAND2                  not ``STATUS``
``spare_00_oai21_0``        OAI21                  read bit 1 ORed with ``STATUS`` and busy
``spare_version_0_tiehi``   tie high               version bit 0
=========================== ====================== ==========================================

Left for later fixes are 572 spare cells, not counting the tie-low cells:
every group keeps its 10 except group 00, which keeps 7, and group 10, which
keeps 5 (its ``NAND2x1``, ``XNOR2x2``, ``HB2xp67``, ``TIEHIx1`` and one
``INVx2``). Seven version partner ties are left, those of bits 1 to 7. Group
10's ``NAND2x1`` reaches its tie net over M4, so a fix that takes it changes
M4 as well. The ECO stage's report lists the spares left per group
(``build/trap_engine_metal/reports/metal_eco_patch.rpt``).

Release 1.3
===========

Release 1.3 recovers leakage on the routed 1.2 layout by Vt swaps: 47,723
cells took their RVT twin (13,837 registers and 33,886 logic cells, 43 of
them SLVT), of the same size and pins. No cell moved and no wire changed.
Only the LVT and SLVT implant masks differ from 1.2, and the function, the
register map, ``ID`` (version 0x03) and the pins are those of 1.2.

Standard-cell leakage from the project's own script, with default state
probabilities, against 1.2 (uW):

======  ========  ========
Corner  1.2       1.3
======  ========  ========
SS      849.975   293.429
TT      87.564    28.421
FF      47.650    16.758
======  ========  ========

The banks add 20 x 128.9 uW from their typical view at every corner, an
estimate that 1.3 does not change. The clock network keeps its LVT cells,
so clock power and insertion are those of 1.2.

The 1.3 views are in ``views/release-1.3/``. The LEF abstract and the pin
file are byte for byte those of 1.2. The Liberty models at SS, TT and FF
were rebuilt. The port registers and buffers are now mostly RVT, so the
inputs' setup and the outputs' clock-to-output grew and the inputs' hold
fell. The largest changes at the smallest load of each table (ps):

====================================  ==============  ==============  ==============
Arcs                                  SS              TT              FF
====================================  ==============  ==============  ==============
input setup (``in_*``, ``reg_*``)     +6 to +76       +4 to +43       +4 to +25
input setup (``scan_in``, ``rst_n``)  +11 to +54      +8 to +34       +5 to +20
input hold, all inputs                -1.6 to -70     -4 to -39       -3 to -24
clock to ``out_*``, ``in_ready``      +14 to +60      +8 to +34       +4 to +19
clock to ``reg_ack``, ``reg_rdata``   +40 to +51      +22 to +29      +13 to +16
clock to ``scan_out``                 +31 to +98      +17 to +55      +10 to +32
output transition                     up to +4.4      up to +2.2      up to +1.0
====================================  ==============  ==============  ==============

Every arc stays within the port budgets of *Trapping engine interface*
(section "Ports", the budget column), which sign-off checks on the layout. A parent that
closed timing on the 1.2 models must time again with these. The bank table
was rebuilt: its worst figure is now +221.4 ps (bank D0 address,
at 5 cycles) against +370.4 ps in 1.2. The GDS, netlist, SPEF and SDC of
1.3 are built into ``build/trap_engine_vt/views/``. The hold margins inside
the block at FF grew from about +1.2 ps to several picoseconds, because the
worst 1.2 hold paths now start at RVT registers.

The 1.1 spares and version ties were left LVT, so a later metal-only fix
finds the cells it was planned with.

Release 1.4
===========

Release 1.4 is a new layout of release 1.2's function with two mends at
the ports. ``in_ready`` falls one edge earlier at reset (after the first
edge that samples ``rst_n`` low), so a parent that streams into a reset
sees its last beats taken at that edge and the next, as the interface
says. A strip that arrives during a flush now waits for the flush to end,
and the flushed strip's last beat leaves about 3,090 cycles after its last
input beat at the default ``FLUSH_IDLE`` instead of up to ``FLUSH_IDLE``
cycles later. The register map, ``ID`` (version 0x03) and the pins are
those of 1.2. The banks' setup and hold checks now carry the 10% derate
of "Estimates".

A new layout means new cells, places and wires. The 1.4 views are in
``views/release-1.4/``, built from the 1.4 layout by the same scripts and
signed off with it (run record *Release 1.4: port-rule mends and the
banks' check derate*). The pin file is byte for byte that of 1.2, so the
outline, pins, pin order, layers, supply straps and clock entry are
unchanged. The LEF abstract differs only in the top edge of its layer
obstructions (y = 175.829 um against 175.901 um). The Liberty models at SS,
TT and FF and the bank table are new: a parent that closed timing on the
1.2 models must time again with these. The GDS, netlist, SPEF and SDC are
built into ``build/trap_engine/views/``. The 1.1 spares and version
partner ties are not in the 1.4 layout.

Figures of the 1.4 layout that differ from those given above for 1.0:

=====================================  ==========================================
Figure                                 1.4
=====================================  ==========================================
Clock arrival at the registers, min /  SS 343.4 / 364.3 / 445.6, TT 259.9 /
mean / max (ps)                        273.3 / 325.8, FF 211.5 / 222.0 / 258.3
Port registers from the mean (ps)      SS -18.5 / +18.9, TT -11.3 / +13.3,
                                       FF -7.9 / +9.4
Worst setup and hold at the bank       setup +331.4 (SS), +502.1 (TT), +597.1
inputs, with the check derate (ps)     (FF); hold +62.0, +32.2, +4.1
Bank table                             worst +331.4 ps (bank D1 address),
                                       read +431.0 ps (bank C0), longest read
                                       bit 197.0 um
Power on the workload, TT              120.1 mW, of which the banks 97.2 mW
Static IR drop inside the block        1.37% of VDD, 1.44% of VSS
=====================================  ==========================================

The clock figures are from ``make clock-insertion`` (259 port registers),
the bank-input margins from ``make bank-pins``, and power and IR drop from
sign-off, all on the 1.4 layout. With 1.37% of VDD inside the block, the
parent's grid may take at most 1.63% (VDD) and 1.56% (VSS) down to the
block's pins. The bank write-data hold at FF (+4.1 ps) is the smallest
bank-pin margin, with the 10% check derate of "Estimates" in it.


Rebuilding the views
====================

``make views`` builds every view from the final layout, and ``make signoff``
builds the whole block from a clean checkout and signs it off. A target
reruns only what depends on inputs whose content changed.

=====================  ========================================  ============
Target                 What it does                              Time
=====================  ========================================  ============
``make final``         synthesis to the final GDS                about 2 h 10 min
``make views``         LEF, Liberty and SPEF per corner,         about 5 min
                       netlist, SDC, pin file and bank table
``make signoff``       the above, the whole sign-off run and     about 2 h 40 min
                       the project's own scripts
=====================  ========================================  ============

The times are those of the release 1.0 run at 8 threads, in which detailed
routing alone took 107 minutes and 32 GB, and the whole run 2 h 38 min. After a change that leaves
the layout alone, such as a new sign-off limit, ``make signoff`` reruns only
the sign-off and the scripts.
