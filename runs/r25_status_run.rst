==========================================================
Run r25: STATUS read, ECO margins, clock report by corner
==========================================================

Run r25 is make signoff in a clean clone of commit 493e7d4 with build/ empty,
on 14 route threads and 8 others, started at 12:11 UTC as one command. It
ended at 15:55 UTC after 13,401 s with exit status 2: the sign-off command
ended SIGNOFF FAIL on the electrical check alone, and the own clock report
failed. The
commit holds the STATUS read of one whole core word (commit 8dd8a46), the ECO
rounds' repair with the flow's 30% slew and 20% capacitance margins (commit
bf54b9a) and the clock report on each corner's own extraction (commit
493e7d4), on top of the flow of commit 87f0155, which resizes late clock gate
feeds in each ECO round.

How run r25 ran
===============

The stage times are listed below.

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
01 to 08            136 s     placed, scan chains stitched
09_clock_tree       366 s     core_clk 0.179 ns of skew on the flow's estimates
10_global_route     55 s      0 overflow after 5 extra iterations
11_route_repair     1,890 s   0 overflow after 32 extra iterations, one trunk
                              rule dropped (GRT-0273)
12_detail_route     1,740 s   0 violations
13_antennas         1,906 s   0 antenna nets
14_eco              115 s     setup -0.86 ns before repair; 0 gate feeds late;
                              576 cells new, resized or moved
15_eco_route        2,503 s   0 violations
16_eco2             86 s      setup +0.29 ns before repair; 182 cells
17_eco2_route       1,916 s   0 violations; setup +0.27 ns, hold +0.08 ns
final, GDS, views   3 min
sign-off command    39 min    SIGNOFF FAIL, electrical; drc 2,286 s
==================  ========  ==================================================

With the margins, the first round's repair_design found 122 nets over 70% of
their slew limit and 2 over 80% of their capacitance limit on the extraction,
resized 8 drivers and inserted 78 buffers; the second round found 32 and
inserted 6. Neither round found a clock gate whose leaves came after the
latest free leaf, so no gate feed was resized.

Sign-off
========

The sign-off command ended SIGNOFF FAIL gentian_ec with 28 checks passed and
electrical failed (not applicable: frozen, rebuilt, levels, faults, record).
The kit's extra DRC rules ran (drc 3 of 3, no marker). Its main figures
against run r23's are listed below.

=========================================  ==========  ==========
Figure                                     Run r25     Run r23
=========================================  ==========  ==========
setup_slack_ns (slow)                      +0.546      +0.271
hold_slack_ns (fast)                       +0.113      +0.086
power_mw                                   97.97       98.59
synth_cells                                37,603      37,553
cell_area_um2                              992,230     989,547
wire_length_um                             4,603,500   4,738,250
bench_tile_cycles, bench_solve_cycles      8,704 and   8,704 and
                                           2,306       2,306
=========================================  ==========  ==========

The electrical check failed on nine A_DIN pins of the solver stores, the same
pins at every corner and in every mode:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 9 pins over; worst
     u_solver.u_store_high.u_macro/A_DIN[40] 1.292 ns (at most 0.5952),
     u_solver.u_store_low.u_macro/A_DIN[27] 1.267 ns (at most 0.5952)

Each of these nets carries about 0.43 pF: its driver sits above the macro,
about 340 um from the pin on the macro's south edge, and the rebuilt route
detours to reach it. u_store_high's A_DIN[40] read 1.35 ns after the first
round's route; the second round sized its driver to sg13g2_buf_16 and put an
sg13g2_buf_4 after it, at the driver, and after that round's route the pin
read 1.29 ns. A buffer at the driver cannot mend a slew that the wire itself
makes.

Own checks
==========

The own checks that make signoff runs after the sign-off command are listed
below.

============================  ======================================================
Check                         Result on run r25's final database
============================  ======================================================
target check (final_check)    passes, 66 of 66; chains 921 to 922 and 616 flops
clock_report                  fails: core_clk skew 0.452 ns at slow (slow
                              extraction) against 0.4 ns; gated leaves 0.324 ns
grid_current                  passes: 9.04 mV (VDD) and 8.72 mV (VSS) at 1.25 times
scan_shift_sim                passes: 8 chains, 1,908 shift cycles at 20 MHz
bist_sim                      passes: 14 of 14 macros, BIST_DONE 100.6 us
four_state_sim                passes on the RTL and the final netlist
============================  ======================================================

Clock skew on the slow extraction
=================================

The clock report now reads final_slow.spef for the slow corner. On run r25's
second ECO route it reads 0.452 ns of core_clk skew at slow, against 0.4 ns.
The clock tree stage's own estimates gave 0.179 ns, the lowest of any run, so
the spread comes from the route. Fifteen leaves decide it, all below
clknet_7_45_0, a tree net that routed at 0.34 pF on an sg13g2_buf_8 (output
slew 0.26 ns, against 0.03 to 0.09 ns on the other tree nets of that path).
Every other leaf lies within 0.374 ns. On the first ECO route's database and
extraction, that buffer resized to sg13g2_buf_16 gives 0.371 ns on the same
wires.

The data-pin slew report (scripts/slew_report.tcl, commit 834deff, run on the
final database from the main checkout, since commit 493e7d4 does not hold it)
fails: 5 standard cell pins lie between 70.7% and 71.6% of their 2.5074 ns
limit, and 21 SRAM pins above 70% of 0.5952 ns, 9 of them over the limit.

What followed
=============

Commit 27d70df adds a third ECO round after the second one: it resizes the
buffer with the slowest output slew above each core_clk leaf that is more than
0.37 ns after the earliest leaf, and buffers each SRAM input pin that is over
its slew limit 5 um outside the macro edge. On run r25's second ECO route
database it resized clknet_7_45_0's driver and buffered the nine pins; on the
old wires, with estimates for the changed nets, core_clk skew read 0.367 ns and
no pin was over its limit. Run r26 takes run r25's stages 01 to 17, whose
inputs are equal, and runs the third round and sign-off
(runs/r26_release_run.rst).
