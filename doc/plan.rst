===============================
Gentian-EC Design Specification
===============================

Gentian-EC is the triple-parity erasure-code engine of the satellite
mass-memory array controller. It protects a stripe of 17 data columns, one per
flash module, with a row parity and two diagonal parities, and it can recover
any three of the 20 columns. The block is built in IHP SG13G2, runs its datapath
on core_clk at 120 MHz and its register ring on ring_clk at 25 MHz, and holds
14 SRAM macros and the standard cells counted in section 12, placed flat as one
level, gentian_ec.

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
u_input            gentian_input          input register, 20 column counters of 9 bits, tile and mode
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
anti-diagonal). SRAMs, synchronizers and clock gates are used only
through their wrappers (gentian_sram_256x64, gentian_sram_512x64,
gentian_sync, gentian_reset_sync, gentian_clock_gate). The BIST collars sit
inside the SRAM wrappers.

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
511 of each diagonal bank are spare, and the solver uses words 272 to 288 of
them (section 5.1).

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
1     index register: addresses, set bit, family enables, column counters
2     unit address registers, u_fanout stage 1 for the data, same-address flags registered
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

The input stage holds one input register, not the two-entry skid buffer of the
plan. in_ready is registered and high at most every second cycle, so the cycle
between two accepting edges is enough to decide the next in_ready, and a second
entry would never be used. The only beat that waits is the first beat of a new
tile after a tile or mode change, and it waits in the input register. The
same-address compare takes the index register and the previous-slot register,
and its flags are registered at edge 2, so the address arithmetic and the
compare fall in separate cycles.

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
Diagonal syndromes, sets A and B    RM_IHPSG13_1P_512x64_c2_bm_bist        4      272, and 17 for the solver
Anti-diagonal syndromes, A and B    RM_IHPSG13_1P_512x64_c2_bm_bist        4      272, and 17 for the solver
Solver store                        RM_IHPSG13_1P_256x64_c2_bm_bist        2      256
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

The solver works on the drained set one beat at a time. For each beat b = 0
to 15 it runs a short chain of passes over the three banks and its own store,
and it keeps the adjusters, running sums and chain values of that beat in three
128-bit registers. When all 16 beats have been solved it returns the erased
columns row by row. Every pass uses at most one access per bank per cycle, read
data returns three cycles after the request, and a pass that writes is followed
by a drain of 4 cycles. The first request is issued 26 cycles after tile_end,
which covers the wait of 8 cycles of section 3.4.

With Sr, Sd and Sa the row, diagonal and anti-diagonal syndrome elements,
encode returns P[i] = Sr[i], Q[i] = Sd[i] ^ Sd[16] and R[i] = Sa[i] ^ Sa[16].

For three erased data columns r < s < t, with u = s - r and v = t - s, each
beat takes the three passes listed below.

=====  =====  ===========  ===================================================================
Pass   Steps  Cycles each  Function
=====  =====  ===========  ===================================================================
CROSS  17     2            builds the cross prefix sums H(k) along a = u - 1 + k x v and
                           writes H(1) to H(16) to words 273 to 288 of both diagonal banks,
                           forming D16 alongside, so that E = D16 ^ A16 comes out as H(17)
RECUR  16     1            x_s[(2j + 2)u - 1] = x_s[2ju - 1] ^ H(k) ^ H(k + n), with E added
                           when n plus the wrap of k + n is odd, k = 2nj, written to the
                           solver store
PEEL   16     2            zig-zag over rows and diagonals, which writes r into the row bank
                           and t into the anti-diagonal bank in place, while s stays in the
                           store
=====  =====  ===========  ===================================================================

Indices are taken modulo 17, and the recurrence starts from the imaginary row
16, which is zero. n = u / v mod 17 is found by a 17-cycle search. Each H(k)
lives in the spare words only for the beat that built it, and part of the
prefix sums is held in a register, so no intermediate of 272 words split over
both diagonal families is needed. Words 272 to 288 are the only spare words in
use.

The other tile classes reuse the same datapath with the passes listed below.

===================================  ========================================================
Erased columns                       Passes for each beat
===================================  ========================================================
none (zero-erasure check)            CHECK, one family per slot
parity only, and encode              FIX for a lost Q or R in place, with P taken from the
                                     row syndrome
one data column, P present           FIX for a lost Q or R, with the column taken from the
                                     row syndrome
one data column, P lost              LINE on the diagonal family (the anti-diagonal family
                                     when Q is lost too), then FIX for a lost Q or R
two data columns, P present          SUM and ZIGZAG on the diagonal family (the
                                     anti-diagonal family when Q is lost), then FIX for the
                                     lost Q or R
two data columns, P lost             SUM, RCHAIN and TPASS
three data columns                   CROSS, RECUR and PEEL
===================================  ========================================================

TPASS writes t in place with a stride of -t, so every write lands on a word that
was read one step earlier. Each returned beat is the XOR of at most one word
from each memory. Each bank is cleared as soon as no later column reads it, and
the clear of the last bank follows the return. A zero-erasure tile is compared
word by word as given in section 2. A discarded tile is only cleared, and the
solver also discards a tile whose erased columns disagree with its mode, or an
encode tile that lacks a data column.

5.2 Budget
----------

The worst case must finish, with out_ready held high, within the 8,704 cycles
of the next tile's input. Every one of the 680 triples of data columns takes the
same time. The case reported is (14, 15, 16), and (0, 1, 11) and (11, 14, 16),
the worst patterns for direct evaluation, take as long. The model figures come
from ``python3 model/gentian_model.py --check``. The solver unit bench
(tests/solver/run) compares the last push and the cycle at which the set is
free with the model for every case, cycle for cycle, and all five of its runs
pass at commits b53eded and 562d761. The budget is listed below in cycles after
tile_end, with the planning estimate beside it.

==================================================  ===========  =====  ==================
Step                                                Estimate     Model  RTL unit bench
==================================================  ===========  =====  ==================
Setup, tile_end to the first request                             26     not measured alone
Middle column with the adjusters, CROSS and RECUR   2,350        928    not measured alone
Outer columns, PEEL                                 1,550        576    not measured alone
Return of 768 beats at one per cycle                780          768    not measured alone
Read latency of the last returned beat                           3      not measured alone
Last push                                                        2,301  2,301
Clear of the anti-diagonal bank after the return    280          269    not measured alone
Set free                                            about 5,000  2,570  2,570
==================================================  ===========  =====  ==================

The worst case leaves 6,134 of the 8,704 cycles. It reads the row bank 1,024
times, each diagonal bank 768 times and the store 752 times. The figures of the
other classes are listed below.

=====================  =========  ========
Class                  Last push  Set free
=====================  =========  ========
Encode                 2,013      2,282
Zero-erasure check     none       1,114
Discarded tile         none       298
=====================  =========  ========

The model check runs every one of the 1,351 patterns of up to three erased
columns, an encode tile, a discarded tile, a clean zero-erasure tile and a
zero-erasure tile with one bit flipped in each column in turn, and it passes.
With ``--flip`` one bit of the row bank is flipped before each solve, and the
check exits with status 1, flagging 1,347 of the 1,351 patterns.

The output buffer holds OUTBUF_DEPTH entries, and the solver keeps a credit
count that starts at that depth, so it never pushes into a full buffer. The
depth is chosen in section 12.2.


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

core_clk is a quarter of the stripe buffer's 480 MT/s DDR rate. Up to release
1.1.1 the design had no clock gates, so every register was clocked straight
from the tree. Release 1.2 gates the register groups that the decode workload
leaves idle (section 6.1.2).

6.1.1 Clock trees
^^^^^^^^^^^^^^^^^

Each clock has its own tree, built after placement within the library's fanout
limit of 8, so every leaf buffer drives at most 8 registers. The SRAM clock
pins (A_CLK and A_BIST_CLK share one net in each wrapper) are taken off the
tree before it is built. Each macro then gets its own sg13g2_buf_8 at its clock
pins, fed over a wire of its own by a second sg13g2_buf_8 placed at the core_clk
tree net whose arrival comes nearest 0.5 ns (slow corner) ahead of the mean
register arrival. The feed buffer keeps that wire, up to 800 um long, off the
register tree. The macros are then clocked about
0.5 ns ahead of the registers that load their read data, which gives the read
path its slack and covers part of the macros' input hold. The trees are listed
below, with their structure from run r07 and their routed arrivals from run r09
at the slow corner.

=========  ===============  =========  =================  ==============  ==========
Clock      Register leaves  Buffers    Buffers on a path  Mean arrival    Skew
=========  ===============  =========  =================  ==============  ==========
core_clk   6,209            1,165      17 to 18           3.04 ns         0.85 ns
ring_clk   615              109        6 to 7             1.20 ns         0.31 ns
=========  ===============  =========  =================  ==============  ==========

The offset is set by the macros' input hold, not by the read path. At the slow
corner an SRAM samples A_DIN up to 1.05 ns and A_ADDR up to 0.85 ns after its
clock, and the registers that drive them sit at the pins, so their data changes
about 0.35 ns (one clock-to-output) after the register leaves' edge. Clocked
0.5 ns early, a macro input needs about 0.2 ns more and the 0.1 ns hold margin,
one sg13g2_dlygate4sd3_1. Clocked with the leaves it would need about 0.7 ns,
two or three. The read path alone would leave about 1.0 ns without the offset
(8.083 ns against 7.07 ns). Run r11 inserted 1,137 delay cells after the tree,
760 of them at A_DIN, 102 at A_ADDR and 116 at A_BIST_ADDR, against a worst
hold of -0.417 ns before repair.

With the read registers at the pins the read path no longer needs the
offset. make macro_timing on run r18's final database gives each macro's
read path 1.03 to 2.72 ns of slack at slow with offsets of 0.16 to 0.55 ns,
so without the offset it would keep at least 0.80 ns. The macros' inputs do
need it. At fast, where the offsets are 0.20 to 0.24 ns, A_DIN hold has 0.10
to 0.15 ns of slack with one sg13g2_dlygate4sd3_1 on 761 of the 896 A_DIN
pins, so without the offset most of them would need a second one. The offset
therefore stays at 0.5 ns, and the hold repair's one delay cell per input is
the expected result (run r18: 761 at A_DIN, 97 at A_ADDR, 68 at A_BIST_ADDR,
5 at the enables and 512 between registers).

The core_clk tree's skew target at the slow corner is 0.4 ns, about 5% of the
period. The tree gave 0.16 ns on placement estimates (run r07), and the target
leaves room for the routed wires of 17 to 18 buffer levels. The routed skew
of run r09, 0.85 ns, misses it, because its clock nets detoured at the
congested mouths. The trunks between clock buffers in the centre column are
routed at double width and spacing from run r12 on, and every trunk after
trial r15f. Up to then trunks with a pin in a macro column
kept the default rule, since the mouths of run r12 had no track to spare;
on the default rule they ran on Metal2 and Metal3 in the dense channels, and
run r14's macro-column leaves came 0.5 to 0.75 ns later routed than placed,
against 0.4 ns in the centre. With the rule on every trunk the leaves' spread
after the detailed route at slow fell from 1.00 to 0.75 ns on run r14's
placement (trial r15f), which still misses the target. Up to trial r17b the
macros' buffers hung on the tree nets directly, and their wires to the east
macros, 400 to 1,000 um on one trunk net, made that branch about 0.15 ns late.
Placement estimates on the flow platform's layer figures show the routed
pattern (later leaves in the macro columns than in the centre): on run r16's
clock tree they gave 0.50 ns of skew, where its final route read 0.65 ns on
the nominal extraction, and with the feed buffers 0.34 ns, with every macro
offset between 0.43 and 0.58 ns and the SRAM clock pins' slew at 48 ps or
less (trial r17b). The tree builder also hangs a few registers (28 on run
r16's placement) on branch buffers one level short of the leaves, about
0.15 ns early; the clock tree stage gives each such group a leaf buffer,
which brought the estimate to 0.24 ns (trial r17c). Routed and extracted,
that tree read 0.363 ns of skew at slow with every macro offset between 0.43
and 0.55 ns, against 0.610 ns and five macros under 0.35 ns on run r17's
detailed route (trial r17c). What remains comes from
branch buffers that the tree builder places over macros and legalization
moves up to 215 um away, so that their leaves lie up to 700 um from them.
Run r18's detailed route passed at 0.331 ns and its antenna database failed
at 0.672 ns: the antenna stage gave seven trunks a diode after the detailed
route and routed them again around the finished wires, and their new wires
became their guides for the ECO routes (one macro's feed went from 0.073 to
0.235 pF). Route repair therefore puts a diode beside every buffer input on
a clock trunk before its final global route, so that no trunk is repaired
after the detailed route. Run r20 so read 0.240 ns on its detailed route and
0.254 ns on its final database, with every macro 0.435 to 0.542 ns ahead of
the leaves.
A third ECO round (flow/eco3.tcl) reads the slow extraction of the second
round's route, takes every core_clk leaf more than 0.37 ns after the earliest
one, and gives the buffer with the slowest output slew on its path the next
larger size, so that a tree net that routed far heavier than its estimate is
driven harder. In run r25 one tree net routed at 0.34 pF on an sg13g2_buf_8
and held its 15 leaves 0.08 ns after every other leaf. The same round puts a
buffer beside each SRAM input pin that is over its slew limit (section 9.4),
and first gives each buffer that drives an SRAM data input above 70% of that
limit a drive of at least 4, since the single-drive fanout buffers on the
BIST data gain a diode in every round and their slew moves with each route
(run r27: 0.489 ns before the last route, 0.6254 ns at sign-off). No routed
layout of that sizing has been measured. Only the cells that it changes move, and its route rebuilds the wires from
the guides as the other rounds do.

Every clock pin must stay under 150 ps at the typical corner. scripts/clock_report.tcl fails when the core_clk skew at the slow
corner exceeds 0.4 ns.

The SDC is read again once the trees are built, so that the port budgets count
from the mean clock arrival. scripts/clock_report.tcl reports the macro clock
offset, the skew and the insertion delay at both corners on the routed
database, each corner on its own scaled extraction, and judges the targets on
the slow one.

6.1.2 Clock gates
^^^^^^^^^^^^^^^^^

The sign-off power check of release 1.1, in the sustained three-erasure
decode, gives 116.83 mW: 44.29 mW in the SRAM macros, 34.02 mW in the 7,066
flops, 26.21 mW in the clock network and 12.31 mW in the other cells. Of the
flops' share, 28.65 mW is drawn at their clock pins, most of it by registers
that hold their value through a feedback mux. The register groups were
ranked by that power on the release's power report, and the load enable of
each large group was measured in decode_workload with a probe bound into the
bench, over three tile periods of the steady state (core cycles 9,035 to
35,145). A group is gated where its enable comes from a register or a short
cone and is high in well under half the cycles. The gated groups are listed
below with the expected saving, which is the clock-pin power and the leaf
clock buffers' share of each flop times one less the duty, less the gate's own
power, in the sign-off command's accounting.

==============================  =====  =====  ===============================  ============  ===========
Group                           Gates  Flops  Enable                           Duty          Saving (mW)
==============================  =====  =====  ===============================  ============  ===========
Output buffer entries           8      1,152  push into the entry              0.011         7.02
Syndrome macro write data       12     768    write-back, solver write, clear  0.25 to 0.27  3.66
BIST collar results             14     364    collar enabled, clear or check   0             2.59
Solver sequencer set-up         1      258    set-up state, take or tile end   0.003         1.75
Solver result registers         4      528    return push or destination       0.03 to 0.09  2.96
Register file status copies     1      545    status load (ring_clk)           0.17          0.69
Syndrome clear engines          3      29     clear start, busy or reset       0             0.19
Status source held data         1      22     start of a transfer              0.035         0.16
Configuration source held data  1      3      start of a transfer (ring_clk)   under 0.01    under 0.01
==============================  =====  =====  ===============================  ============  ===========

The solver result registers are its output data and tag, the adjuster, the
chain and the accumulator.

Together the 45 gates are expected to save about 19 mW, 16% of release 1.1's
power. Of that, about 13.1 mW are the gated flops' clock pins and 6.4 mW the
leaf clock buffers that the gated groups no longer toggle, less about 0.2 mW
for the gates themselves and 0.2 mW for data pins that toggle once their
feedback mux is gone. Feed buffers that the tree may add at the gates are not
counted. The sign-off command sums the Liberty's clock
pin power group that has no condition on top of the conditional ones, so it
counts a flop that holds its value at 5.17 uW where the conditional groups
alone give 2.60 uW. The target is the sign-off figure, so the savings are
given in its accounting. In the Liberty's own accounting the same gates save
about 13.9 mW.

The following are left ungated. The SRAM clock pins keep the macro clock
offset of section 6.1.1. Synchronizers and reset synchronizers are never
gated. The groups tied to the beat slot (the fan-out copies, head, index,
stage-one data and previous-beat registers) load in exactly half the cycles
and would save about 3 mW together, a second step if the first falls short.
The input column counters and the output register have enables that run
through long cones (0.73 ns and 0.68 ns of setup slack at slow today, the
second from the out_ready port). The SRAM read registers, the collar bus
registers, the solver's pipes and bank addresses and its write data load in
every cycle today and would need a new enable.

Every gate is a gentian_clock_gate, which instantiates the kit's
sg13g2_slgcp_1 with its test enable SCE on test_mode, so that every gate is
open in scan shift. The collar results' gate is also open while the collar is
enabled, so that memory BIST runs on plain registers. A gate whose registers
have an asynchronous reset is open during reset as well: a reset that is low
from the first instant of a simulation gives no falling edge, and the
registers behind a closed gate would otherwise never take it (every bench
run failed without this). Synthesis still infers no gate.

Left on the clock, the tree builder takes the 43 core_clk gates' clock pins
for macro sinks and builds one early tree for them from the root: on
placement estimates their clock pins are about 0.8 ns after the root, and
each gate is clocked about 1.3 ns ahead of the registers that launch its
enable, which the enable's setup check loses (trial cg1, case R20 of the
design review). The clock tree stage therefore takes every gate off the
clock before the tree is built. One tree builder call builds both clocks'
register trees and a tree below each gate, rooted at the gate's output. Each
gate is then fed by a buffer of its own, placed at the driver of a register
tree net, so that the wire to the gate loads the feed buffer and not the
tree (hung on tree nets directly, the gates' wires spread the free leaves
over 0.38 ns at slow, run r23a). The tree net is the one whose arrival, plus
the feed's delay and the gate's own depth to its leaves, lines the gate's
leaves up with the mean of the free ones, with a tree net 100 um further off
costing as much as 0.05 ns of error. The feed is placed, measured and moved
up to three times, each gate keeps its best placement, and a gate still
early by more than 0.03 ns gets a second buffer ahead of its feed where that
brings it nearer. The SRAM feeds are placed first, on the free leaves' mean,
so that they take their tree nets before the gates. A gate whose group is
spread wide keeps a deep subtree and sits higher in the tree: on trial
cg10's placement estimates the output entry gates are clocked at about 1.4
to 1.6 ns and the collar result gates at about 2.0 to 2.1 ns, against a
free-leaf mean of 2.67 ns, which the enables' setup checks lose. By the own
clock report on the flow's wire estimates, core_clk's leaves then spread over
0.194 ns at slow (free 0.192 ns, gated 0.139 ns) and the macros are clocked
0.455 to 0.574 ns ahead. ring_clk's copies gate, with 545 leaves against 67
free ones, cannot be fed early enough: its leaves arrive about 0.3 ns after
the free ones. ring_clk has no skew target of its own, and its port
registers (u_ring.u_node) are free leaves. The trials are listed in
runs/cg_clock_gate_trials.rst.

Run r23 (make signoff of commit e19a4f6 from a clean clone) gives 98.59 mW
in the sign-off power check, 18.24 mW or 15.6% below release 1.1: flops 22.05
against 34.02 mW, clock network 20.17 against 26.21 mW, other cells 12.08
against 12.31 mW, macros unchanged, the gates themselves 0.12 mW. The gate
enables pass with +0.732 ns of setup at slow and +0.375 ns of hold at fast.
core_clk's skew at slow is 0.546 ns on the extraction, over the 0.4 ns
target. The free leaves alone spread over 0.336 ns, 1.75 times their spread
on placement estimates, and the 26 leaves behind u_syndrome_diag's bank A
high collar gate came last, 0.48 ns later than on the estimates: that gate's
feed, then an sg13g2_buf_4 alone, was routed over 1,495 um for 647 um of
distance (0.32 pF), where its twin in the same channel took 634 um
(runs/r23_clock_gate_run.rst). The double-width rule on the gate feeds did
not clear the first global route (run r24a). A stronger feed buffer at the
tree net loaded the tree nets with its input (trial cg11), and a feed in two
stages kept the estimates (0.207 ns, trial cg12) but the route repair stage's
global route did not clear its overflow (run r24). The feeds therefore stay
as in run r23, and each ECO round gives a core_clk gate whose latest leaf on
the extraction comes after the latest free leaf the next larger feed buffer
(flow/gate_feed_eco.tcl). On run r23's final database and extraction, an
sg13g2_buf_8 at the late gate's feed brought its leaves from 3.315 to 3.113
ns and core_clk's skew to 0.344 ns (runs/r24_gate_feed_run.rst).

On the same trial clock tree, OpenROAD's power report at the typical corner,
on placement estimates and with the activity of the decode workload's bench
run on that netlist, gives 96.2 mW against 114 mW for release 1.1.1's clock
tree stage by the same method (flops 22.6 against 34.6 mW). That is no
sign-off figure, which needs the routed database.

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

The latencies of the ring unit are listed below.

===========================================  ================================================
Path                                         Latency
===========================================  ================================================
Ring flit through the node                   sampled at ring_clk edge e, on ring_out after
                                             edge e + 1
CONTROL data flit to the core's copy         Gentian-EC Interface Specification, section
                                             4.3
COMMAND data flit to the core's pulse        one core_clk cycle more than CONTROL
Status words to the register file            one word every 6 ring_clk cycles (240 ns) over
                                             35 words, a period of 8.4 us
===========================================  ================================================

The order of the status words and the time in which a change in the core can be
read are given in the Gentian-EC Interface Specification, section 4.4.

6.3 Resets
----------

Each reset is asserted at its pin at any time and passes through its own
gentian_reset_sync, a chain of three flops. In functional mode the pin must be
sampled low on two edges of the domain's clock. The early output early_rst_n
then falls and clears in_ready and out_valid (core) or ring_out_valid (ring)
through their D inputs, and the logic reset follows one edge later, so no
handshake output changes asynchronously. On release both outputs rise after the
second edge that samples the pin high, and the logic takes its first clock at
the third edge. test_mode bypasses both synchronizers.

The minimum reset lengths given in the Gentian-EC Interface Specification,
section 7.1, are derived from the crossings. Two low samples take 80 ns on
ring_clk. After a reset has dropped the request of an open handshake, a stale
acknowledge can still arrive up to about 153 ns later (8 + 2 x 8.33 + 8 + 3 x
40 ns: the crossing, the core synchronizer, the crossing back and three ring_clk
edges). A word can be lost only when a new request follows within about 121 ns
of the request that fell. Four ring_clk periods (160 ns) cover both, and the
core reset adds 8 core_clk cycles so that the ring side sees the request of an
open handshake drop. In the ring unit bench, with 7.5 ns of skew between the
bits of the held data, resets shorter than about 70 ns gave mixed words and
resets shorter than 100 ns lost words. No word was mixed or lost from 100 ns up.

A core reset alone discards every tile in flight, resets the core's copy of the
configuration and sets a core-level configuration_needed. The ring side sees
it through a synchronizer and resends every configuration word from the first.
The core clears configuration_needed after the last word, and in_ready rises
only when that resend and the bank clear are both done. A ring reset alone
returns the ring node and register file to their defaults, and the ring side
resends only when configuration_needed is high, so stream traffic continues on
the core's copy. The state of every output is given in the Gentian-EC Interface
Specification, section 7.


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
ends on the first stage of a synchronizer. Clock gates are open while
test_mode is 1, and the SRAMs are held deselected during shift. Shift runs at
20 MHz.

8.2 Memory BIST
---------------

u_mbist runs March C- on every macro through its BIST port at 120 MHz, started
and read through the ring. It runs the macros in two groups of seven (low halves,
then high halves), so that its draw stays below the functional peak that sizes
the grid. The controller broadcasts the operation, address and data background
to the collars of one group, and each collar expands them locally, compares
every read with the expected word (sticky fail flag, first failing address) and
compacts the read data in a 16-bit MISR as described in "UART with BIST",
section 3.3.2, with the feedback polynomial x^16 + x^12 + x^3 + x + 1
(Gentian-EC Interface Specification, section 6) rather than the taps of that
document's table 3.1. The results leave each channel as one 16-bit word. The status
word index selects one collar and the kind of word (signature or fail
address), and the collars of a channel pass the selected word along a
registered chain from set A to set B, so 16 result wires and the two fail
flags cross the mouth in place of 52. The word settles three cycles after
the index moves, and gentian_ring_core asserts that a status word is taken no
sooner than four edges after the one before. BIST starts only when no tile is in the block, and both sets are
cleared after it. A start that finds the block idle is held for 7 arming cycles
before the first macro access and is dropped if a tile appears in that time,
because in_ready falls only within two cycles of the start and a beat accepted
before then shows as a tile in the block. The sequence, the start rule and the results are given in the
Gentian-EC Interface Specification, section 6.


9. Floorplan
============

9.1 Outline
-----------

Utilization is (standard-cell area + macro area) / core area, measured on the
placed design after repair, without fill, decap or tap cells. The outline was
fixed from the first synthesis of the whole RTL at commit 4a6a12d, with the
figures listed below.

==================  ===============================  ======================
Quantity            Derivation                       Value
==================  ===============================  ======================
256x64 macro        784.48 x 118.78 um               93,181 um^2
512x64 macro        784.48 x 191.34 um               150,102 um^2
Macro area          6 x 93,181 + 8 x 150,102         1,759,900 um^2
Standard-cell area  first synthesis, after repair    754,300 um^2
Core area           (0.7543 + 1.7599) mm^2 / 0.54    about 4.66 mm^2
Core outline        3:2 die with margins of 10.08    2,649.6 x 1,757.7 um
                    and 11.34 um, on whole sites
                    and rows
==================  ===============================  ======================

The long edge is south.

The outline is fixed at RTL freeze. The die (2,669.76 x 1,780.38 um), the core
(2,649.6 x 1,757.7 um), every signal pin box and the ten supply taps are
written to the pin definition, constraints/gentian_ec.pins, by
scripts/pin_definition.tcl, and the target check holds every later layout to
that file.

9.2 Macro columns
-----------------

Each 64-bit half of the datapath is independent, so the macros form two
columns, flush with the west and east core edges. The west column holds bits 0
to 63 of every bank and the solver's low macro, and the east column bits 64 to
127 and the solver's high macro. From north to south a column holds the
diagonal pair, the anti-diagonal pair, the row pair and the solver macro. In
each pair, set A is placed above and set B below a bit-slice channel of
120.96 um (32 rows), so that both face their pins into it. Bit k of both macros lies at the
same x, and its read registers, forward mux, XOR, write data register and BIST
collar sit under their own pins. The solver macro at the foot faces its pins
south. Orientations are R0, MX, MY and R180, and no macro is rotated by 90
degrees.

A column is 2 x (2 x 191.34 + 120.96) (the diagonal pairs with their channels)
+ (2 x 118.78 + 120.96) (the row pair) + 118.78 (the solver macro) plus three
back gaps of 7.56 um, 1,507 um, or 1,518 um on the row grid. That leaves
238 um below the solver macro at the south corners. The two columns take
2 x 784.5 um of the width and leave a centre column of about 1,080 um.

With the bit-slice logic fenced into the channels and the BIST results passed
out as one word a channel, a mouth carries 314 to 363 nets (run r12): 64 beat
bits in, about 64 read bits out, the solver write bits, about 70 control wires
and about 50 BIST bus and result wires. A gcell of 7.2 um holds 17 tracks on
each of Metal3 and Metal5, and the global route keeps 30% of Metal3 and 5% of
Metal5 for the detailed router, so a gcell row offers about 28 horizontal
tracks and a channel of 122.4 um about 470 at its mouth. Inside the channels,
within 60 um of each mouth, the core grid has no stack from the rails to the
TopMetal1 straps (section 10.1), since each stack there took one Metal3 and two
Metal5 tracks of its gcell row. With 40% of Metal3 and 15% of Metal5 held back
and the stacks in place, the gcells just inside the mouths were filled to
within a track of their capacity and the route after repair overflowed (run
r12); with both changes it has none (run r13). Wider channels (143.64 um) did not relieve it in a trial (run
r11), because the narrower corners then overflowed at their own exit.

9.3 Channels and logic
----------------------

Every channel opens on its inner end into the centre column, so no bus crosses a
macro between a channel and the logic. A channel carries 64 beat bits in, 64
read bits out, 64 solver write bits in, its control wires and the BIST bus and
results, whose measured count sets the channel's width (section 9.2).

The centre column holds the fan-out registers (each branch ends at its channel's
mouth), the solver's sequencer and XOR network (bits 0 to 63 against the west
column, 64 to 127 against the east), u_mbist and the crossings. u_input and
u_output are bit-sliced along the south edge under their pins. The ring pins'
registers sit in the south-west corner under the pins, and the rest of u_ring
at the south-west of the centre column, since most of its nets run to the
core's logic. The west edge is free for pins
only below the west macro column. The channels in the trial global route are
reported in the Gentian-EC Design Review, section 2.

Global placement holds this arrangement with exclusive regions, which
flow/channels.tcl builds by query from the macros. A channel's region spans the
gap between its two macros' keep-outs and holds the cells on the macros' own
signal nets, the registers of their wrappers, every cell whose loads all lie in
the channel (forward mux, XOR, write data and address registers, collar logic)
and every cell whose inputs all come from it (the solver read mux). A south
corner's region spans the store's width from the core's south edge to the
store's keep-out and holds the store's own logic and the registers of the
pins on the corner's edges (stream bits and, in the west, the ring and test
pins). Every other cell is kept
out of the regions, so the solver's datapath is placed in the centre column
against each macro column and its buses reach the channels through their
mouths. A register that drives the store and the banks' write muxes belongs to
no region. A corner's region grows only three levels of logic from its pins, so
the output buffer entries of the corner's stream bits stay in the centre
column, and the fan-out registers whose loads all lie in one channel are
placed in that channel. The regions are removed once global placement is done,
so that the repair and hold buffers added later stay beside the pins they
serve.

9.4 Placement and routing
-------------------------

The placed and routed figures of the flow are listed below, at the slow corner
with 5% derates and 0.25 ns of setup uncertainty.

=====================================  ==========================================  ==============
Figure                                 Value                                       Run
=====================================  ==========================================  ==============
Utilization after placement repair     54.43% (target 54%)                         r06
Placed setup WNS, ideal clocks         +0.99 ns                                    r06
Global-route overflow                  58 gcell tracks at the row channels'        r07
                                       mouths
Setup WNS at global route, after       +0.76 ns, hold +0.10 ns                     r08
repair
Detailed-route violations              1,549 after four passes, stopped            r09
Utilization with bit-slice fences      54.51%                                      r11
Global-route overflow with fences      222 gcell tracks, 161 of them in the gcell  r11
                                       column just inside the mouths
Global-route overflow with the BIST    0 on a short route, 168 after repair, in    r12
result chain                           the gcell columns just inside the mouths
Global-route overflow with the mouth   0 at the global route stage and after       r13
stacks out and the new reserve         repair
Detailed-route violations              0 after nine passes                         r13
Setup WNS after the ECO, sign-off      -2.40 ns (823 endpoints), hold +0.018 ns    r13
extraction
Utilization, routed                    57.39%                                      r13
Setup WNS after the ECO on read-back   -0.947 ns (157 endpoints), hold +0.042 ns   r14
parasitics, sign-off extraction
Utilization, routed                    57.16%                                      r14
Setup WNS after both ECO rounds of     -0.420 ns (21 endpoints), hold +0.107 ns,   r15g (trial)
the chain, sign-off extraction         one net over the antenna rule
core_clk leaves' spread after the      0.749 ns at slow (1.003 ns with the rule    r15f (trial)
detailed route, rule on every trunk    on centre trunks only)
Setup WNS after the detailed route,    -3.49 ns, TNS -723.55 ns                    r16
extraction read back, route repair
on the LEF's layer figures
The same, route repair on the flow     -0.89 ns, TNS -11.77 ns                     r16b (trial)
platform's layer figures
=====================================  ==========================================  ==============

Every bus that leaves a channel turns at its mouth. Up to run r12 the overflow
lay in the gcell columns just inside each macro column's inner edge, over the
whole height of each channel, where two TopMetal1 straps stand (VDD at 766.28
um and VSS at 819.68 um beside the west mouth at 794.56 um, VSS at 1,887.68 um
and VDD at 1,834.28 um beside the east mouth at 1,874.88 um). Each rail stack to
such a strap blocks one Metal3 and two Metal5 tracks of its gcell row. A trial
with those stacks removed left the overflow of run r11 (222 tracks) as it was,
since its channels carried about 20 BIST wires more. On the traffic of run r12
each of two changes alone clears the route after repair: the stacks taken out
within 60 um of each mouth, or 30% of Metal3 and 5% of Metal5 held back in
place of 40% and 15% (run r13). The flow takes both, so that the mouths keep a
margin of about a quarter of their tracks, and the detailed route then ends
with no violation.

The ECO repairs on the routed database's extraction, written as SPEF and read
back for each corner, with the capacitances times 1.12 at the slow corner and
0.88 at the fast corner, the spread that sign-off gives the nominal rules file.
Up to release 1.1.1 the fast corner's copy was read at 0.786 times nominal:
the session scaled the slow copy first and then applied 0.88 / 1.12, but
adjust_rc scales the extraction as extracted, not its last scaled state. The
ECO's hold repair at the fast corner therefore saw 11% less wire capacitance
than sign-off, whose hold check passed on its own extraction. Each corner now
takes its own factor (on run r22's final database the fast copy holds 724.38
pF against 823.16 pF nominal). The hand-off SPEF views are scaled from the
nominal extraction directly.
Timing on the extraction held in the session read run r13's worst path with
+4.25 ns, against -1.93 ns from the same extraction read back and -2.40 ns at
sign-off, so the ECO of run r13 repaired nothing that mattered. Read back and
scaled, the antenna stage's database of run r13 reads -2.54 ns on 930
endpoints before the ECO, and the ECO's resizing alone brings it to -0.33 ns
on 16 endpoints before its new route (trial r14a). Read back, the extraction
leaves the resizer without a parasitics source, so up to run r16 the nets
that a repair changed were timed with no wire and every buffering move failed
(RSZ-0075). The ECO now sets placement estimates on the flow platform's layer
figures as the source once the extraction is read, so the changed nets are
estimated and every other net keeps its extraction (trial r17a). Its
repair_design has no wire length limit, since the extraction gives every net
its real slew and load, and with route repair's 600 um limit the buffers that
it put along Steiner trees over the macros were moved up to 242 um by
legalization after timing repair had judged them (trial r17e).

The ECO runs in two repair rounds and a third round for late clock branches
and SRAM pin slew (section 6.1.1), each in two stages. The repair stage
(flow/eco_repair.tcl) repairs on the read-back extraction inside an
incremental global route, so that only the nets of the cells that it adds,
resizes or moves get new guides, then removes every signal wire and keeps
the guides; the route stage (flow/eco_reroute.tcl) rebuilds every wire from
those guides in a session of its own and repeats the antenna rounds. The
first round works on the antenna stage's database, the second on the first
round's. Run r14's ECO routed the whole block from a new global route: its
repair took the flow's figure from -3.02 ns to -0.137 ns, and after that
route sign-off read -0.947 ns. A detailed route that keeps some stored wires
stops on wires that end on off-grid pins (DRT-1010, trials r14c, r15a and
r15c), so none is kept. The rebuilt route gives back 0.5 to 0.8 ns of what
each repair reaches (runs r17 and r18).

A route of the touched nets alone, around the other nets' wires held as
special shapes in a session read from a DEF, kept more of the repair: -0.13
ns against -0.51 ns on the same first round (trial r18d), and -0.04 ns after
both rounds in run r19. Run r19's final database failed the sign-off routing
check, however (302 open nets, 15,471 Metal2 minimum-area markers), and its
extraction could not order the wire of core_clk (RCX-0114), which the held
route had kept from the antenna stage, where the same warning stands. The
held wires are those that the repair session saved after its extraction had
reordered them in place, which drops the router's patch rectangles; the
minimum-area markers follow from that, and the opens were not traced. The
flow keeps the rebuilt route until the held nets keep the wires that the
router wrote (runs/r19_held_eco_run.rst).

The ECO's setup repair swaps no pins, since a swap hands both nets from their
extraction to a placement estimate, which read 0.072 pF for a net that routed
at 0.111 pF (trial r18d). After it, each gate that the library has in one
size only and that drives 50 fF or more on one of the 200 worst paths under
the setup margin gets a buffer at its output (flow/slew_eco.tcl): such
gates, sg13g2_xnor2_1 and sg13g2_o21ai_1 among them, took 1.8 ns each on the
worst path of run r19. With both, the second ECO round on run r19's first
ECO route read +0.41 ns after its route, against -0.04 ns with pin swaps
(trial r19a).

The repair leaves the test and BIST enables free for the
slew, capacitance and fanout repair, here and in route repair, since the
functional case analysis holds scan_en's tree constant and repair_design then
leaves it: run r14's shift mode found a buffer of that tree driving 499 fF
against 300 fF, and trial r15d's 291 fF.

The estimates before extraction come from the technology LEF's layer
figures, which are about half as heavy as the extraction: run r14's route
repair database read +0.19 ns on them and -3.02 ns once routed (trial r15i).
Placement and the clock tree keep those figures, since with heavier ones
placement repair inserted 6,183 buffers and the first global route did not
clear its overflow (trial r15j). Route repair alone takes the flow platform's
per-layer figures, with the capacitances scaled by corner as the extraction
is (flow/layer_rc.tcl): it works on the global route itself and routes its
changes incrementally. On run r16's global route it repaired -2.08 ns with 137
buffers and 105 resized gates, its final global route had no overflow, and
the detailed route on it read -0.89 ns extracted, against -3.49 ns on run
r16's own route (trial r16b).

Every repair_design of the flow keeps each net 30% inside its slew limit and
20% inside its capacitance limit, the ECO rounds' included, so that no data
net on the final database comes near the Liberty's 2.51 ns slew limit.
scripts/slew_report.tcl fails on a data pin of the final database above 70%
of its limit at either corner.

repair_design, in the ECO, judges a net on the extraction but sizes its
driver on its own estimates, so it left single-drive buffers and scan flops
100 to 300 um from SRAM pins over the pins' 0.595 ns slew limit (17 pins in
trial r15g). Each ECO round therefore ends its repair with a slew repair on
the extraction itself (flow/slew_eco.tcl): a driver over the limit is sized up
to a drive of 4 where the library has one, else buffered at its output.
Where the route to a pin on the macro's far edge detours, that is not enough:
in run r25 nine A_DIN pins of the solver stores read 0.92 to 1.29 ns after
the second round, each on about 0.43 pF. The third round (section 6.1.1)
therefore buffers each SRAM input pin still over its limit 5 um outside the
macro edge that holds the pin, so that the long wire ends on a standard cell
input. After a detailed route, the first antenna round may add jumpers as well as
diodes, and later rounds add diodes only: in trial r15g a jumper of the first
round cut a Metal2 wire so that the next rounds' diodes never counted for the
gate (trial r16a).

The router's antenna check reads neither the gates nor the wires inside an
SRAM, so it repairs no net into an SRAM input or out of an SRAM output. An
address input's own wire inside the macro already gives a ratio of up to 70
on Metal2 (the SRAM LEF), and an SRAM output's driver protects the gates that
it drives only from the pin's layer up. Route repair therefore puts a diode
(sg13g2_antennanp) beside every SRAM input pin and beside every cell input
that an SRAM output drives, before the final global route
(flow/macro_diodes.tcl). A pin's diode takes the nearest row site outside the
macro edge and the detailed placement moves the other cells aside; each ECO
round adds a diode to any such pin or load whose net it has made. Run r27
placed 4,442 diodes for 3,964 SRAM input pins and 896 loads, every one within
25 um, and the legalization moved cells by 2.0 um on average (70.7 um at
most, the clock trunk diodes included).

The kit's KLayout antenna deck counts a diode or a driver on a net as soon as
any metal joins it. scripts/antenna_check runs the same deck on the final GDS
with a diffusion counted only from the metal layer that joins it, so that each
layer's area counts against the gate until then, the SRAMs' own gates and
wires included. A metal ratio up to 1.1 times the limit of 200 stands and is
listed; any higher ratio, any via ratio over its limit and any other antenna
marker fails. On run r27's layout after the antenna stage the check passes,
with two standard cell gates standing at 200.1 and 203.5. On its stage-12
layout with the SRAM diodes taken out it fails on 16 SRAM input pins, the
solver stores' long data inputs among them at up to 1,298 on Metal5.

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
vertical straps over the whole core and via stacks at every crossing, except
inside the channels within 60 um of each mouth, where the rails have no stack
and are fed from the next strap of their net, 106.8 um further on (section
9.4). A rail there carries some tens of microamperes, so the drop that this
adds is well under a millivolt. TopMetal1 runs only north to south and TopMetal2 belongs to the chip, so current spreads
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

Cut layers are judged per cut. The SG13G2 Process Specification, section 2.15
(Maximum Current Densities), gives the limits of Via1 to Via4 (0.4 mA) and
TopVia1 (1.4 mA) per via, and the technology LEF repeats them. The SG13G2
Layout Rules allow one cut size per via layer (0.19 um, and 0.42 um for
TopVia1), so the LEF's cut values are read per cut and never per um^2 of cut
area. Those limits hold for 11 years at 105 C, and the document gives no
derating to the 125 C of the slow corner, so the 70% figure is taken as it
stands at 125 C as well.

scripts/grid_current judges a Metal1 segment that lies on cell pin shapes alone
at the lesser of the solver's current and its cells' own current. The drop
solver joins every pin shape of a cell at one node, so it can route rail
current through a cell's supply stub that the followpin carries in the metal.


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
carries a written reason in the constraints.

Signals are routed on Metal2 to TopMetal1, inside the specification's Metal1 to
TopMetal1. Metal1 is left to the cells' pin access between the followpins.
TopMetal1 is kept, because it is the only vertical layer over the SRAMs, which
block Metal1 to Metal4, and the solver's buses and the clock trunks that cross
a macro column need it. TopMetal2 belongs to the chip.


12. Size
========

12.1 Cell count
---------------

The cells by unit are listed below, with the planning estimate beside the
synthesis of flow/synth.tcl at commit 900ccbf with OUTBUF_DEPTH 8. The
synthesized cell counts include tie cells, which are also counted separately
below.

====================================  ===========  ===========  =====  ======  ============
Unit                                  Flops, plan  Cells, plan  Flops  Cells   Area, um^2
====================================  ===========  ===========  =====  ======  ============
u_input                               600          2,500        585    2,870   47,379
u_fanout                              520          1,000        260    1,298   20,289
Syndrome units, with bank-port muxes  1,700        7,500        2,104  16,268
u_solver                              1,000        5,000        1,429  10,476  154,216
u_output (8 entries)                  1,300        3,500        1,318  6,785   108,405
u_mbist, plan with the 14 collars     1,000        3,500        68     284     5,161
u_ring and crossings                  700          2,500        715    3,814   61,662
Top level, by difference                                        3      24
Synthesis buffers and inverters       0            5,500
Total                                 6,800        31,000       6,482  41,819  619,272
Buffers and inverters, within units                                    3,392
Tie cells, within units                                                6,225
Total without tie cells                                                35,594
====================================  ===========  ===========  =====  ======  ============

The three syndrome units take 5,410, 5,429 and 5,429 cells (698, 703 and 703
flops, about 74,000 um^2 each). The collars sit inside the SRAM wrappers, so
they are counted in the syndrome units and in u_solver, and the u_mbist row
holds only the controller. The buffers, inverters and tie cells are counted
within the units. u_fanout maps to 516 flops from commit 7996e07 on, which keeps
its three copies as planned.

Every flop of the IHP library has a reset pin, so each flop without a reset
takes a tie cell on that pin. The registers that hold wide data have no reset,
which is why there are so many tie cells. The limits file of the specification
sets 62,000 cells, twice the planned 31,000, and the size check allows
synthesized logic cells up to 1.5 times that figure.

12.2 Output buffer depth
------------------------

OUTBUF_DEPTH is 8. The solver takes a credit when it issues the read of a
returned beat, and with out_ready high the credit comes back 8 cycles later, so
the return of one beat per cycle (Gentian-EC Design Review, section 1, case R9)
needs at least 8 entries. The depths were compared in
top-level runs outside the bench, because the bench cannot override parameters,
with the results listed below for a three-erasure decode.

=====  ============  ============
Depth  tile_cycles   solve_cycles
=====  ============  ============
4      8,704         3,070
6      8,704         2,560
8      8,704         2,306
12     8,704         2,306
=====  ============  ============

The tile throughput is the same at every depth, but solve_cycles is not. Depth
8 is the smallest that keeps the full return rate. Depth 4 would come nearer
31,000 cells but would halve the return rate. Each entry costs about 790 cells
(about 12,100 um^2), not the 300 cells of the estimate.


13. RTL freeze
==============

RTL freeze is declared at commit 21396ff, on the RTL of commit 83ab9f3. The
last RTL change, at commit 83ab9f3, split the zero-erasure check's 128-bit
reduction over a register stage after the placed design had missed setup by
0.73 ns (run r04). The runs since then (r05 to r08) asked for no RTL change:
the long solver read nets that missed setup at global route were buffered by
the repair on global-route parasitics. A later RTL change needs a reason from
a report, a review or a failing test.

The clock gates of section 6.1.2, for release 1.2, are an RTL change after
freeze. Their reason is the power report of release 1.1's sign-off run, in
which the flops' clock pins draw 28.65 mW of the 116.83 mW. They change no
port, no latency and no throughput, and the outline, the pins and the taps
stay as frozen.


14. Results
===========

The targets and the measured results are listed below. A result is entered only
from a run of the testbench, the model, the flow or the sign-off command. The
figures come from make signoff of commit 27d70df (run r26, on stages 01 to 17
of run r25, make signoff of commit 493e7d4 from a clean checkout), the sign-off
command's run in full and the own checks on its final database.

=====================================================  ====================  ===============================
Figure                                                 Target                Result
=====================================================  ====================  ===============================
tile_cycles, sustained encode                          8,704 cycles at most  8,704
tile_cycles, sustained three-erasure decode            8,704 cycles at most  8,704
solve_cycles, sustained encode                         8,704 cycles at most  2,018
solve_cycles, sustained three-erasure decode           8,704 cycles at most  2,306
Worst-case solve over 680 data triples, model and RTL  8,704 cycles at most  pass, section 5.2
Setup slack at the slow corner, func and mbist         0 ns or more          +0.617 ns
Setup slack at the slow corner, shift                  0 ns or more          +3.932 ns
Hold slack at the slow and fast corners, every mode    0 ns or more          +0.112 ns
Utilization after placement repair                     54%                   54.16%
Power, sustained decode window                         172 mW estimate       97.93 mW
Static IR drop per rail at the workload's power        1.6% or less          0.60% (VDD), 0.58% (VSS)
Static IR drop per rail at 1.25 times peak             24 mV or less         9.04 mV, 8.74 mV
Strap and via current at 1.25 times peak               70% of limit or less  30.7% at most (Metal1)
Macro clock offset, slow corner                        0.35 to 0.65 ns       0.470 to 0.592 ns
core_clk skew, slow corner                             0.4 ns or less        0.386 ns
DRC and LVS                                            clean                 clean, main and extra rules
=====================================================  ====================  ===============================

solve_cycles runs from a tile's last accepted beat to its last returned beat.
