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

Stages 10 to 18 ran from 02:10 to 08:15 UTC. The session stop ended the
run in stage 19; make signoff, started again in the same clone at 09:03 UTC,
rebuilt stage 19 from stage 18's database and ran the final stage, the GDS,
the views, the sign-off command, the antenna check and the own checks; it
ended at 11:46 UTC after 9,760 s with exit status 2. The sign-off command
ended SIGNOFF FAIL on the electrical check alone (five SRAM pins over their
slew limit at slow), and make antenna_check passed on the final GDS. The
layouts of stages 12 and 13 were also streamed to GDS from copies of their
databases and checked with scripts/antenna_check while the run went on.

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
19_eco3_route       4,649 s   0 violations; two antenna rounds (9 and 0 nets);
                              setup +0.26 ns, hold +0.05 ns, extracted and read
                              back by corner; A_BIST_DIN[25] of the row bank A
                              high at 0.65 ns against 0.60 (flow's report)
final, GDS, views   5 min
sign-off command    75 min    SIGNOFF FAIL: electrical; drc 4,372 s beside the
                              antenna check
antenna check       25 min    PASS on the final GDS
own checks          4 min     pass; slew_report above the 70% margin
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

Final layout
============

The sign-off command (signoff 1.6d) ended SIGNOFF FAIL gentian_ec with 28
checks passed and electrical failed; frozen, rebuilt, levels, faults and
record were not applicable. Electrical passed 25 of its 28 items: at
slow_1p08V_125C, in each of func, shift and mbist, five A_BIST_DIN pins of
u_syndrome_row.g_row.u_bank_a_high (19 to 22 and 25) read 0.6254 ns against
0.5952 ns. The five pins share net13177, driven by fanout13201, an
sg13g2_buf_1 from placement repair, with one other load and five diodes on
the net. On the second round's extraction (read by stage 18) the same pins
read 0.489 ns and were not buffered; the third round added a diode to the
net, and its route rebuilt the wire. The antenna check of the sign-off command
passed (check_antennas, 0 nets), and its row in signoff/pending was not
needed. Setup slack was +0.510 ns at slow, hold +0.084 ns, power 98.29 mW;
drc passed 3 of 3, lvs 11 of 11, routing 6 of 6, ir 2 of 2. The run's
--record wrote these figures into the clone's runs/signoff.csv; the file in
this repository keeps release 1.2's.

make antenna_check on the final GDS (build/antenna_check/antenna_check.rpt
of the clone) passed: no gate inside an SRAM flagged, 0 markers over 220,
and four gate markers standing, the inputs of hold11933 (201.8 on Metal2)
and hold12030 (200.9 on Metal2).

The own checks on the final database: target check 66 of 66 passed;
clock_report passed (core_clk skew 0.351 ns at slow, free leaves 0.351,
gated 0.303; macros 0.518 to 0.599 ns ahead at slow); grid_current passed
(9.04 mV on VDD and 8.45 mV on VSS at 1.25 times, Metal1 30.97%);
scan_shift_sim passed (8 chains, 1,908 cycles); bist_sim passed (14 of 14,
BIST_DONE after 100.6 us); four_state_sim passed. slew_report failed: 4
standard cell pins above 70% of 2.5074 ns (worst wire948/A, 78.8%) and 179
SRAM input pins above 70% of 0.5952 ns (worst the five pins above, 109.9%;
release 1.2 had 16). make views_check and gate_timing were not run on this
database.

What is left
============

Run r27 is not signed off. The sign-off failure and most of the 179 SRAM
pins above the margin are A_BIST_DIN pins on the fanout buffers of
placement repair, single-drive buffers with six or seven pins each, whose
nets gain a diode in every ECO round and whose wires every route rebuilds.
Commit 87cd58e has the third ECO round size up each buffer that drives an
SRAM data input above 70% of its limit on its extraction (at least to a drive
of 4). A make signoff of that commit in a clean clone, with run r27's
synthesis and stages 01 to 17 copied in (their inputs are equal), began at
14:38 UTC; its stage 18 sized up 24 buffers for 108 pins above 0.417 ns and
left 10 nets whose drivers are flops or hold delay cells. Its route had not
ended when this record was written, so the change is not measured on a
routed layout.

The ECO rounds place their new diodes with the other cells locked: round 1
left 56 A_BIST_DIN pins 30.3 to 56.4 um from their nearest diode, round 2
94 pins, round 3 81 pins, each round adding a diode that does not come
nearer. The final GDS passes the antenna check with them.

The full flow from an empty build/ now takes about nine hours (stages 10 to
19 alone took 28,500 s here). Each ECO route rebuilds every wire from the
guides (26,652 violations after the first pass of stage 19), which takes
about an hour before its antenna rounds.

Release 1.2's GDS (run r26) was not checked with scripts/antenna_check; its
flow gave the SRAM pins no diodes of their own.
