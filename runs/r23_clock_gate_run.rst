===========================================================
Run r23: the gated design from a clean clone, full decks
===========================================================

Run r23 is make signoff in a clean clone of commit e19a4f6 with build/ empty,
on 14 route threads and 8 others, started at 17:36 UTC as one command. It
ended at 22:37 UTC after 18,053 s with exit status 2: the sign-off command
ended SIGNOFF PASS, and the own clock report failed.

The design is release 1.1.1's with the 45 clock gates of commit 50e3950. The
flow adds the gates' clock tree (commits 7c26622 and 12a265f), the move of
SRAM read registers far from their pins after global placement and the
repair margins (commit 7c26622). Run r23a, the same command on commit 7c26622,
was stopped in its route repair stage once its clock tree stage's database
showed 0.64 ns of core_clk skew on the flow's wire estimates
(runs/cg_clock_gate_trials.rst).

How run r23 ran
===============

The stage times are listed below.

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
synthesis           -         37,567 cells (Yosys count), 45 clock gates
01 to 08            227 s     placed, scan chains stitched; 3 SRAM read
                              registers moved beside their pins (107 to 271 um)
09_clock_tree       482 s     6 of 16 early gates keep a lead buffer
10_global_route     479 s
11_route_repair     1,338 s   0 overflow; 2,731 clock trunk diodes
12_detail_route     3,433 s   0 violations after 15 iterations (run r22: 8)
13_antennas         1,515 s
14_eco              145 s     setup +0.414 ns and hold +0.100 ns after repair
15_eco_route        3,468 s   0 violations
16_eco2             139 s
17_eco2_route       2,728 s   0 violations
final, GDS, views   5 min
sign-off command    57 min    SIGNOFF PASS, 29 checks; drc 3,402 s
own checks          6 min     clock_report fails, the others pass
==================  ========  ==================================================

Sign-off
========

The sign-off command ended SIGNOFF PASS gentian_ec with 29 checks passed (not
applicable: frozen, rebuilt, levels, faults, record). The kit's extra DRC
rules ran (drc 3 of 3, 3,402 s, no marker); density is not checked, since the
block is delivered without fill. Its main figures against run r22's are
listed below.

=========================================  ==========  ==========
Figure                                     Run r23     Run r22
=========================================  ==========  ==========
power_mw                                   98.59       116.83
sequential_power_mw                        22.05       34.02
clock_power_mw                             20.17       26.21
combinational_power_mw                     12.08       12.31
macro_power_mw                             44.29       44.29
setup_slack_ns (func and mbist, slow)      +0.271      +0.510
hold_slack_ns (fast)                       +0.086      +0.121
clock_slew_ps (typical)                    85.36       49.66
port_skew_ns (worst, ring_clk)             0.509       0.182
ir_drop_pct                                0.60        0.79
synth_cells                                37,553      42,999
cell_area_um2                              989,547     938,235
utilisation_pct                            59.04       57.93
wire_length_um                             4,738,250   4,714,294
bench_tile_cycles, bench_solve_cycles      8,704 and   8,704 and
                                           2,306       2,306
=========================================  ==========  ==========

``signoff run signoff/gentian_ec.toml --release`` on the same database, with
its own --out and beside the make signoff run, ended SIGNOFF FAIL with 29
passed, on the record check alone: runs/signoff.csv then held run r22's
figures, and power, setup slack, cells and cell area moved by more than 2%.
The make signoff run's --record rewrote runs/signoff.csv with run r23's
figures, which is committed as written.

Own checks
==========

The own checks that make signoff runs after the sign-off command are listed
below, with the reports that were run by hand on the same final database
(scripts/gate_timing.tcl of commit 2cb7216 and scripts/unit_report.tcl, run
from the main checkout, since commit e19a4f6 holds no gate_timing.tcl).

============================  ======================================================
Check                         Result on run r23's final database
============================  ======================================================
target check (final_check)    passes, 66 of 66; chains 921 to 922 and 615 flops
clock_report                  fails: core_clk skew 0.546 ns at slow against 0.4 ns;
                              45 gates each clock registers; macros 0.456 to 0.582
                              ns ahead at slow
grid_current                  passes: 8.66 mV (VDD) and 9.03 mV (VSS) at 1.25 times
                              (123.2 mW); Metal1 33.3%, Metal4 17.8%, Metal5 17.1%,
                              TopMetal1 11.1%, Via1 to Via4 8.4%, TopVia1 3.0%
scan_shift_sim                passes: 8 chains, 1,908 shift cycles at 20 MHz
bist_sim                      passes: 14 of 14 macros, BIST_DONE 100.6 us
four_state_sim                passes on the RTL and the final netlist
gate_timing (by hand)         passes: worst enable setup +0.732 ns at slow, hold
                              +0.375 ns at fast, 45 gates
scan_shift_sim, SCAN_BREAK=3  fails as it must: chain 3, 497 of 986 bits wrong
bist_sim, BIST_FAULT=5        fails as it must: macro 5 flagged, BIST_FAIL 0020,
                              BIST_FAIL_ADDRESS5 8064
============================  ======================================================

The drop map at 1.25 times is runs/r23_ir_drop.png and the routed layout
runs/r23_layout.png, both from run r23's final database. The current per
supply pin at 1.25 times is 15.0 to 26.7 mA on VDD and 15.0 to 26.5 mA on VSS,
of 102.7 mA per rail.

Clock skew
==========

The own clock report fails on core_clk skew: 0.546 ns at slow against 0.4 ns.
Its figures on the final database and its extraction are listed below.

=========  ======  =====  ======  ===============  ========
Clock      Corner  Kind   Leaves  Range (ns)       Skew
=========  ======  =====  ======  ===============  ========
core_clk   slow    all    6,451   2.774 to 3.320   0.546 ns
core_clk   slow    free   3,330   2.774 to 3.109   0.336 ns
core_clk   slow    gated  3,121   2.809 to 3.320   0.511 ns
core_clk   fast    all    6,451   1.224 to 1.526   0.302 ns
ring_clk   slow    all    615     1.004 to 1.547   0.543 ns
ring_clk   slow    free   67      1.004 to 1.108   0.104 ns
=========  ======  =====  ======  ===============  ========

Two causes are seen. First, the 26 leaves behind u_syndrome_diag's bank A high
collar result gate arrive at 3.315 ns, 0.2 ns after every other leaf: the
gate's feed buffer sits at the driver of clknet_3_7_1_core_clk, 647 um from
the gate, its feed net holds 0.287 pF on the extraction (the same gate of
u_syndrome_anti, 173 um from its feed: 0.033 pF), and the gate's clock pin
moved from 2.03 ns on the clock tree stage's estimates to 2.51 ns. The clock
tree stage weighs distance at 0.05 ns of error per 100 um and sets no limit
on it, and the placement estimate of so long a feed wire was 0.48 ns short. Second, the free leaves
alone spread over 0.336 ns, against 0.192 ns on the clock tree stage's
estimates and against 0.249 ns for the whole tree of run r22. Run r22's tree
spread 1.78 times as wide on its extraction as on the clock tree stage's
estimates, and run r23's free tree 1.75 times, so a tree that passes at 0.4
ns on the extraction needs about 0.22 ns on the estimates. Neither cause is
repaired in run r23.

ring_clk has no skew target. Its 545 leaves behind the register file's copies
gate arrive about 0.5 ns after its 67 free leaves, which hold every ring port
register (u_ring.u_node), and the sign-off clocks check passes.
