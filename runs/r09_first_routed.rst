===================================================
Run r09: first detailed route, GDS and sign-off run
===================================================

The flow ran from synthesis to GDS on commit a7f7a6c (make final, make gds),
with eight threads up to the global route and fourteen in the detailed route.
It is the first routed database of Gentian-EC, and it is dirty: the detailed
route was stopped with violations, and no antenna diode or ECO was added. The
sign-off command then ran in full on it (build/signoff/gentian_ec), as did the
project's own checks.

Detailed route
==============

The router's violations by iteration are listed below. The first attempt ran
with the default end iteration and was stopped during its fourth iteration,
because the count had fallen only from 16,488 to 14,479 in the third. The
second attempt was capped at three optimization iterations, and its fourth
pass (iteration 3, with a wider rip-up) then dropped the count steeply.

=========  ===========  ==========
Iteration  Violations   Time
=========  ===========  ==========
0          43,113       22 min
1          16,488       12 min
2          14,479       17 min
3          1,549        13 min
=========  ===========  ==========

.. code-block:: text

   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 1549.
   12_detail_route: 3791.80 s, 5176840 kB

The violations lie at the row channels' mouths, where the global route left
its 58 tracks of overflow and where the bounded repair split the long solver
read nets into more pieces (run r07). The fall in iteration 3 suggests that a
longer route would clear most of the rest. That is not yet tried.

Timing after extraction
=======================

The flow's own extraction (final.tcl, the flow's RC rules) gives a setup WNS
of -3.16 ns and a TNS of -57.11 ns at the slow corner, against +0.76 ns at
global route. The worst paths are the zero-erasure check's reduction, from the
syndrome units' solver read mux to u_solver.check_bytes:

.. code-block:: text

     2    0.07    0.45    0.64    3.67 ^ u_syndrome_anti.solver_set_delay[2]_reg/Q (sg13g2_sdfrbpq_1)
     8    0.15    0.93    0.89    4.55 ^ fanout12297/X (sg13g2_buf_1)
     5    0.13    1.64    1.62   10.86 ^ _49743_/Y (sg13g2_xnor2_1)
     1    0.10    1.98    2.24   13.09 v _54857_/Y (sg13g2_nand4_1)
                  0.22    0.04   13.75 v u_solver.check_bytes[12]_reg/D (sg13g2_sdfrbpq_1)
                                 -3.16   slack (VIOLATED)

The routed nets of the reduction are longer than the global route's, and
several single-drive gates drive 0.1 pF. The sign-off command's own extraction
(max RC at 1.12 times nominal) gives -3.84 ns with 213 endpoints missing in
modes func and mbist.

Clocks
======

scripts/clock_report.tcl on the routed database and its SPEF gives the figures
listed below.

=========  ======  ==============  ==============  ==========
Clock      Corner  Mean leaf       Range           Skew
=========  ======  ==============  ==============  ==========
core_clk   slow    3.036 ns        2.674-3.522     0.849 ns
core_clk   fast    1.352 ns        1.187-1.603     0.416 ns
ring_clk   slow    1.203 ns        1.058-1.363     0.305 ns
ring_clk   fast    0.523 ns        0.456-0.614     0.158 ns
=========  ======  ==============  ==============  ==========

The 14 macros are clocked 0.37 to 0.60 ns ahead of the core_clk mean at the
slow corner, inside the window of 0.35 to 0.65 ns. The core_clk skew at the
slow corner is 0.85 ns, against 0.16 ns with placement estimates, because the
clock nets were detoured at the congested mouths like the signal nets.

Own checks on the routed database
=================================

The results are listed below.

====================================  =============================================================
Check                                 Result
====================================  =============================================================
target check (make final_check)       every item passes; utilization 56.38% on the routed database,
                                      judged on the placed design only (54.43%)
clock report                          pass, offsets 0.37 to 0.60 ns
scan shift simulation                 pass, 8 chains of 887 and 615 flops, 1,838 shift cycles
====================================  =============================================================

The target check first failed all eight chains on the routed database: its
chain walk took only sg13g2_buf cells as buffers, and the hold repair had put
sg13g2_dlygate4sd3_1 cells into the scan paths. The walk now takes delay
cells too.

Sign-off run
============

signoff run signoff/gentian_ec.toml --record ran in full on the routed
database and the GDS in 1,524 s on 14 cores. Its checks by result are listed
below. The first run also failed the checks whose pending rows no longer had a
miss under them (gatesim, equiv, rtl, structure, placement, macros, grid,
power, ir, corners, parasitics and record), so the rows were removed and the
run repeated with the misses below listed. The repeated run ended:

.. code-block:: text

   SIGNOFF OPEN gentian_ec (not signed off): 22 passed; open: routing, antenna, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its slack by mode and corner is listed below, in ns.

=======  ====================  ====================  ====================
Mode     Setup slow, fast      Hold slow             Hold fast
=======  ====================  ====================  ====================
func     -3.837, +3.024        +0.220                +0.068
mbist    -3.837, +3.024        +0.220                +0.068
shift    +3.413, +6.295        +0.220                +0.068
=======  ====================  ====================  ====================

The mean clock latency is 3.17 ns, the clock skew 0.92 ns and the port skew
0.53 ns. Of the 110.6 mW, the macros take 44.4 mW and the clock 22.8 mW.

==========================  ======================================================================
Result                      Checks, with the figures of the misses
==========================  ======================================================================
pass                        lock, design, size, bench, coverage, mutants, gatesim (synthesized and
                            final netlists), equiv, rtl, structure, crossings, placement, macros,
                            grid, power (110.6 mW), ir (VDD 8.67 mV, VSS 8.75 mV, 0.72% and 0.73%
                            against 1.6%), corners, parasitics, sdc, constrained, exceptions, goals
open: slack                 setup at slow in func and mbist -3.84 ns, 213 of 15,764 endpoints, TNS
                            -120.3 ns; every other mode and corner, and hold everywhere, pass (worst
                            hold +0.068 ns)
open: electrical            45 SRAM input pins over 0.595 ns of slew and 70 A_DOUT pins over 64 fF
                            at slow, 4 pins over 0.476 ns at typical
open: clocks                one clock pin at 415 ps of slew at typical (limit 150 ps)
open: routing               1,472 rule markers and 426 shorts
open: antenna               424 nets over the ratio, worst 322.7 against 200
open: drc                   285 markers: M2.b 244, M4.b 15, M3.b 14, M2.a 8, M5.b 3, M1.b 1
open: lvs                   165 shorts; opens, ports and devices pass
==========================  ======================================================================

The supply check of the project's own (scripts/grid_current) reads the ir
check's current and voltage files. At 1.25 times the workload's power the drop
is 10.84 mV on VDD and 10.93 mV on VSS, under 24 mV, and every strap and via
layer stays under 70% of its limit (TopMetal1 12.2%, Metal5 19.0%, Metal4
19.4%, Via1 to Via4 10.6% per cut, TopVia1 3.3% per cut). It fails on two
Metal1 segments between abutting cells' supply pins, which read 84.5% at the
pin stub's 0.26 um width, and on 14 Via4 segments of the north band that match
no via of the database. The drop map is runs/ir_drop.png. The memory BIST and
four-state simulations pass on the final netlist (14 of 14 macros, and no
control output unknown after reset).

What is open
============

A longer detailed route, the antenna diodes and the ECO on extracted
parasitics come next. The zero-erasure check's reduction needs a register
stage between the read mux and the reduction tree, or placement that keeps
it away from the channel mouths. The sign-off run's misses stand in
signoff/pending.
