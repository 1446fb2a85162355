=====================================================================
Run r16: make signoff with the slew ECO and diode-only antenna rounds
=====================================================================

Run r16 is make signoff as one command in a clean clone, with build/ empty,
on 14 route threads and 8 others. Beside it ran four trials on copies of
databases, on two or four threads each: r16a (antenna rounds), r16c (the ECO
slew repair), r16b (route repair on the flow platform's layer figures) and
r16d (the SRAM clock offset on the extraction).

How run r16 ran
===============

The clone was made at commit 1573fc2 and make signoff started at 07:13 UTC.
During its detailed route stage (12_detail_route), before the antenna stage
began, commit bc5c09b (the slew ECO and the antenna rounds, trials r16a and
r16c below) was pulled into the clone. Every input of stages 01 to 12 is the
same file in both commits (bc5c09b changes only flow/antennas.tcl,
flow/eco_repair.tcl, flow/eco_reroute.tcl, two new files that only stages 13
to 17 read, and the Makefile's input lists of those stages), and make runs
each stage's script as it stands when the stage starts, so the databases
from stage 13 on are those of bc5c09b's files. The stage stamps of stages 13
to 17 were written at the start of the run from 1573fc2's files, so a later
make in that clone would build those stages again; no later make was run in
it. The run is reported as run r16 of commit bc5c09b.

Stages of run r16 up to the time of writing (14 route threads, 8 others):

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
01 to 08            206 s     placement
09_clock_tree       293 s
10_global_route     98 s
11_route_repair     712 s     repair_design 2,540 buffers, 269 hold buffers,
                              0 overflow, +0.17 ns on the LEF's estimates
12_detail_route     2,094 s   0 violations; extracted and read back (a session
                              of its own, as trial r16b): -3.49 ns, TNS
                              -723.55 ns, hold +0.05 ns
13_antennas         3,256 s   78 nets and 103 diodes, 7 and 15, 2 and 3, then 0
14_eco              197 s     read back -3.43 ns, TNS -668.92 ns; 168 buffers
                              in repair_design, 179 gates sized up, 27 hold
                              buffers, slew repair 7 sizes and 2 buffers
15_eco_route        4,871 s   0 violations; 58 antenna nets, then 2, then 0;
                              after its route -1.11 ns, TNS -34.28 ns, hold
                              +0.05 ns
16_eco2             193 s     repair -1.111 to -0.025 ns on 5 endpoints (61
                              sized up, 83 pin swaps), 29 hold buffers, slew
                              repair 1 buffer
17_eco2_route       5,779 s   0 violations; 37 antenna nets, then 3, then 0;
                              after its route -1.24 ns, TNS -101.74 ns, hold
                              +0.08 ns
final               154 s     -1.24 ns, TNS -101.74 ns, hold +0.08 ns
==================  ========  ==================================================

While make signoff went on to the views and the full sign-off run, the
sign-off command was run on the same final database with --only
slack,electrical,clocks,antenna,routing and an output folder of its own:

=====================================  =====================================
Check                                  Run r16, final database
=====================================  =====================================
Setup at slow, func and mbist          -1.084 ns on 141 of 16,248 endpoints,
                                       80.97 ns of misses
Hold, shift setup, recovery            pass; hold +0.11 ns at worst
Pins over their slew limit             11 at slow, 0 at typical
Antenna                                passes
Clocks                                 passes
Routing                                passes: 0 violations, 0 opens and 0
                                       shorts of 55,978 signal nets
=====================================  =====================================

The worst path runs from u_solver.solver_anti_set_reg to
u_syndrome_anti.macro_write_data[4]_reg through _57206_, a sg13g2_nand3_1
(the kit has no larger size) that drives 260 fF: 3.49 ns of slew and 2.75 ns
of delay on that one stage. Its four loads and its output are five of the
11 slew pins; the other six are SRAM BIST pins at 0.600 to 0.618 ns against
0.595 ns. In both ECO rounds repair_timing tried to buffer that driver and
failed (RSZ-0075), and at each repair its slew was under the limit, so the
slew repair left it; the second round's rebuilt route then lengthened its net.
The second round took the flow's figure from -1.11 ns after the first round's
route to -0.025 ns in its repair, and its route gave -1.24 ns: as in trial
r15h, a route rebuilt from the guides moves the worst paths by more than the
round gains. What stays open from this run: setup (the single-size drivers
whose buffering fails on read-back parasitics need a buffer at their output
in the repair, as the slew repair does for slew), the stdcell slew misses on
that net and the SRAM BIST pins, and the clock skew and SRAM clock offsets
that the own clock report will judge.

make signoff's full sign-off run on the same database ended SIGNOFF OPEN
with 26 checks passed (DRC, LVS, routing, antenna, power at 115.06 mW, ir,
crossings, clocks and the function checks among them) and slack and
electrical open, both on the pending list with the figures above; lock was
not applicable in that clone, which has no lock folder beside it, and CI
compares the lock. It wrote its figures to runs/signoff.csv. The own checks
that make signoff runs after it (final_check, clock_report, grid_current
and the three netlist simulations) did not run: the first of them found
stage 13's stamp, written at the start from 1573fc2's files, out of date
and began stage 13 again, and was stopped; the stage databases of the run
were left as they were. That is the cost of pulling a commit into a running
clone: a later run starts from one commit. The antenna stage took twice run
r14's time: its first round's detailed route stayed at two or three shorts on
Metal4 and TopMetal1 for about 20 iterations before it cleared.

Trial r16a: antenna rounds with diodes only after the first
===========================================================

Trial r15g's second ECO round left one net over the antenna rule after three
rounds: net9806, whose gate wire8106/A (sg13g2_buf_2) read a Metal2 area
ratio of 275 against 200. Four antenna diodes sat beside that gate, one from
each round, and check_antennas counted none of them. odb's wire decoder on the
net gives a Metal2 run of about 230 um (x 1,784.16 um, y 1,002 to 1,242 um)
that reaches the gate, and the diodes' Metal2 stubs (x 1,782.72 and
1,783.20 um) that join that run only over a Metal3 segment at y 1,233.54 um:
a jumper of the first round, which bridges a long wire to the next layer up,
had cut the wire between the gate and the place where the later diodes were
put.

The trial read trial r15g's final route database in a session of its own (four
threads), ran repair_antennas with -diode_only, placed the fill again and
routed: the router started from the stored wires with 3,041 violations and
ended with 0 after 17 minutes, and check_antennas then found no net. The
flow's antenna stage and both ECO route stages now run up to four rounds, the
first with jumpers and diodes, the later ones with diodes only
(flow/antenna_rounds.tcl, commit bc5c09b). In run r16 the antenna stage
found 78 nets and added 103 diodes, then 7 nets and 15 diodes, then 2 nets
and 3 diodes, and then none (3,256 s).

Trial r16c: slew repair on the extraction
=========================================

In trial r15g the sign-off command found 17 SRAM input pins over their
0.595 ns limit at slow. On that trial's final database with the sign-off
extraction read back (slow corner), every one was driven from 100 to 300 um
away: single-drive buffers that repair_design had added or left
(load_slew3512, a sg13g2_buf_1 at (114.24, 521.64) um, drives
u_store_low A_DIN[8] at (10.08, 249.48) um through 0.113 pF: 0.715 ns at its
output, 0.956 ns at the pin), drive-2 buffers, u_syndrome_row's address
registers (sg13g2_sdfrbpq_1) feeding bank B high's A_ADDR directly, and two
hold delay cells (sg13g2_dlygate4sd3_1) at bank B low's A_ADDR[5] and [6].
repair_design judges those nets on the extraction but sizes their drivers on
its own wire estimates, which are about half as heavy (trial r15i), and there
they pass.

flow/slew_eco.tcl, which each ECO round now runs after its timing repair,
reads the pins over their limit from report_check_types (it stops on a line
that it cannot read, FLW-0160, or when the pins it read differ in number from
STA's own count, FLW-0161; both were seen to stop on a made-up report line and
on an empty report), sizes each such pin's driver up to a drive of 4 where the
library has a larger size, else puts a sg13g2_buf_4 at the driver's output,
and repeats up to four times. On trial r15g's final database with the
sign-off extraction (STA alone, one corner and then two): 14 drivers sized
up and 2 buffers added, and no pin left over its limit, in one second. Run as
the ECO stage on trial r15g's antenna database (two threads, 200 s): 12
drivers sized up and 3 buffers added, no pin left over its limit, and 2 pins
on nets split by a buffer, whose extracted wire stays with the driver in STA
until the route, so they are judged only after it. Two earlier versions were
run the same way and changed before commit: one put the buffer beside the
load pin, which leaves the driver's own slew as it was (4 pins left), and
the next read a net it had split as a new miss and chained seven buffers on
one nand3_1 output (_58343_). In run r16's first ECO round it sized up 7
drivers and added 2 buffers, with no pin left and 4 on split nets.

Trial r16b: route repair on the flow platform's layer figures
=============================================================

Every stage before the ECO estimates wires from the technology LEF's layer
figures. Trial r15i found them about half as heavy as the extraction, and
trial r15j that taking heavier figures from placement on congests the first
global route. This trial ran route repair alone on the flow platform's
per-layer figures, each capacitance times 1.12 at slow and 0.88 at fast
(flow/layer_rc.tcl), on a copy of run r16's global route database (stage 10,
four threads), then the detailed route (stage 12, four threads, 4,772 s).
Both databases were then read with the ECO's own read-back procedure
(extraction, scaled by corner and read back, flow/parasitics.tcl) in a
session of its own.

=========================================  ===================  ===================
Run r16's global route, then               Route repair, LEF    Route repair,
                                           figures (run r16)    platform figures
=========================================  ===================  ===================
repair_design                              2,540 buffers        2,561 buffers
repair_timing -setup, on its estimates     +0.17 ns after it    -2.078 to +0.105 ns,
                                                                137 buffers, 105
                                                                gates sized up
repair_timing -hold                        269 buffers          410 buffers
Final global route overflow                0                    0
Stage's own report after it                +0.17 ns, hold       -0.08 ns, hold
                                           +0.08 ns             -0.04 ns
Detailed route                             0 violations         0 violations
Extracted and read back, setup at slow     -3.49 ns, TNS        -0.89 ns, TNS
                                           -723.55 ns           -11.77 ns
Extracted, hold                            +0.05 ns             +0.05 ns
=========================================  ===================  ===================

The first ECO repair of the flow, on the trial's detailed route database
(its antenna stage not run), took setup from -0.894 ns on 55 endpoints to
+0.104 ns with 33 gates sized up and 25 pin swaps, and added 35 hold buffers
and, by the slew repair, 3 sizes and 2 buffers (193 s). Its route stage
(four threads) was stopped during its antenna rounds, after 106 minutes, to
leave the cores to run r16, so the trial has no figure after an ECO route.
Taken in commit e8386d4. The hold buffers grow with the heavier figures
(410 against 269); finding 8 of the closure list stays open.

Trial r16d: the SRAM clock offset on the extraction
===================================================

Run r16's detailed route database, extracted and read back as above, was
read by scripts/clock_report.tcl with the slow-scaled extraction: core_clk
skew 0.707 ns at slow, and five east bank macros (bank A high and B high of
u_syndrome_anti and u_syndrome_diag, bank A high of u_syndrome_row) 0.283 to
0.301 ns ahead of the mean leaf, outside the plan's window of 0.35 to
0.65 ns, as in run r14. A script (not committed) measured, on the same
extraction in STA, each macro clock buffer's delay from its tree net's driver
to A_CLK and chose the tree net that puts A_CLK nearest 0.5 ns ahead of the
mean leaf, as the clock tree stage does on placement estimates. It chose an
earlier tree net for those five macros and for u_syndrome_row bank B high
(0.637 ns), with expected offsets of 0.479 to 0.505 ns, but the new sources
lie 266 to 780 um from the macros' clock pins, and that feed wire, with its
delay and its load on the tree net's other leaves, is not in the expected
figure. It needs a routed trial before it goes into the ECO; the SRAM clock
offset misses stay open.
