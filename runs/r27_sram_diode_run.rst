================================================
Run r27: diodes at the SRAM pins, antenna check
================================================

Run r27 is make signoff in a clean clone of commit e2f16f7, on 14 route
threads and 8 others, started at 02:10 UTC as one command. Its build/ held
synthesis and stages 01 to 09, built in this session from an empty build/
at commit 9779bc3; their inputs are equal at both commits (the stage stamps
match), so make began at the global route stage. The commit puts a diode
beside every SRAM input pin and beside every cell input on an SRAM output
(flow/macro_diodes.tcl) and adds scripts/antenna_check.

This record covers the run up to its third ECO round's repair (stage 18). The layouts of stages 12 and 13
were streamed to GDS from copies of their databases and checked with
scripts/antenna_check while the run went on. The final layout of run r27
was not checked, and its sign-off is not recorded here.

How run r27 ran
===============

The stage times are listed below.

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
01 to 09            -         this session's build at commit 9779bc3
10_global_route     66 s      0 overflow
11_route_repair     1,914 s   4,442 SRAM pin and load diodes, every target within
                              25.0 um of one; legalization moved cells 2.0 um on
                              average and 70.7 um at most; 0 overflow
12_detail_route     3,017 s   0 violations (25,826 after the first pass)
13_antennas         2,776 s   33 nets repaired in the first round, 1 in the
                              second, then 0 antenna nets
14_eco              133 s     setup -1.05 ns before repair; 96 diodes for the
                              nets that the repair made, 56 targets 30.3 to
                              56.4 um from their nearest diode
15_eco_route        6,818 s   0 violations; three antenna rounds (33, 4 and 0
                              nets); setup +0.42 ns, hold +0.04 ns, extracted
                              and read back by corner
16_eco2             160 s     99 diodes for the nets that the repair made, 94
                              targets 30.1 to 62.6 um from their nearest diode
17_eco2_route       6,892 s   0 violations; three antenna rounds (19, 1 and 0
                              nets); setup +0.36 ns, hold +0.03 ns, extracted
                              and read back by corner
18_eco3             140 s     core_clk skew 0.423 ns at slow before, 0.352 ns
                              on the old wires after one buffer resized; 4 SRAM
                              input pins buffered at the macro edge; 66 diodes,
                              81 targets up to 62.6 um from their nearest diode
==================  ========  ==================================================

The detailed routes took longer than run r25's (stage 12: 3,017 s against
1,740 s; stage 13: 2,776 s against 1,906 s; stage 15: 6,818 s against
2,503 s; stage 17: 6,892 s against 1,916 s). Run r23's stage 12 took 3,433 s
without these diodes, so how much of the difference the diodes cost is not
known. Where the extra violations of
the first passes lay was not looked at.

Antenna check
=============

scripts/antenna_check ran on the GDS of stage 12 as routed, on the same GDS
with the 4,442 SRAM pin and load diodes taken out of the DEF before it was
streamed (their wires left in place), and on the GDS of stage 13. Each run
took 23 to 25 minutes on two threads beside the router. The deck flags each
transistor gate on its own, so a cell input or an SRAM pin usually shows two
gate markers. The results are listed below.

==========================================  =========  =========  =========
Figure                                      Stage 12,  Stage 12   Stage 13
                                            no SRAM
                                            diodes
==========================================  =========  =========  =========
Gate markers of the metal and via rules     125        83         6
Markers over 220 (fail)                     82         50         0
Markers inside the SRAMs over 220           32         0          0
Markers from 200 to 220 (stand)             43         33         6
Worst ratio inside an SRAM                  1,298.0    -          -
Verdict                                     FAIL       FAIL       PASS
==========================================  =========  =========  =========

Without the diodes the check fails on 16 SRAM input pins, two gate markers
each: A_DIN[6], 25, 26, 27, 29, 33 and 35 of u_solver.u_store_low (235.8 to
615.8 on Metal4), A_DIN[34], 35, 50, 51, 55 and 62 of u_solver.u_store_high
(271.0 to 1,298.0 on Metal4 and Metal5), A_BIST_ADDR[5] of the anti banks
A low and A high (234.7 and 222.4 on Metal3) and A_ADDR[4] of the diagonal
bank B high (290.6 on Metal3). The solver stores' data inputs are the long
wires that the ECO rounds later buffer for slew. Five more SRAM pins lie
between 200 and 220. With the diodes no gate inside an SRAM is flagged.

The 50 failing markers of stage 12 with the diodes lie in 22 standard
cells, on 33 nets that check_antennas also reports on that route
(stage 13's first round), and the antenna stage repairs them. On stage 13's
layout the check passes: no marker over 220, and the inputs of two
standard cells standing, _42878_ at 200.1 on Metal4 and hold11933 at 203.5 on Metal2.

What is left
============

The final layout of run r27, after the three ECO rounds' routes, was not
checked, and the sign-off command's and own checks' results on it are not
recorded here; stage 19, the third round's route, had not ended when this
record was written.

The first ECO round gave 56 A_BIST_DIN pins, on nets that its repair had
split, a diode 30.3 to 56.4 um away, beyond the 30 um reach, because its
other cells are locked and the nearest free sites lie further out. The
second round added another diode to each pin still out of reach and found
94 A_BIST_DIN pins 30.1 to 62.6 um from their nearest diode, and the third
round 81 pins, so each round adds diodes that do not come nearer. Whether such a diode protects its pin
depends on the layer that joins it, which only the check on the final GDS
shows.

Release 1.2's GDS (run r26) was not checked with scripts/antenna_check; its
flow gave the SRAM pins no diodes of their own.
