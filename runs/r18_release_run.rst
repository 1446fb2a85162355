===============================================================================
Run r18: make signoff with the new clock tree, and ECO routes around held wires
===============================================================================

Run r18 is make signoff as one command in a clean clone of commit cf1d043,
with build/ empty, on 14 route threads and 8 others, started at 20:10 UTC.
Commit cf1d043 adds to run r17's flow the SRAM clock feed buffers and leaf
buffers (commits 1d9b9fc, 74daa65, fd1dee9), the ECO's repair_design without
a wire length limit (f8cd02e) and the ECO setup margin of 0.4 ns (b66cb1a).
Nothing was pulled into the clone while it ran, and the lock folder was
visible beside it. From its detailed route on, the run shared the machine
with trials r18a to r18d (four threads, pinned to cores of their own), and
run r18 was held to eleven cores while they ran.

How run r18 ran
===============

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
09_clock_tree       200 s     tree with SRAM feed buffers and leaf buffers
11_route_repair     692 s     repair_design 2,840 buffers; setup repair 110
                              buffers, 108 gates sized up, 67 pin swaps; 44
                              hold buffers (run r17: 410); final global route
                              0 overflow, -0.25 ns, hold -0.05 ns
12_detail_route     1,966 s   0 violations
13_antennas         1,589 s   61 nets, then 11, then 0
14_eco              147 s     read back -0.54 ns, TNS -6.91 ns, hold -0.24 ns
                              (run r17: -0.91 ns); setup repair to +0.125 ns
                              with 47 buffers, 11 sizes and 61 pin swaps; 24
                              hold buffers; 272 cells changed
15_eco_route        2,979 s   every wire rebuilt from the guides; 0
                              violations; 33 antenna nets, then 0; after its
                              route -0.31 ns, TNS -2.07 ns, hold +0.03 ns
16_eco2             132 s     setup repair -0.314 to +0.422 ns with 15 buffers,
                              5 sizes and 44 pin swaps; 17 hold buffers
17_eco2_route       2,642 s   0 violations; 22 antenna nets, then 0; after its
                              route -0.33 ns, TNS -1.33 ns, hold +0.10 ns
final               102 s     -0.33 ns, TNS -1.33 ns, hold +0.10 ns
==================  ========  ==================================================

make signoff took 13,135 s. The new clock tree needed 44 hold buffers in
route repair instead of 410, and the antenna stage's database read -0.54 ns
where run r17's read -0.91 ns. Each ECO round's rebuilt route still gave back
most of its repair: the first round's repair reached +0.125 ns and its route
read -0.31 ns, the second's +0.422 ns and -0.33 ns.

Sign-off
========

The sign-off command's verdict::

    SIGNOFF OPEN gentian_ec (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.22894 ns (at least 0), u_syndrome_diag.solver_set_delay[2]_reg/Q to u_solver.solver_out_data[114]_reg/D; 4 of 16248 endpoints miss, by 0.6529 ns in all

=======================================  =====================  =====================
Check                                    Run r17 (4d142ec)      Run r18 (cf1d043)
=======================================  =====================  =====================
Verdict                                  FAIL, 27 passed        OPEN, 28 passed
Setup at slow, func and mbist            -0.237 ns, 11 endp.    -0.229 ns, 4 endp.
Sum of the misses                        1.229 ns               0.653 ns
Hold, worst mode and corner              +0.100 ns              +0.112 ns
Clock-pin slew at typical                80.9 ps                50.4 ps
ir, worst rail                           0.73%                  0.78%
power                                    115.92 mW              116.70 mW
Utilization, routed                      57.85%                 57.74%
=======================================  =====================  =====================

Slack is the only open check, under its pending row. Every other check of
the command passes, electrical included. Of the own checks the target check
(66 of 66), grid_current, scan_shift_sim, bist_sim (14 of 14) and
four_state_sim pass, and make views_check, run afterwards in the same clone,
passes on every view. scripts/clock_report.tcl fails::

    FAIL clock_report: core_clk skew 0.508 ns at slow, over 0.40 ns; u_syndrome_diag.g_diagonal.u_bank_b_high.u_macro offset 0.159 ns at slow, outside 0.35 0.65

Twelve of the thirteen other macros lie at 0.448 to 0.546 ns and u_store_high
at 0.529 ns. The register leaves span 2.809 to 3.318 ns at slow. Trial r17c's
detailed route of the same tree, extracted, passed the clock report at
0.363 ns. Run r18's own databases were measured afterwards, see below.

Where run r18's clock skew came from
====================================

scripts/clock_report.tcl was run on run r18's detailed-route and antenna
databases, each extracted with the flow's rules at the nominal corner, as
make clock_report does on the final database:

===============  ==================  =========================  =========================
Database         core_clk skew slow  u_bank_b_high (diagonal)    Verdict
===============  ==================  =========================  =========================
12_detail_route  0.331 ns            0.426 ns offset            PASS
13_antennas      0.672 ns            0.033 ns offset            FAIL
final            0.508 ns            0.159 ns offset            FAIL
===============  ==================  =========================  =========================

The skew came in with the antenna stage, not with the ECO routes. Of the
1,611 clock nets in both extractions, the seven that grew by more than 0.07 pF between the two
databases are the seven trunks that the antenna stage's first detailed route
left over the antenna rule and that its second round gave a diode, among them
the diagonal syndrome's bank B high macro feed (0.073 to 0.235 pF) and
clknet_8_186_0_core_clk (0.168 to 0.258 pF). Each was routed again around
the finished wires, and its new wire became its guide: the feed's guides ran
468 um at the detailed route and 1,930 um from the antenna stage on, 540 um
west of the macro column's edge, in the antenna database and in both ECO
databases alike. The ECO routes, which rebuild every wire from the guides,
kept those detours, and the final database read 0.508 ns (how the two ECO
rounds took off the other 0.16 ns was not traced).
Commit e7d6525 therefore puts a diode beside every buffer input on a clock
trunk before route repair's final global route.

Trials r18a to r18d: an ECO route that keeps the untouched wires
================================================================

Every trial ran on copies of run r17's antenna database with the first ECO
round's repair of commit cf1d043 (as in trial r17f: setup to +0.327 ns with
29 buffers, 22 sizes and 57 pin swaps, 53 hold buffers; 113 cells changed,
209 nets on them, 323 nets without a wire once the repair had ended).

=====  ==========================================================  ====================================================
Trial  Route                                                       Outcome
=====  ==========================================================  ====================================================
r18a   In the session that read the database: every routed net     The router ran (828, 361, 311 and 142 violations
       outside the repair's made special, its wire copied into     in three iterations) and then stopped with "Error:
       special shapes and detached, its guides set aside           out of memory" and signal 6, with and without the
                                                                   instance pins marked special
r18b   The same held nets written to a DEF; the route in a new     Ran: 815, 355, 311, 145 violations, 323 nets
       session that read the DEF and the routed nets' guides       routed, no stop
r18c   As r18b, with the held nets named in the route's            DRT-0218 (guide not connected) on 30 of the 81
       violations released in the same session and routed          released nets; the router reads the design once
       again                                                       per session and still took them as special
r18d   Each probe (three iterations) and the route in a session    Probes: 145 violations with 81 held nets, 34 with
       of its own; the nets that a probe names are released in     19, 12 with 7; the route of 430 nets ended at 64
       the next                                                    iterations with 2 violations; extracted and read
                                                                   back: -0.13 ns, TNS -0.61 ns, hold +0.08 ns
=====  ==========================================================  ====================================================

A wire's steps (paths, rules, points, vias and patch rectangles) were copied
from each of run r17's 56,458 routed nets and built again, and the copy
decoded equal to the original on every net, the 572 with the double-width
rule included, so the route's wires come back into the database exactly.

Trial r17f routed the same repair with every wire rebuilt and read -0.51 ns,
so trial r18d keeps 0.38 ns more of it. What it still gives back sits on a
few nets: on the worst path, u_syndrome_diag.solver_set_delay[2]_reg to
u_solver.check_bytes[0]_reg, the net from _52043_ (sg13g2_xnor2_1) to _52044_
was estimated at 0.072 pF in the repair and routed at 0.111 pF, which added
0.37 ns at _52043_ and 0.11 ns at _52044_, 0.48 ns in all. That net changed
only by a pin swap, so the repair's estimate replaced its extraction. Over the
209 nets on the changed cells the estimate is not biased (routed wire over
estimated wire: median 1.03, 10th to 90th percentile 0.71 to 1.30, total
0.97), but an xnor2_1 or o21ai_1, which have no larger size, turns 0.04 pF
of error into about 0.4 ns.

Commit 238c777 took trial r18d into the flow, with the antenna rounds inside
the route session, the held nets' guides copied with their flags, up to six
probes, and a second route pass when the first ends with violations. Its
first run, r19, reached -0.04 ns after both rounds but failed the sign-off
routing check, and the flow went back to the rebuilt route
(runs/r19_held_eco_run.rst).

Not done
========

- The single-size gates on the worst cone (sg13g2_xnor2_1 and sg13g2_o21ai_1
  driving 0.09 to 0.12 pF) still get no buffer at their output from the
  repair.
