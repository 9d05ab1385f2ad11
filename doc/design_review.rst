===================================
Trapping engine design review
===================================

Before design work started, the plan was reviewed against the requirements by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the area, timing, routing and power budgets. Each fault below was
shown with a failing case and led to the fix now in *Trapping engine plan* and
*Trapping engine interface*. Rows R1 to R11 come from the review of the plan,
rows C1 to C4 from a second reading of the plan, row D1 from the review of
the row word change made after the first full simulation runs, row G1
from the first sign-off run's IR drop, which changed the plan's power grid, and
row L2 from a reading of the signed-off design's tests, which changed the
plan's test of the reset.

The "covered by" column names the testbench run (by its ``+test`` name) or
the flow run that exercises each case. A row is marked pass when that run has
been made on the design and has passed. For the bench rows that is
``make test`` at commit cee7d49, where all ten runs passed on the RTL, and for
R5 also the four-state simulation of the netlist synthesized at commit 01c6f94. R7
passed on the first routed layout (commit 01c6f94): global route had no
overflow, and the routed M6 use over every bank stays at or below 76 of the
284 tracks of its read band, with no M6 supply stripe in any read band. R9
and G1 passed on the third routed pass (flow of commit 87b575b): 53.6%
utilization at 260.06 x 173.34 um, and a static drop of 1.30% (VDD) and
1.45% (VSS) in the sign-off run, with the M6 use over every bank at or below
65 of the 284 tracks of its read band.

==== ======== ============================================ ========================================== ==================== ======
ID   Severity Failing case                                 Fix                                        Covered by           Status
==== ======== ============================================ ========================================== ==================== ======
R1   serious  The next strip's first beat arrives five     After a strip the sequencer waits. The     late, workload       pass
              cycles after ``in_last``. A sequencer that   flush of two lines and one step starts
              starts a flush line as soon as no input      only after ``FLUSH_IDLE`` idle cycles, and
              waits spends 1,024 cycles on it, and if it   ingest keeps taking beats during it.
              judges by the ingest buffer, every later
              line is a flush and the next strip never
              enters.
R2   serious  Intensity 0 is written for strip S+1 during  Settings are sampled per strip at the      settings, onelines   pass
              strip S. A shadow register loaded at the     ``in_first`` transfer and travel with the
              ``in_first`` of S+1 leaves the last two      tokens through a settings queue, released
              lines of S (4,096 pixels) untrapped, and     after ``out_last``. The port rule for a
              one-line strips keep three setting sets live write near ``in_first`` is specified.
              at once.
R3   serious  Step 0 of line y emits the last pair of line Each token carries its output line, column ``out_first`` and    pass
              y-3. Flags delayed from the input land one   pair, strip tag, masks, settings and       ``out_last`` checked
              beat off, masks switched at line start give  framing flags, computed from its output    in every run, late
              a strip's last pair the next strip's rows,   position. The flush is two lines and one   (end of job)
              and a two-line flush leaves the job's last   step.
              beat inside.
R4   serious  Word 255 of line 8 completes after line 9    Each gathered word carries its own line's  workload, stalls     pass
              has begun. Written to line 9's slot, it      slot (line mod 4).
              overwrites the last eight pixels of line 5
              before they are read, and line 8's word is
              never stored.
R5   serious  The output buffer count sits behind a clock  Every clock gate is open while the         reset, four-state    pass
              gate enabled by push or pop. Neither happens internal reset is high.                    simulation
              in reset, so the synchronous clear gets no
              edge, and from an all-ones start
              ``out_valid`` is high after reset.
R6   serious  Reset arrives at beat 500 of line 7 and the  After reset, input is dropped until        reset, framing       pass
              band engine, not reset, resumes at beat 500. ``in_first``. The counters load at every
              The cleared counters take it as column 0 and ``in_first``, and a misplaced flag sets
              every later output line mixes two input      ``STATUS[0]`` and closes the strip.
              lines. A misplaced framing flag does the
              same.
R7   serious  In the first floorplan three outer bank      Twelve banks moved to a north arm with     global-route         pass
              columns sent 192 read wires over the         read buses running south on M5 and M7,     congestion
              innermost column through 213 usable M6       two-column flanks, no read bus over more
              tracks, and a bank row needed 414 crossings  than one bank east-west, M6 power kept out
              against about 400 tracks left by the stock   of the ``rd_out`` bands, and an M6 budget
              M6 power pattern.                            per bank row.
R8   serious  Output beat k needs beat k+1 of the live     Steps stream across line and strip         workload, late       pass
              line. One input beat per step gives a bubble boundaries with the output two lines and
              per line (2,048 pixels in 1,025 cycles), or  one beat behind, and the flush covers two
              with a one-beat lag a job end that waits for lines and one step.
              a third flush line.
R9   minor    A core sized from 7,000 um2 of synthesized   Logic is budgeted at about 8,700 um2 and   utilization script   pass
              logic leaves out about 7,400 SRAM hold       the core at about 252 x 168 um. The
              buffers and 8 to 24% growth up to routing,   outline is fixed from the placed area at
              and ends at 57 to 59% utilization.           RTL freeze.
R10  minor    The kit's fakeram model ORs a write into the The design relies on overwrite. The        every testbench run  pass
              old word and starts at X, so line 0 reads X  project's simulations use an overwrite
              and a later line reads the OR of two lines.  model with the same ports, and the reason
                                                           is written beside it.
R11  minor    Intensity 300 with P = 0 and a spread of 255 Intensities above 256 are stored as 256,   regs                 pass
              gives 299, which wraps to 43. Radius 0 or 3  every writable value has a defined
              and an unmapped address have no outcome, and outcome, and unmapped addresses are
              an address left unacknowledged hangs the     acknowledged, read 0 and ignore writes.
              port.
C1   serious  With three settings entries and one-line     Four entries with 2-bit indices. Tokens    onelines, settings   pass
              strips back to back, strip S issues its last carry the setting values, and an entry is
              token at the step that takes the first beat  released when its ``out_last`` token is
              of S+3. That beat needs a fourth entry, so   issued.
              the input stops for the very beat that would
              free one.
C2   serious  A strip cut short by a stray ``in_last`` or  A framing error pads the open line with    framing              pass
              an early ``in_first`` had no defined output  zero pixels, every strip ends with
              and no ``out_last``, and its settings entry  ``out_last`` and frees its entry, and an
              was never released. After four such errors   early ``in_first`` starts a new strip.
              the queue stays full and input stops for
              good.
C3   serious  The weights were taken as the ``in_first``   All settings are sampled together at the   snapshot             pass
              beat entered and the other settings when the ``in_first`` transfer and pushed into the
              sequencer started the strip. A write made    queue from ingest.
              while the beat waited inside (during a flush
              or with ``out_ready`` low) gave that strip
              old weights and new thresholds.
C4   minor    Reset while ``reg_req`` and ``reg_ack`` are  The master drops ``reg_req`` within 8      reset                pass
              high drops ``reg_ack``. With no bound on the cycles of ``reg_ack`` rising, and reset
              master or on the reset length, a master      lasts at least 16 cycles.
              still holding ``reg_req`` after reset gets
              its access done twice, and a repeated write
              replaces the reset value.
D1   serious  With two row word registers a word captured  A third row word entry per row and plane.  assertions           pass
              while both are full waits in the capture     A read is issued only while at most two    ``a_read_latency``
              register, so a read reaches the window later words are held or in flight, so the        and ``a_entry_free``
              than edge 3. A probe counted 412 such cycles capture register always hands its word on  in every bench run
              in the stall-free workload and up to 13,789  at edge 3.
              with 50% stalls on both sides.
G1   serious  Each bank draws 6.9 mA (2 mW by the          Each bank gets M5 straps every 1.35 um,    sign-off ir on the   pass
              specification plus its Liberty power) into   M6 every 5.4 um and two M7 straps up to    third routed pass
              three M5 straps, and the M6 straps skipped   M8. The M8 and M9 mesh halves its pitch.
              every read band. Bank C3's current ran       M6 straps stay out of the read bands,
              along M6 to the nearest M7 outside the arm   held off by obstructions while the grid
              channel, and the first routed pass dropped   is built.
              10.7% against 3%.
L2   minor    The reset case began from the bench's        A second run of the reset case starts      ``reset`` with       pass
              power-on state, so the minimum reset was     from random register and SRAM contents     ``+verilator+rand+
              never applied to a random start state as     (fixed seed), with a 16-cycle power-on     reset+2``
              the requirements ask.                        reset, two mid-traffic resets and a beat
                                                           taken in the first cycle after reset.
==== ======== ============================================ ========================================== ==================== ======

The review also recomputed the following and found them sound: the density
formula, the neighbour and radius sets, the edge, lighter and band tests, the
maximum per colorant, read-before-write of the same word, the per-read
rotation select, the lane order, the four-phase register access, the bank read
path at the slow corner (about 575 ps of slack for about 215 um of wire), SRAM
input setup, the port budgets with registers at the pins, pin counts and
pitches, and the scan chain length.


Release 1.1 ECO
===============

The functional ECO of release 1.1 (a stored radius of 0 turns trapping off,
``ID`` version 0x02, spare cells) changes the architecture, so its plan was
read in the same way against the requirements and the routed 1.0 layout.
Rows E1 to E5 come from that reading, row E6 from working the new
register write through the sampling edge, and row E7 from the first 1.1
sign-off run, which found 27 corner-to-corner markers between the ECO's
wires and held 1.0 wires. The "covered by" column names the bench run of
the patched testbench, the ECO stage's report or the check of the 1.1
sign-off configuration (``signoff/trap_engine_eco.toml``). Every row is
marked pass: its run was made in the release 1.1 run of commit 621fa4f
(run record *Release 1.1: the run*), where both configurations gave
SIGNOFF PASS, and passed.


==== ======== ============================================ ========================================== ==================== ======
ID   Severity Failing case                                 Fix                                        Covered by           Status
==== ======== ============================================ ========================================== ==================== ======
E1   serious  A radius of 0 carried in the token reaches   A stored radius of 0 acts as an intensity  ``radius0`` (page    pass
              the decision array, where the sixteen        of 0, applied where the settings are       traps at 1 and 2,
              radius-1 tests are always enabled. Gating    sampled. The settings queue entry and the  unchanged at 0), the
              them changes sixteen qualify registers, each token keep their 26 bits.                  ECO stage's cells
              with nine 9-bit compares in its fan-in, so                                              added and removed
              the patch copies about 2,000 cells into the
              crowded centre.
E2   serious  The stored radius needs a new register. The  Each new flop is a scan flop, spliced into scan_shift and gate  pass
              patch's synthesis maps it to a plain flop    the chain of its nearest flop (chains      simulation on the
              with no clock net, since neither the scan    within one flop of each other) and         1.1 layout
              swap nor the tree runs in an ECO, and        clocked from that flop's leaf net.
              scan_shift fails with a flop outside every
              chain.
E3   serious  The route stage fills every gap before       Remove the fill, place the new and spare   frozen (placement)   pass
              detailed routing. With every start cell      cells with every start cell locked, fill   and drc on the 1.1
              locked there is no free site, and fill       again, then route the touched nets. The    layout
              placed after the ECO route puts decap M1     frozen check leaves fill out and fails an
              against routed wires. Removed fill counts as exception that matches no change, so the
              a removed start cell under the frozen        removed fill is counted in the stage's
              placement rule.                              report instead.
E4   serious  The 1.0 hold margin is +1.8 ps. The timing   Parasitics are extracted from the patched  slack (hold) at SS,  pass
              ECO stage only swaps cells of one footprint  and routed database, and the ECO may put   TT and FF in both
              and read the 1.0 route's parasitics, so a    a delay cell on a new or touched net,      modes on the 1.1
              spliced scan wire or a short new path stays  counted in the cells added.                layout
              a hold miss, timed on the wrong parasitics.
E5   serious  Editing the released RTL, bench or ECO       The released sources, scripts and          both configurations  pass
              script in place reruns 1.0's synthesis or    configuration stay. The 1.1 changes are    SIGNOFF PASS in one
              ECO stages, so the frozen start need not be  patches in ``eco/`` applied to a copy, and release run, and the
              the signed-off layout. The 1.0 RTL also      the ECO has its own scripts, build folder  1.0 layout byte for
              fails the 1.1 bench (a radius write of 0     and sign-off configuration with the same   byte as released
              reads back 1, ``ID`` reads 0x54520110).      locked limits.
E6   minor    A radius write acknowledged at the edge      The interface rule for a write near        ``radius0`` (timed   pass
              where the strip's first beat transfers must  ``in_first`` holds for ``RADIUS`` as for   writes at the
              turn trapping off for that strip, and one    every other setting. The bench times both  transfer edge and
              acknowledged one edge later must not. A      cases and fails a timed ``RADIUS`` write   one edge later)
              write retried while ``in_ready`` is low is   that was retried.
              stored early and tests neither.
E7   serious  The touched nets are routed against held 1.0 The stage checks the touched nets' metal   routing and drc on   pass
              wires, which the router takes as special     with the router's checker once every net   the 1.1 layout
              wires. It never checks the corner rule (20   is a plain net again, and patches each
              nm) against them, and sign-off found 27      corner marker: the rerouted wire's end
              corner markers on the first 1.1 layout.      runs 2 nm alongside the other wire's end,
              Routing the markers' nets again only moves   and a patch that shorts or leaves another
              them (24, 5, 3, 3 in four rounds).           marker near it is redrawn or taken out.
==== ======== ============================================ ========================================== ==================== ======


Release 1.2 metal-only ECO
==========================

Release 1.2 (``STATUS[1]`` busy, ``ID`` version 0x03) is made on the routed
1.1 layout with every base layer kept, so only metal and via masks change.
Its plan was read in the same way against the requirements and the 1.1
layout's records. The "covered by" column names the check of the 1.2
sign-off configuration (``signoff/trap_engine_metal.toml``), the ECO stage's
report (``flow/stages/metal_eco.tcl``) or a bench run of the 1.2 testbench.
Every row is marked pass: its check or run was made on the 1.2 layout in
the main build folder, where the configuration gave SIGNOFF PASS (run
record *Release 1.2 metal-only ECO*), and passed, and again in the release
run of commit 2418827 from an empty build folder, where all three
configurations gave SIGNOFF PASS (run record *Release 1.2: the run*).

==== ======== ============================================ ========================================== ==================== ======
ID   Severity Failing case                                 Fix                                        Covered by           Status
==== ======== ============================================ ========================================== ==================== ======
M1   serious  The 1.1 stage copies each changed register's The patch is a hand edit of the 1.1        equiv and rtl on the pass
              whole fan-in in synthesis's own cells and    layout's netlist, written as a table in    1.2 layout, the
              removes the old cone. For ``reg_rdata[1]``   the ECO's settings file: one term ORed     stage's spare
              that is the bit's read multiplexer with its  into the existing read bit 1 cone from     report, frozen
              address decode, and for ``reg_rdata[8]`` a   spare cells, and version bit 0's           (base_layers)
              new tie: cells of kinds the spare mix lacks, load moved to its partner TIEHI. The
              and cells removed.                           register compare of the two syntheses only
                                                           confirms that exactly those two registers
                                                           change.
M2   serious  Sign-off counts only new cells with a        ``cells_added`` is bounded by 1, the       goals and frozen on  pass
              connected pin, so connecting a pinless spare version bit 0 TIEHI that the patch         the 1.2 layout
              (a version partner tie) counts as an added   connects. The old TIELO keeps its output
              cell, and a bound of 0 fails a correct       net, and base_layers holds every cell and
              metal-only change.                           its place.
M3   serious  Every new connection changes M1, V1 and M2,  The ECO routes on M2 and M3 only. A net    frozen (layers) on   pass
              and the 1.1 route step destroys a touched    that loses a pin keeps its wire up to the  the routed database
              net's wire whole and releases held nets to   branches that served that pin. A tapped    and on the 1.2
              any layer, which would change upper masks.   net keeps its wire and gets a stub routed  layout
              A spare tie net (group 10) and the read bit  to one of its old pins and spliced on. A
              1 term (``_27703_``) have M4 wire.           held net is released only if all its wire
                                                           lies on M1 to M3. Group 10's own NAND2,
                                                           whose tie branch runs on M4, is not used.
M4   serious  The parent stops ``clk`` after ``STATUS[1]`` The integration notes hold ``in_valid``    doc/integration.rst, pass
              reads 0. ``in_ready`` is a flop output and   low from before the read that returns 0    the interface's edge
              stays high while the clock is stopped, so a  until the clock has run again for one      rule, bench busy
              band engine that presents a beat counts a    edge, and the interface states the rise    checks
              transfer that the block never takes.         and fall lags.
M5   minor    Every spare input sits on the group's low    NAND2 functions come from a NAND2, an      equiv, the stage's   pass
              tie, so a spare AOI22 or OAI21 computes a    AOI22 with its B inputs low or an OAI21    spare report
              NAND2 with its unused inputs low, not a      with A2 low, and each group's one NOR2 is
              NOR2.                                        used as a NOR2. No spare input is taken
                                                           high.
M6   minor    The 1.1 make chain runs the timing ECO's     The 1.2 chain runs that stage with no      frozen (base         pass
              swap steps, which change Vt or size and so   rounds, as a check that fails on a miss.   layers), slack on
              base layers.                                                                            the 1.2 layout
M7   minor    A tapped net's existing loads, a tapped      The stage times the worst path through     slack (hold) at SS,  pass
              flop's scan successor among them, are first  every load of each tapped net and to the   TT and FF in both
              timed at sign-off against hold margins of a  patched registers' D pins, at every        modes on the 1.2
              few picoseconds.                             corner in both modes, and fails on a miss. layout
M8   serious  The anchor of a stub can lie where a held    The route step moves such a stub to the    the stage's routing  pass
              net with M4 wire blocks the way (address     tapped net's next nearest pin, and checks  rounds and its
              bit 3's stub against ``_14368_``), and the   the routed metal around the ECO's nets     checker comparison
              router leaves corner markers against held    with the router's checker against the
              wires, as in 1.1.                            start, patching new corner markers.
==== ======== ============================================ ========================================== ==================== ======

Release 1.3 leakage recovery
============================

Release 1.3 swaps cells for their slower Vt twins on the routed 1.2 layout,
keeping every cell's place and every metal mask, so that only the
threshold-voltage implants change. Its plan was read against the
requirements, the 1.2 records, the timing ECO's swap rules and the kit's
Liberty. The "covered by" column names the check of the 1.3 sign-off
configuration (``signoff/trap_engine_vt.toml``), an own script, or the
ECO stage's report (``flow/stages/vt_eco.tcl``). A row is marked pass where
that check was run on the 1.3 layout in the main build folder and passed
(run record *Release 1.3 leakage recovery*). The release run of 1.3 is
still to be made.

==== ======== ============================================ ========================================== ==================== ======
ID   Severity Failing case                                 Fix                                        Covered by           Status
==== ======== ============================================ ========================================== ==================== ======
V1   serious  Sign-off's ``leakage_power_mw`` is taken at  The goal bounds the standard cells alone   goals on the 1.3     pass
              TT with the banks in it (2.578 mW of bank    (``leakage_power_mw`` less the banks'      layout, ``make
              Liberty leakage against about 0.1 mW of      2.578 mW) at half of 1.2's same figure,    leakage`` at SS, TT
              cells), so halving the cells moves it by     set from 1.2. The own script states the    and FF
              about 1.5%, and a bound set from the result  cells and banks apart at every corner and
              never judges the target.                     holds the SS figure to half of 1.2's.
V2   serious  An RVT driver's transition at SS is about a  A slew and capacitance guard at every      electrical on the    pass
              fifth longer than its LVT twin's, slack      corner after each batch, the scan enable   1.3 layout, the
              order takes heavily loaded slack-rich nets   tree included. A swap behind a violation   stage's logic
              first, and the scan enable tree has no       is undone (``_58190_``, 348.7 ps against   session
              timed path in func.                          320 ps at SS).
V3   serious  Register swaps lower the clock pins' load,   Each register batch is swapped before the  slack (hold) and     pass
              which moves the leaves and can change the    constraints are read, and judged there and clock_insertion on
              register that the port budgets refer to, so  in a fresh shift session. Fresh func and   the 1.3 layout
              the stage would judge the old reference and  shift sessions then judge the whole until
              sign-off the new one.                        a pair undoes nothing.
V4   serious  An RVT flop needs 3 to 5 ps more D hold at   Hold and setup are judged at SS, TT and FF slack at SS, TT and   pass
              TT than at FF, and SE pins are timed only in after every batch, and a shift session     FF in both modes on
              shift, so a check at SS and FF alone passes  undoes swaps on failing paths before the   the 1.3 layout
              swaps that the final check fails hours into  last func check.
              a release run.
==== ======== ============================================ ========================================== ==================== ======

Port-rule mends and the banks' check derate
===========================================

Release 1.4 is a new run of the whole flow from the RTL of release 1.2 with
two mends at the ports, and with the banks' setup and hold checks derated as
the timing budgets state. Its changes were read against the requirements'
reset rule, the interface's sections "Reset" and "Requests that meet", and
the constraints. The "covered by" column names a bench run of the 1.4
testbench or a check of the sign-off configuration
(``signoff/trap_engine.toml``). P1 and P2 are marked pass: their runs fail
on release 1.2's RTL and pass on 1.4's (run record *Release 1.4: port-rule
mends and the banks' check derate*). P3 is marked pass: the 1.4 layout was
signed off with the derate in both modes, and its worst bank-input margins
are +331.4 ps setup (bank D1 address, SS) and +4.1 ps hold (bank Y3 write
data, FF), against +336.4 and +9.1 ps without the derate (``make
bank-pins`` on the 1.4 layout, same record). The onelines case that rows R2 and C1 name runs in
``flush_wait`` from 1.4, with its register writes and outputs checked as
before but the output held ready up to strip 2's ``out_last``, and the
radius1 case runs whole at the end of ``reset_rate``.

==== ======== ============================================ ========================================== ==================== ======
ID   Severity Failing case                                 Fix                                        Covered by           Status
==== ======== ============================================ ========================================== ==================== ======
P1   serious  A strip streams at full rate and ``rst_n``   ``in_ready`` also loads 0 while the reset  the bench's reset     pass
              falls. ``in_ready`` is cleared only by the   pin register holds a low ``rst_n``, one    monitor in every
              internal reset, which rises after edge k+1,  edge before the internal reset, so the     run, ``reset_rate``
              so a beat transfers at edge k+2, when the    last input beats are those of edges k and
              input registers are already cleared. The     k+1, which the interface already says are
              beat is lost, and if it is a strip's         lost.
              ``in_first`` the whole strip is dropped.
P2   serious  A one-line strip is taken while the flush    Between strips, a waiting beat takes no    ``flush_wait``       pass
              of the strip before is in its first line.    step while a flush is under way and lines
              The new strip runs in place of the flush's   remain to flush, so the flush runs its
              second line, and the flushed strip's last    2,049 steps at full rate and the new strip
              pair waits for a new ``FLUSH_IDLE`` count    starts when it ends.
              (4,110 cycles after its last input beat
              instead of about 3,090 at the default).
P3   serious  The constraints derate the banks' clock-to-  Both modes add ``-cell_check`` derates of  slack (setup, hold)  pass
              output arc only. Their setup and hold checks 1.10, early and late, so each bank check   at SS, TT and FF in
              (50 ps each, typical view) are judged bare   counts 55 ps. The global-route hold repair both modes, the bank
              at every corner, and a register to bank      counts the banks' hold 30% longer (65 ps)  table
              write-data hold path of release 1.0 had      and sets the constraints' 1.10 back after
              +3.5 ps at FF, which 5 ps more turns         it.
              negative.
==== ======== ============================================ ========================================== ==================== ======
