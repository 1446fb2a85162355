===============================
Gentian-EC Design Specification
===============================

Gentian-EC is the triple-parity erasure-code engine of the satellite
mass-memory array controller. It protects a stripe of 17 data columns, one per
flash module, with a row parity and two diagonal parities, and it can recover
any three of the 20 columns. The block is built in IHP SG13G2, runs its datapath
on core_clk at 120 MHz and its register ring on ring_clk at 25 MHz, and holds
about 31,000 standard cells and 14 SRAM macros, placed flat as one level,
gentian_ec.

What is seen at the ports and in the registers is given in the Gentian-EC
Interface Specification. This document gives the code, the micro-architecture,
the floorplan, the power grid and the budgets that the implementation must meet.


1. Design overview
==================

Data beats of 128 bits arrive from the DMA hub on a valid/ready stream, each
with a 16-bit tag for tile, mode and column. An element is 16 beats (256 bytes)
and a tile holds 16 rows of 17 data columns, so a tile of data is 4,352 beats.
Encode returns the three parity columns of a tile. Decode takes the columns that
survive and returns the erased ones, or checks the tile when none is erased.

Every bank reads and writes back through one port, so the block accepts one
beat every two cycles. A tile of 17 columns therefore takes 8,704 input cycles.
Two bank sets ping-pong, so that one tile accumulates while the solver drains
the previous one, and a tile's solve must finish within the next tile's 8,704
input cycles.

The block has six units:

* the input stage indexes each beat by row and by both diagonals
* three syndrome units read, XOR and write back their banks, forwarding
  same-address hits
* two bank sets, each holding the row syndromes in two 256x64 macros and each
  diagonal family in two 512x64 macros
* the solver forms the adjusters, runs the cross-pattern recurrence down the
  middle erased column into its own two 256x64 macros and peels the outer two
* the output stage returns parity or recovered columns
* the register ring, on its own clock, holds configuration, status and the
  memory BIST controls.


2. Code
=======

A tile holds rows i = 0 to 15 of data columns j = 0 to 16, with an imaginary
row 16 of zeros. Each element d[i][j] is 16 beats, and every parity operation
is a bitwise XOR of beat b with beat b. Row and diagonal indices are taken
modulo 17. The three parity columns are defined below.

======  ===========  ==================================================================
Column  Tag column   Definition
======  ===========  ==================================================================
P       17           P[i] = XOR over j of d[i][j]
Q       18           Q[i] = D[i] ^ D[16], where D[k] = XOR of every d[r][j] with r - j = k
R       19           R[i] = A[i] ^ A[16], where A[k] = XOR of every d[r][j] with r + j = k
======  ===========  ==================================================================

This is the STAR construction of Huang and Xu ("STAR: An Efficient Coding
Scheme for Correcting Triple Storage Node Failures"), in which D[16] and A[16]
are the adjusters. Any three of the 20 columns can be recovered, which gives
1,140 patterns of three erased columns and 1,351 patterns of up to three.

A tile is consistent when every row syndrome is zero and, in each diagonal
family, syndrome word k equals word 16 for k = 0 to 15. A valid tile leaves
every diagonal word equal to its adjuster, so a test for all-zero diagonal
syndromes would reject almost every valid tile.


3. Units and pipeline
=====================

3.1 Units
---------

The top module gentian_ec holds the instances listed below, one module per
file.

=================  =====================  ==========================================================
Instance           Module                 Function
=================  =====================  ==========================================================
u_input            gentian_input          skid buffer, 20 column counters of 9 bits, tile and mode
                                          checks, the three addresses, same-address flags
u_fanout           gentian_fanout         two register stages carrying the beat and its addresses
u_syndrome_row     gentian_syndrome       row bank of both sets, forward path, clear engine
u_syndrome_diag    gentian_syndrome       diagonal bank of both sets
u_syndrome_anti    gentian_syndrome       anti-diagonal bank of both sets
u_solver           gentian_solver         adjusters, recurrence, peeling, encode parity, final clear
u_output           gentian_output         output buffer of OUTBUF_DEPTH entries and output register
u_ring             gentian_ring           ring node, register file, crossings
u_mbist            gentian_mbist          memory BIST controller
=================  =====================  ==========================================================

The syndrome module takes a parameter FAMILY (0 row, 1 diagonal, 2
anti-diagonal). SRAMs, clock gates and synchronizers are used only through
their wrappers (gentian_sram_256x64, gentian_sram_512x64, gentian_clock_gate,
gentian_sync, gentian_reset_sync). The BIST collars sit inside the SRAM
wrappers.

3.2 Addressing
--------------

Each bank word holds one beat of one syndrome element. The input stage counts
the beats of every column and derives the row i and beat b from the count, as
given in the Gentian-EC Interface Specification, section 2.3. The addresses of a
data beat in column j are listed below.

==============  ======  ==========================  =======
Bank            Bits    Address                     Words
==============  ======  ==========================  =======
row             8       i x 16 + b                  256
diagonal        9       ((i - j) mod 17) x 16 + b   272
anti-diagonal   9       ((i + j) mod 17) x 16 + b   272
==============  ======  ==========================  =======

A parity beat adds only to its own family, P to row word i x 16 + b, Q to
diagonal word i x 16 + b and R to anti-diagonal word i x 16 + b. Words 272 to
511 of each diagonal bank (240 words, 480 per set) are free for the solver's
temporaries.

3.3 Beat pipeline
-----------------

A beat is accepted only in the first cycle of a two-cycle slot. In every slot
each bank port reads for the newest beat in one cycle and writes back an older
beat in the other. The path of one beat is listed below, with edge 0 the
core_clk edge that accepts it.

====  ===========================================================================
Edge  Step
====  ===========================================================================
0     beat accepted into the input register
1     index register: addresses, set bit, same-address flags against the previous slot
2     unit address registers, u_fanout stage 1 for the data
3     SRAM read
4     read data captured in the wrapper's read register
5     write data register: (hit ? previous write data : read register) ^ beat
6     SRAM write
====  ===========================================================================

The write lands six cycles after the beat enters, inside the limit of seven,
which is asserted in the RTL. Reads fall on odd edges and writes on even edges,
so the port never sees two accesses in one cycle. The beat's data has until
edge 4 to reach its unit.

The beat in the next slot reads at edge 5, before this beat's write at edge 6.
When both beats address the same word, the later one takes this beat's write
data through the forward mux instead of the stale read. Forward mux, XOR and
write data register share the cycle that ends at edge 5. Two slots back the
write has already landed, so one level of forwarding is enough.

There is one same-address flag per family, computed once in u_input and
carried with the beat. A flag is raised only when both beats add to that family
and their addresses and sets are equal. A P beat never touches the diagonal
banks, so it can never cause a diagonal hit.

3.4 Bank sets
-------------

The set that accumulates alternates per tile, counted from reset, discarded
tiles included. When a tile ends, u_input hands the tile to the solver with a
one-cycle descriptor (tile, mode, present columns, discard). The solver waits at
least 8 cycles before its first access to that set, so that the tile's last
write has landed. It holds one pending descriptor while it works on the
previous tile. When a tile ends and the other set is not yet drained and
cleared, in_ready stays low.

Each syndrome unit gives the draining set's macros to the solver. The solver
drives its port from registers, gets read data three cycles after the request
and writes two cycles after it, one access per family per cycle. Because the
solver never uses the accumulating set, the two never meet on a macro.

After core reset, and again after memory BIST, a clear engine in each unit
writes zeros to every used word of both sets (272 cycles, 256 in the row unit).
After a solve, the solver itself clears the drained set through its port.


4. Memories
===========

The 14 macros are listed below.

==================================  =====================================  =====  ==============================
Use                                 Macro                                  Count  Words used
==================================  =====================================  =====  ==============================
Row syndromes, sets A and B         RM_IHPSG13_1P_256x64_c2_bm_bist        4      256
Diagonal syndromes, sets A and B    RM_IHPSG13_1P_512x64_c2_bm_bist        4      272, and 240 solver scratch
Anti-diagonal syndromes, A and B    RM_IHPSG13_1P_512x64_c2_bm_bist        4      272, and 240 solver scratch
Solver middle column                RM_IHPSG13_1P_256x64_c2_bm_bist        2      256
==================================  =====================================  =====  ==============================

Each bank is split into a low macro (bits 63:0) and a high macro (bits 127:64).
Every operation is a bitwise XOR, so the two halves never exchange data. The
macro numbering used by BIST is given in the Gentian-EC Interface Specification,
section 6.

Every macro sits in a wrapper that registers A_DOUT at the macro's pins with no
logic ahead of the register, ties A_DLY to 1, sets the bit masks to write every
bit, ties A_BIST_CLK to the macro's clock and holds the BIST collar. The
caller registers the address, control and data inputs.

The macro timing at the slow corner is listed below.

==================  ===============  ===============
Parameter           512x64           256x64
==================  ===============  ===============
A_CLK to A_DOUT     6.42 to 6.73 ns  5.15 to 5.30 ns
Address hold        0.85 ns          0.85 ns
Data and mask hold  1.05 ns          1.05 ns
==================  ===============  ===============

To give the read path margin and to cover part of the input hold, the macros'
clock pins are driven from an earlier level of the clock tree, about 0.5 ns
(slow corner) ahead of the register leaves. This gives the read
path about 1.2 ns of slack and covers half of the input hold. The offset is built
by script after clock tree synthesis and is reported at every corner. Hold
buffers cover the rest.


5. Solver
=========

5.1 Method
----------

The solver reads the drained set's three banks in parallel, one word per bank
per cycle. With Sr, Sd and Sa the row, diagonal and anti-diagonal syndrome
elements, encode returns P[i] = Sr[i], Q[i] = Sd[i] ^ Sd[16] and
R[i] = Sa[i] ^ Sa[16].

For three erased data columns r < s < t it forms the adjusters, runs the
cross-pattern recurrence down column s one element at a time into its own
macros, and then peels r and t by row and diagonal. Once column s is known the
anti-diagonal bank is free and holds column t, and each row syndrome is replaced
by d[i][r] when it is consumed, so every column can be returned in row order.
Adjusters and other temporaries use the spare words of both diagonal banks.
Patterns with fewer erased data columns or with erased parity columns are
sequences of the same read, XOR and write steps. The last step writes zeros to
the set's used words. A zero-erasure tile is compared word by word as given in
section 2, and a discarded tile is only cleared.

Evaluated directly, each step of the recurrence combines several crosses and
needs up to 7 or 8 reads of the single-port row bank per beat for the worst
patterns, for example erasures (0, 1, 11) and (11, 14, 16). A faster form first
builds a 17-element intermediate (272 words), which is then split over both
diagonal families' spare words. The reference model chooses the method, checks
it on every pattern of up to three erased columns, and counts the reads per bank
and the cycles for all 680 triples of data columns.

5.2 Budget
----------

The worst case must finish, with out_ready held high, within the 8,704 cycles
of the next tile's input. The budget for it is listed below. The estimate is
the planning figure, and the columns for the model and the RTL are filled in
when those runs are made.

==========================================  ===========  ===========  ===========
Step                                        Estimate     Model        RTL bench
==========================================  ===========  ===========  ===========
Adjusters, all three banks once             300          not yet run  not yet run
Middle column, 256 beats at up to 8 cycles  2,050        not yet run  not yet run
Outer columns, 512 beats                    1,550        not yet run  not yet run
Return of 768 beats at one per cycle        780          not yet run  not yet run
Clear                                       280          not yet run  not yet run
Total                                       about 5,000  not yet run  not yet run
==========================================  ===========  ===========  ===========

The estimate leaves about 3,700 cycles of the 8,704. The output buffer holds
OUTBUF_DEPTH entries, and the solver keeps a credit count that starts at that
depth, so it never pushes into a full buffer.


6. Clocks and resets
====================

6.1 Clocks
----------

The two clocks are asynchronous and are listed below.

=========  ========================  ========================  ==========================================
Clock      Period, func and mbist    Period, shift             Domain
=========  ========================  ========================  ==========================================
core_clk   8.333 ns                  50 ns                     everything but the ring node
ring_clk   40 ns                     50 ns                     ring node, register file, status copies
=========  ========================  ========================  ==========================================

core_clk is a quarter of the stripe buffer's 480 MT/s DDR rate. Clock gates are
sg13g2_slgcp_1 cells behind the gentian_clock_gate wrapper.

6.2 Crossings
-------------

Configuration words and commands travel from ring_clk to core_clk, and status
words from core_clk to ring_clk, round-robin over all status words. Each
crossing is a four-phase request and acknowledge handshake through two-flop
synchronizers (gentian_sync), with the data held in registers that stay stable
while the request is up. The held data registers have no reset, so a reset of
either side drops only the request and acknowledge and never changes a word in
flight. The destination loads only on a completed request. Each crossing is
constrained with set_max_delay 8.0 -ignore_clock_latency and set_false_path
-hold. There are no clock groups.

6.3 Resets
----------

Each reset is asserted at its pin at any time and passes through its own
gentian_reset_sync. In functional mode the synchronizer also synchronizes the
assertion. Its early output clears in_ready and out_valid (core) or
ring_out_valid (ring) through their D inputs, and one cycle later the logic
reset asserts, so no handshake output changes asynchronously. The release
follows two edges of the domain's clock. test_mode bypasses both synchronizers.

A core reset alone discards every tile in flight, resets the core's copy of the
configuration and sets a core-level configuration_needed. The ring side sees
it through a synchronizer and resends every configuration word from the first.
The core clears configuration_needed after the last word, and in_ready rises
only when that resend and the bank clear are both done. A ring reset alone
returns the ring node and register file to their defaults, and the ring side
resends only when configuration_needed is high, so stream traffic continues on
the core's copy. The minimum reset lengths and the state of every output are
given in the Gentian-EC Interface Specification, section 7.


7. Modes
========

The three timing modes are held by the case analysis listed below.

=====  ===================================  ==============================
Mode   Case analysis                        Clocks
=====  ===================================  ==============================
func   test_mode 0, scan_en 0, A_BIST_EN 0  core_clk 8.333, ring_clk 40 ns
shift  test_mode 1, scan_en 1, resets high  core_clk 50, ring_clk 50 ns
mbist  test_mode 0, scan_en 0, A_BIST_EN 1  core_clk 8.333, ring_clk 40 ns
=====  ===================================  ==============================

The mbist mode times the BIST paths through the macros' A_BIST pins, which the
macro uses while A_BIST_EN is high.


8. Test
=======

8.1 Scan
--------

The flops are replaced by scan flops and stitched into eight chains by the
project's own scripts after placement. Chain 7 holds the ring_clk flops and
chains 0 to 6 the core_clk flops, balanced, so no chain mixes clocks. No chain
ends on the first stage of a synchronizer. Clock gates are enabled in test by
test_mode or scan_en, and the SRAMs are held deselected during shift. Shift runs
at 20 MHz.

8.2 Memory BIST
---------------

u_mbist runs March C- on every macro through its BIST port at 120 MHz, started
and read through the ring. It runs the macros in two groups of seven (low halves,
then high halves), so that its draw stays below the functional peak that sizes
the grid. The controller broadcasts the operation, address and data background
to the collars of one group, and each collar expands them locally, compares
every read with the expected word (sticky fail flag, first failing address) and
compacts the read data in a 16-bit MISR after "UART with BIST", sections 3.3.1
and 3.3.2. BIST starts only when no tile is in the block, and both sets are
cleared after it. The sequence, the start rule and the results are given in the
Gentian-EC Interface Specification, section 6.


9. Floorplan
============

9.1 Outline
-----------

Utilization is (standard-cell area + macro area) / core area, measured on the
placed design after repair, without fill, decap or tap cells. The outline
follows from the figures listed below.

==================  ========================  ======================
Quantity            Derivation                Value
==================  ========================  ======================
256x64 macro        784.48 x 118.78 um        93,181 um^2
512x64 macro        784.48 x 191.34 um        150,102 um^2
Macro area          6 x 93,181 + 8 x 150,102  1,759,900 um^2
Standard-cell area  estimate until synthesis  0.8 mm^2
Core area           (0.8 + 1.76) mm^2 / 0.54  about 4.74 mm^2
Core outline, 3:2   width (1.5 x area)^0.5,   about 2,670 x 1,780 um
                    height width / 1.5
==================  ========================  ======================

The trial synthesis settles the cell area, and the outline is fixed at RTL
freeze. The long edge is south.

9.2 Macro columns
-----------------

Each 64-bit half of the datapath is independent, so the macros form two
columns, flush with the west and east core edges. The west column holds bits 0
to 63 of every bank and the solver's low macro, and the east column bits 64 to
127 and the solver's high macro. From north to south a column holds the
diagonal pair, the anti-diagonal pair, the row pair and the solver macro. In
each pair, set A is placed above and set B below a bit-slice channel of about
100 um, so that both face their pins into it. Bit k of both macros lies at the
same x, and its read registers, forward mux, XOR, write data register and BIST
collar sit under their own pins. The solver macro at the foot faces its pins
south. Orientations are R0, MX, MY and R180, and no macro is rotated by 90
degrees.

A column is 2 x 483.5 (two diagonal pairs with their channels) + 338.4 (the row
pair) + 118.8 (the solver macro) = 1,424 um, about 1,470 um with the gaps,
which leaves about 300 um at the south corners. The two columns take
2 x 784.5 um of the width and leave a centre column of about 1,100 um.

9.3 Channels and logic
----------------------

Every channel opens on its inner end into the centre column, so no bus crosses a
macro between a channel and the logic. A channel carries at most 64 beat bits
in, 64 read bits out, 64 solver write bits in and about 30 control wires, about
220 wires against about 470 horizontal tracks on Metal3 and Metal5 in 100 um.
The centre column holds the fan-out registers (each branch ends at its channel's
mouth), the solver's sequencer and XOR network (bits 0 to 63 against the west
column, 64 to 127 against the east), u_mbist and the crossings. u_input and
u_output are bit-sliced along the south edge under their pins, and u_ring sits
in the south-west corner under the ring pins. The west edge is free for pins
only below the west macro column.


10. Power grid
==============

10.1 Structure
--------------

The chip's TopMetal2 drops onto the block at five points per rail on the north
edge, at 10, 30, 50, 70 and 90% of the die width. Each point holds a VDD pin and
a VSS pin on TopMetal1 side by side, VDD to the west. These ten pins are the
block's only supply pins.

The grid has Metal1 followpins, Metal5 horizontal straps, a Metal5 grid over
every SRAM that joins its Metal4 pins (VDD!, VDDARRAY! and VSS!), TopMetal1
vertical straps over the whole core and via stacks at every crossing. TopMetal1
runs only north to south and TopMetal2 belongs to the chip, so current spreads
sideways from the taps through a band of wide Metal5 straps along the north
edge. The first cut has 16 um TopMetal1 straps at about 100 um pitch per rail
and 52 um of Metal5 per rail in the north band. The band is checked against the
Metal5 maximum density of 60% in every 200 um window. The strap pitch over the
south band is then set from the IR map, because the stream logic that switches
hardest is farthest from the taps.

10.2 Peak power
---------------

Peak draw is three-erasure decode of random data with the solve overlapping the
next tile's accumulation, which keeps every macro and both sets busy. A bank
that reads and writes once per slot makes one access per cycle. The estimate is
built from the typical-corner macro energies listed below, so it is an estimate.

==============================  =======================================  ========
Consumer                        Basis                                    Power
==============================  =======================================  ========
Accumulating set                4 x 512x64 at 74.5 pJ, 2 x 256x64 at     49 mW
                                56.5 pJ, per cycle at 120 MHz
Draining set                    same accesses                            49 mW
Solver store                    2 x 256x64, up to one access per cycle   14 mW
Logic and clock                 estimate                                 60 mW
Total                                                                    172 mW
==============================  =======================================  ========

The energies per access are 68.9 pJ (read) and 80.0 pJ (write) for the 512x64
macro and 49.6 pJ and 63.4 pJ for the 256x64 macro. At 1.25 times peak the
block draws 215 mW, about 180 mA per rail at 1.2 V and 36 mA per tap. The
power for sign-off is computed from the activity of the testbench's sustained
three-erasure decode run, windowed on the steady state.

10.3 Drop budget
----------------

The limit is 24 mV (2% of 1.2 V) per rail at 1.25 times peak power, shared as
listed below. Static drop is linear in load current, so the sign-off limit of
1.6% at the workload's own power is the same limit.

==========================================================  ========  =================
Part                                                        Budget    First-cut estimate
==========================================================  ========  =================
North Metal5 spreading band                                 5 mV      4.7 mV
TopMetal1 straps, north to south                            8 mV      7.8 mV
Local: TopVia1, Metal5, via stacks, rails or macro Metal4   6 mV
Margin                                                      5 mV
Total                                                       24 mV
==========================================================  ========  =================

The first-cut estimates are hand calculations over 1,780 um of strap and the
band's width, not an analysis. The block's budget starts at its tap pins, and
the chip's drop down to the taps adds to it.

10.4 Current density
--------------------

Current must stay under 70% of the DC current limits of the technology LEF at
1.25 times peak power. The resulting limits are listed below.

===================  =============
Layer or cut         Limit (70%)
===================  =============
TopMetal1            10.5 mA/um
Metal2 to Metal5     1.4 mA/um
Metal1               0.7 mA/um
TopVia1              0.98 mA per cut
Via1 to Via4         0.28 mA per cut
===================  =============


11. Timing budgets
==================

Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV derates and
0.25 ns of setup uncertainty. Hold is checked at the slow and fast corners with
0.05 ns of uncertainty. A core_clk cycle holds a flop's clock-to-output plus
about 12 to 15 gate levels. The budgets are derived below.

====================================  ==================  ======================================
Path                                  Derivation          Budget
====================================  ==================  ======================================
Stream input to first register        8.333 - 3.3 - 0.25  4.78 ns of wire and setup
Register to stream output             8.333 - 3.3 - 0.25  4.78 ns of clock-to-output and wire
out_ready to load enable and pointer  8.333 - 3.3 - 0.25  4.78 ns with its buffer tree
SRAM read, A_DOUT to read register    8.333 + 0.5 - 0.25  8.58 ns against 7.07 ns derated access
Ring ports                            40 - 18 - 0.25      21.75 ns inside the block
Scan ports in shift                   50 - 20 - 0.25      29.75 ns inside the block
Crossings                             maximum delay       8.0 ns
====================================  ==================  ======================================

Port delays are set with at_mean_arrival. The limits file of the specification
binds the periods, uncertainty and port budgets per mode. Every timing exception
carries a written reason in the constraints. Signal routing stays on Metal1 to
TopMetal1.


12. Size
========

The cell estimate by unit is listed below. The first synthesis counts the cells,
and OUTBUF_DEPTH is then set within 4 to 12 to come nearest to 31,000 cells,
each entry being worth about 300 cells. Every depth in the range serves the
function, because the buffer absorbs the hub's back-pressure before the solver
stalls, and throughput with out_ready high is the same at every depth.

====================================  ===========  ===========  ==================  =============
Unit                                  Flops, plan  Cells, plan  Cells, synthesized  Cells, placed
====================================  ===========  ===========  ==================  =============
u_input                               600          2,500        not yet run         not yet run
u_fanout                              520          1,000        not yet run         not yet run
Syndrome units, with bank-port muxes  1,700        7,500        not yet run         not yet run
u_solver                              1,000        5,000        not yet run         not yet run
u_output (8 entries)                  1,300        3,500        not yet run         not yet run
u_mbist and 14 collars                1,000        3,500        not yet run         not yet run
u_ring and crossings                  700          2,500        not yet run         not yet run
Synthesis buffers and inverters       0            5,500        not yet run         not yet run
Total                                 6,800        31,000       not yet run         not yet run
====================================  ===========  ===========  ==================  =============


13. Results
===========

The targets and the measured results are listed below. A result is entered only
from a run of the testbench, the flow or the sign-off command.

=====================================================  ====================  ============
Figure                                                 Target                Result
=====================================================  ====================  ============
tile_cycles, sustained encode                          8,704 cycles at most  not yet run
tile_cycles, sustained three-erasure decode            8,704 cycles at most  not yet run
solve_cycles, worst of both sustained runs             8,704 cycles at most  not yet run
Worst-case solve over 680 data triples, model          8,704 cycles at most  not yet run
Setup slack at the slow corner, every mode             0 ns or more          not yet run
Hold slack at the slow and fast corners, every mode    0 ns or more          not yet run
Utilization after repair                               54%                   not yet run
Peak power, sustained decode window                    172 mW estimate       not yet run
Static IR drop per rail at the workload's power        1.6% or less          not yet run
Strap and via current at 1.25 times peak               70% of limit or less  not yet run
Macro clock offset, slow corner                        about 0.5 ns          not yet run
DRC and LVS                                            clean                 not yet run
=====================================================  ====================  ============
