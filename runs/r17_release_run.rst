=====================================================================
Run r17: make signoff with the ECO's parasitics source
=====================================================================

Run r17 is make signoff as one command in a clean clone of commit 4d142ec,
with build/ empty, on 14 route threads and 8 others, started at 13:34 UTC.
Commit 4d142ec adds to run r16's flow the route repair on the flow
platform's layer figures (commit e8386d4, trial r16b) and the ECO repair's
parasitics source (trial r17a below). Nothing was pulled into the clone
while it ran. The lock folder was made visible beside the clone before the
sign-off step, so that the lock check applies. Beside it ran trials r17a to
r17e on copies of databases, on one to six threads each; the changes that
they led to (commits 1d9b9fc, 74daa65, fd1dee9 and f8cd02e) came after the
run had started and are not in it.

How run r17 ran
===============

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
synthesis, 01 to    272 s     placement, as run r16
08
09_clock_tree       284 s     as run r16
10_global_route     81 s
11_route_repair     735 s     repair_design 2,561 buffers; setup -2.08 to
                              +0.105 ns with 137 buffers and 105 gates sized
                              up; 410 hold buffers; final global route 0
                              overflow, -0.08 ns, hold -0.04 ns (as trial r16b)
12_detail_route     1,739 s   0 violations; extracted and read back (a session
                              of its own): -0.89 ns, TNS -11.77 ns, hold
                              +0.05 ns
13_antennas         1,407 s   64 nets and 105 diodes, 7 and 15, then 0
14_eco              133 s     read back -0.91 ns, TNS -12.88 ns; repair_design
                              195 buffers (188 long wires), setup repair to
                              +0.104 ns with 5 buffers, 10 gates sized up and
                              24 pin swaps (no RSZ-0075), 52 hold buffers,
                              slew repair 2 sizes and 2 buffers; 265 cells
                              changed, largest legalization move 245.1 um
15_eco_route        3,873 s   0 violations; 29 antenna nets, then 0; after its
                              route -0.56 ns, TNS -3.78 ns, hold +0.06 ns
16_eco2             201 s     repair_design 25 buffers (24 long wires), setup
                              -0.565 to +0.115 ns with 16 pin swaps, 16 hold
                              buffers, slew repair 2 sizes; 43 cells changed,
                              largest move 236.7 um
17_eco2_route       2,730 s   0 violations; 14 antenna nets, then 0; after its
                              route -0.36 ns, TNS -3.00 ns, hold +0.09 ns
final               117 s     -0.36 ns, TNS -3.00 ns, hold +0.09 ns
==================  ========  ==================================================

Against run r16 the detailed route starts 2.6 ns better (route repair on the
platform's figures), and each ECO round's repair now buffers and sees the
wire of the nets that it changes. The first round's route still gave back
0.66 ns of the +0.104 ns that its repair reached, and the second round's
0.48 ns. After the first round's route the worst path ran from
u_syndrome_diag.solver_set_delay[2]_reg to u_solver.solver_out_data[1]_reg
through _52043_, a sg13g2_xnor2_1 (the kit's only size) driving 155 fF at
1.98 ns of slew, and an sg13g2_o21ai_1 driving 73 fF, with the capture clock
0.36 ns earlier than the launch clock; the second round repaired it with pin
swaps alone. Both rounds' legalization moved buffers that repair_design had
put on long wires over the macros by up to 245 um (trial r17e).

Sign-off
========

make signoff's full sign-off run on the final database ended SIGNOFF FAIL
with 27 checks passed, slack open and electrical failed. Electrical fails
only because it now passes under its pending row ("nothing fails under the
pending row gentian_ec:electrical: remove the row"), as crossings did in
run r14; the row is removed after the run. The lock check passed.

=====================================  =====================================  =====================================
Check                                  Run r16 (bc5c09b)                      Run r17 (4d142ec)
=====================================  =====================================  =====================================
Setup at slow, func and mbist          -1.084 ns on 141 of 16,248 endpoints,  -0.237 ns on 11 endpoints, 1.229 ns
                                       80.97 ns of misses                     of misses
Hold                                   +0.11 ns                               +0.100 ns
Pins over their slew limit             11 at slow, 0 at typical               none (electrical passes)
Antenna, clocks, routing, drc, lvs     pass                                   pass
Power                                  115.06 mW                              115.92 mW
ir                                     pass                                   pass, 0.73% worst drop (VDD)
Lock                                   not applicable                         pass
Own target check (final_check)         not run                                66 passed, 0 failed
scripts/clock_report.tcl               not run                                fails: core_clk skew 0.608 ns at
                                                                              slow, five east bank macros 0.294 to
                                                                              0.312 ns ahead, outside 0.35 to
                                                                              0.65 ns
scripts/grid_current                   not run                                passes: 10.95 mV (VDD) and 11.67 mV
                                                                              (VSS) at 1.25 times, Metal1 41.85%
scan_shift_sim                         not run                                passes, 8 chains, 1,908 cycles
=====================================  =====================================  =====================================

The worst path runs from u_syndrome_diag.solver_set_delay[2]_reg (clocked
through the east half of the tree, 3.105 ns) to u_solver.solver_out_data[1]_reg
(west half, 2.792 ns), so 0.31 ns of clock skew stands against it. Its two
slow stages are _62167_, a sg13g2_o21ai_1 driving 89 fF (1.12 ns), and
_52043_, a sg13g2_xnor2_1 driving 121 fF (1.25 ns); neither cell has a
larger size. The other ten endpoints are on the same cone (write_data,
check_bytes, accumulator, chain and adjuster bit 1 and bit 0 of u_solver).
The run's figures went to runs/signoff.csv (signoff run --record).

The own clock report reads core_clk skew 0.608 ns at slow (0.285 ns at fast),
mean leaf arrival 2.891 ns, and the macro offsets 0.448 to 0.572 ns except
the five east bank macros on clkbuf_4_14_1_core_clk (u_syndrome_anti and
u_syndrome_diag banks A and B high, u_syndrome_row bank A high), at 0.294 to
0.312 ns. Trial r17b below finds the cause in the wires from that tree net to
those macros. The memory BIST simulation (14 of 14 macros, BIST_DONE after
100.6 us) and the four-state simulation pass on the final netlist, and the
target check passes on the routed database. make signoff took 14,185 s and
ended with status 2 (the sign-off verdict and the clock report). The views
check was not part of make signoff; it was run afterwards in the same clone
(below).

What stays open from this run: setup at slow (-0.237 ns on 11 endpoints,
through two single-size gates on long nets and 0.31 ns of clock skew), and
the clock skew and SRAM clock offsets that the own clock report fails.

Trial r17a: the ECO repair's parasitics source
==============================================

In run r16 each ECO round's repair reported EST-0027 ("no estimated
parasitics, using wire load models") and its rebuffering failed 304 times in
the first round and 176 in the second (RSZ-0075, makeBufferedNet failed),
so repair_timing only sized gates and swapped pins. Reading the extraction
back leaves the resizer without a parasitics source, so every net that a
repair changed was timed with no wire until the round's route. Trial r17a
read run r16's antenna database (13_antennas) with its extraction read back
by corner, as the ECO does, and then set the resizer's source to placement
estimates on the flow platform's layer figures (flow/layer_rc.tcl,
est::set_parasitics_src placement): the slack read back stayed at -3.43 ns
(TNS -668.92 ns), so every unchanged net keeps its extraction, and the nets
that a repair changes are estimated. An estimate_parasitics -placement ahead
of the read-back instead stopped repair_design with EST-0104 (inconsistent
parasitics state). With the source set, repair_timing's first buffer removal
stopped the stage with GRT-0703 on a net that the incremental global route
tracks, so the round skips buffer removal.

=========================================  =====================  =====================
First ECO round on run r16's antenna       Run r16 (no source)    Trial r17a (placement
database                                                          source)
=========================================  =====================  =====================
repair_design                              168 buffers            171 buffers
Setup at the start of repair_timing        -2.583 ns              -2.133 ns
repair_timing -setup                       179 sized, 103 pin     71 sized, 118 buffers,
                                           swaps, no buffer       116 pin swaps
                                           (RSZ-0075 304 times)   (RSZ-0075 none)
Setup after it, on its own figures         -0.021 ns              +0.085 ns
Hold buffers                               27                     27
Slew repair                                7 sizes, 2 buffers     5 sizes, 1 buffer
=========================================  =====================  =====================

The trial ran the stage alone (six threads, 6 minutes); its route stage was
not run, so it has no figure after the round's route. Taken in commit
4d142ec, which run r17 has.

Trial r17b: the SRAM clock feed
===============================

The extraction of run r16's final database, read by STA at slow, gives the
register leaves of core_clk a spread of 0.647 ns, with leaves in the east
macro columns about 0.3 ns later than those in the centre and the west
columns about 0.1 ns later. Along the latest leaves' clock path one level-4
tree buffer, clkbuf_4_14_1_core_clk, drives 0.202 pF with seven loads: its two
tree branches and the clock buffers of five east macros, placed at the
macros' clock pins 50 to 660 um away (y from 605 to 1,561 um). That stage
and the next take 0.43 ns where other branches take 0.25 ns. The clock tree
stage hangs each macro's buffer on the tree net whose arrival suits the SRAM
clock offset, and so puts the wire to the macro on the register tree.

Placement estimates on the flow platform's layer figures show the routed
pattern at the clock tree stage more closely than the technology LEF's
(leaf arrivals averaged over regions of 400 by 300 um):

=========================================  ==========  ==========  ==========
Run r16's clock tree database              LEF         Platform    Routed,
                                           figures     figures     final.spef
=========================================  ==========  ==========  ==========
core_clk leaf spread at slow               0.367 ns    0.499 ns    0.647 ns
East columns' leaves after the centre's    +0.13 ns    +0.17 ns    +0.3 ns
Macro offsets below 0.35 ns                none        three       five
=========================================  ==========  ==========  ==========

The trial ran the clock tree stage (four threads) on run r16's placed
database, which is the same file as run r17's, with each macro's buffer kept
at its clock pins and fed over its own wire by a second sg13g2_buf_8 placed at
the chosen tree net's driver. A first version, with the one buffer moved to
the tree net and driving the wire, gave the same spread but up to 0.31 ns of
slew at A_CLK (over 0.18 ns at seven macros), so the buffer at the pins
stays.

=========================================  ======================  ======================
Clock tree stage on run r16's placement,   Buffers on the tree     Feed buffers
platform figures                           nets (run r16)          (trial r17b)
=========================================  ======================  ======================
core_clk leaf spread at slow               0.499 ns                0.335 ns
Central 98% of leaves                      0.341 ns                0.207 ns
Macro offsets                              0.326 to 0.675 ns       0.434 to 0.579 ns
A_CLK slew at slow                         44 to 56 ps             41 to 48 ps
Hold buffers in the stage's repair         1,348                   1,182
Setup after the stage (LEF figures)        +0.08 ns                +0.04 ns
=========================================  ======================  ======================

Taken in commit 1d9b9fc, after run r17 had started, so run r17 does not have
it. It has no routed figure yet. The spread that remains comes from the tree
builder: registers hung on a level-8 buffer without a leaf buffer (about
0.15 ns early) and leaf buffers placed up to 530 um from their parent (about
0.15 ns late).

Trial r17c: registers without a leaf buffer
===========================================

With the feed buffers of trial r17b, the earliest leaves at the clock tree
stage were 28 registers that the tree builder had hung on 21 branch buffers
(level 8) directly, one level short of every other register, about 0.15 ns
ahead of the mean. The latest were 19 leaf buffers of the east macro
columns, about 0.15 ns behind, whose level-7 and level-8 parents the tree
builder had put over a macro and legalization then moved 130 to 215 um
(clkbuf_8_190_0_core_clk drives four leaf buffers spread over 716 um). The
clock tree stage now gives each group of registers on a branch buffer a
leaf buffer of its own (insert_buffer at the group's centre, sg13g2_buf_8).
On run r16's placement, clock tree stage with the feed buffers of trial r17b
(two threads), platform figures unless named:

=========================================  ==============  ==============
Clock tree stage                           Trial r17b      Trial r17c
=========================================  ==============  ==============
core_clk leaf spread at slow               0.335 ns        0.238 ns
Same, on the LEF's figures                 not read        0.148 ns
Central 98% of leaves                      0.207 ns        0.188 ns
Macro offsets                              0.434-0.579 ns  0.433-0.578 ns
Hold buffers in the stage's repair         1,182           1,183
Setup after the stage (LEF figures)        +0.04 ns        +0.04 ns
=========================================  ==============  ==============

Route repair (stage 11, two threads) on the global route of that clock tree
database needed 44 hold buffers, against 410 in run r17, since its worst
hold before repair was -0.013 ns against -0.383 ns (at an east bank macro's
A_BIST_DIN in run r17). Its setup repair reached +0.101 ns, and its final
global route read -0.25 ns against run r17's -0.08 ns, both with no
overflow; the worst path there starts at the same register as run r17's worst
at sign-off.

That route repair database was then routed (stage 12 of commit 74daa65,
six threads, 0 violations, 61 antenna nets before the antenna stage) and
read with the ECO's read-back procedure in a session of its own, and
scripts/clock_report.tcl read it with the slow-scaled extraction. Run r17's
own detailed route was read the same way:

=========================================  ==================  ==================
Detailed route, extraction read back       Run r17             Trial r17c
=========================================  ==================  ==================
Setup at slow                              -0.89 ns, TNS       -0.83 ns, TNS
                                           -11.77 ns           -11.49 ns
Hold                                       +0.05 ns            +0.02 ns
core_clk skew at slow (clock report)       0.610 ns            0.363 ns
Macro offsets at slow                      0.294 to 0.572 ns,  0.428 to 0.552 ns
                                           five outside
clock_report                               fails               passes
=========================================  ==================  ==================

The ECO rounds that follow do not touch the clock nets but rebuild their
wires; in run r17 the skew went from 0.610 ns at the detailed route to
0.608 ns at the final database (nominal extraction there).

The tree builder's -obstruction_aware and -balance_levels options were each
tried on the same placement and built the same tree (sink wire 4,846 um,
depth 18 to 19, the same 215.6 um largest move), so the displaced branch
buffers stay, and they are what is left of the spread.

Trial r17d: branch buffers moved off the macros (not taken)
===========================================================

On top of trial r17c, the clock tree stage moved every tree buffer that the
tree builder had put over a macro or its halo (133 of them) to the centre of
its driver and loads, or to the nearest point outside the macro where that
centre lay over it, before legalization. The insertion delay fell (mean leaf
3.083 ns against 3.155 ns on platform figures), but the spread rose from
0.238 to 0.295 ns, since the moves unbalance the branches that the tree
builder had matched, and the largest legalization move stayed at 222 um (a
dummy load). Not taken.

Trial r17e: the ECO's wire length limit
=======================================

Each ECO round's legalization reported a largest move of 240 um or more (run
r16's first round 240.7 um, run r17's 245.1 um), although only new and
resized cells move. Trial r17e ran the first ECO repair of commit 4d142ec
on run r16's antenna database again (two threads) and listed every cell that
legalization moved: 115 moved more than 10 um, 94 of them buffers that
repair_design had put on long wires (the wire* names), and all 36 that moved
more than 50 um. The long-wire repair, with the 600 um limit of route repair,
places its buffers along each net's Steiner tree, which on this floorplan
often runs over a macro, so legalization moved them 100 to 242 um off the
net. Timing repair had judged them where repair_design put them.

The ECO's repair_design now runs without the limit, since the extraction
gives every net its real slew and load:

=========================================  ==================  ==================
First ECO repair, run r16's antenna        600 um limit        No limit
database                                   (commit 4d142ec)    (trial r17e)
=========================================  ==================  ==================
repair_design                              171 buffers, 164    7 buffers, no
                                           long wires          long-wire repair
Setup repair                               -2.133 to +0.085    -2.133 to +0.092
                                           ns, 118 buffers     ns, 134 buffers
Cells moved over 10 um in legalization     115                 24
Largest move                               242.4 um            29.5 um
=========================================  ==================  ==================

Taken in a commit after run r17 had started; run r17 has the limit.

Trial r17f: the ECO's setup margin
==================================

Run r17's first ECO round repaired to +0.104 ns on its own figures and its
route read -0.56 ns, and its second round reached +0.115 ns with 16 pin swaps
alone. With commit f8cd02e's repair (no wire length limit) and a setup
margin of 0.4 ns in place of 0.1 ns, each round's repair stage was run on a
copy of run r17's database (two threads):

=========================================  ======================  ======================
Repair stage, margin 0.4 ns                First round, on run     Second round, on run
                                           r17's antenna database  r17's first ECO route
=========================================  ======================  ======================
Setup before                               -0.912 ns, 141          -0.565 ns, 42
                                           endpoints under margin  endpoints under margin
Setup after, on its own figures            +0.327 ns (5 endpoints  +0.416 ns
                                           under the margin)
Buffers, sized gates, pin swaps            36, 22, 57              16, 6, 49
Hold buffers                               53                      16
Cells new, resized or moved                113                     40
Largest legalization move                  97.3 um                 37.8 um
=========================================  ======================  ======================

Run r17's own rounds (margin 0.1 ns, 600 um wire limit) changed 265 and 43
cells, with largest moves of 245.1 and 236.7 um. On trial r17c's detailed
route (its antenna stage not run) the first round with the margin went from
-0.832 to +0.149 ns with 50 buffers, 14 gates sized up and 69 pin swaps, 38
hold buffers and a largest move of 38.8 um, and left one endpoint
(u_solver.check_bytes[15]_reg) under the margin. The margin is taken for the
ECO rounds only (eco_setup_margin), in a commit after run r17 had started.

The first round's database of this trial was then routed by the round's
route stage (eight threads, 93 minutes): 0 violations, 29 antenna nets and
then none, and after its route -0.51 ns, TNS -4.77 ns and hold +0.06 ns,
against -0.56 ns, TNS -3.78 ns and +0.06 ns after run r17's own first round.
So the route gave back 0.84 ns of the +0.327 ns that the repair reached, and
neither the margin nor the repair without the wire limit changed the figure
after the route by more than the route's own scatter. The rebuilt route, not
the repair, sets what each round keeps. One SRAM address pin (bank A low of
u_syndrome_anti, A_ADDR[6]) read 0.60 ns against 0.595 ns after that route.

Both changes together were routed once as well: trial r17c's detailed route
(the clock tree with feed and leaf buffers), its antenna stage not run,
through the first ECO round of commit b66cb1a (+0.149 ns on its own figures,
above) and that round's route stage (six threads, 0 violations, antenna nets
64, then 4, then none). After its route it read -0.50 ns, TNS -2.59 ns and
hold +0.08 ns, against -0.56 ns, TNS -3.78 ns and +0.06 ns after run r17's
first round, again within the route's scatter of run r17's figure.
