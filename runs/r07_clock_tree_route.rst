==================================================
Run r07: clock trees and global route with repair
==================================================

The flow ran from synthesis to global route on commit 91d0aad (make groute,
eight threads), with the clock tree stage and the global route that repairs on
its own parasitics. Timing is at the slow corner with 5% derates, 0.25 ns of
setup and 0.05 ns of hold uncertainty, propagated clocks, and from the clock
tree on the slow and fast corners loaded together.

Clock trees
===========

The SRAMs' clock pins are taken off core_clk before the tree is built. The
tree builder then clusters the registers in groups of 8 at most, within the
library's fanout limit:

.. code-block:: text

   [INFO CTS-0098] Clock net "core_clk"
   [INFO CTS-0099]  Sinks 6500
   [INFO CTS-0100]  Leaf buffers 862
   [INFO CTS-0102]  Path depth 17 - 18
   [INFO CTS-0098] Clock net "ring_clk"
   [INFO CTS-0099]  Sinks 621
   [INFO CTS-0102]  Path depth 6 - 7

The mean core_clk arrival at the 6,209 register leaves is 2.69 ns. Each macro
then gets its own sg13g2_buf_8 at its clock pins, fed from the tree net whose
arrival comes nearest 0.5 ns ahead of that mean. The offsets at placement are
listed below (build/flow/reports/macro_clock.rpt).

==================================  =====================
Macros                              Offset, slow corner
==================================  =====================
solver store, low and high          0.50 ns
diagonal banks                      0.50 to 0.51 ns
anti-diagonal banks                 0.45 to 0.58 ns
row banks                           0.41 to 0.53 ns
==================================  =====================

The first repair after the tree left scan_en free, as for the BIST enables.
scan_en then reached the ring_clk flops' SCE pins as a path launched by
core_clk, and setup repair stopped at -10.6 ns on those pins. The kit's scan
flops check SCD against the clock with no condition on SCE, so the shift paths
are hold-repaired with scan_en held at 0, and only the BIST enables stay free
in repair. After that, setup needed no repair and hold repair added 1,255
buffers (0.8% of the area), most of them on SRAM address and data inputs.

Global route
============

The route stage needed three attempts.

===  ============================================  ===========================================
Try  Setting                                       Outcome
===  ============================================  ===========================================
1    50 overflow iterations (default)              58 tracks left after 50 iterations, and 50
                                                   more after the router lifted a clock net's
                                                   rule; stopped after 55 minutes
2    10 iterations, repair_antennas after repair   repair_antennas' own incremental route
                                                   stopped: GRT-0232, congestion too high
3    10 iterations, diodes after detailed route    passed in 347 s
===  ============================================  ===========================================

The third attempt's figures before and after the repair on global-route
parasitics are compared below.

=================================  ================  ================
Figure                             Before repair     After repair
=================================  ================  ================
overflow (Metal1, 3, 4, 5)         5, 16, 2, 35      58 in all
WNS, setup                         -2.00 ns          -0.99 ns
TNS, setup                         -19.65 ns         -4.37 ns
hold, worst of slow and fast       0.00 ns           +0.10 ns
max slew                           -                 3.66 ns at place8828/A (limit 2.51)
max capacitance                    -                 0.40 pF at place11047/X (limit 0.30)
antenna faults (check_antennas)    -                 325 nets, 452 pins
=================================  ================  ================

repair_design resized 39 gates on global-route parasitics and inserted no
buffer, so the solver read mux's sg13g2_o21ai_1, which has no stronger
variant, still drives 0.24 pF with a 3.6 ns slew:

.. code-block:: text

     6    0.08    0.24    0.56    3.32 v u_syndrome_diag.solver_set_delay[2]_reg/Q (sg13g2_sdfrbpq_2)
     2    0.24    3.61    2.64    7.32 ^ _61377_/Y (sg13g2_o21ai_1)
     6    0.15    1.99    1.53   10.32 ^ _51465_/Y (sg13g2_xnor2_1)
                  0.06    0.00   11.42 v u_solver.check_bytes[1]_reg/D (sg13g2_sdfrbpq_1)

The congestion map (runs/congestion.png) shows the overflow at the mouths of
the row channels and along the inner edges of both macro columns, where every
channel's buses turn north or south. The row channels use 89 to 90% of their
Metal3 tracks and 84 to 86% of their Metal5 tracks at the mouth.

What followed
=============

The repair on global-route parasitics now bounds the wire length at 600 um,
so that repair_design buffers every detoured net, and it runs in a session of
its own on the stored route (stage 11_route_repair). In the session that had
just routed, the bounded repair had not ended after 30 minutes, because each
inserted buffer was routed again at once. In a session of its own it took
about 8 minutes. The figures of that repair, on the same global route, are
compared below with those of this run.

=================================  ===================  ===================
Figure                             repair unbounded     wire bound 600 um
=================================  ===================  ===================
buffers in long nets               0                    2,337 in 1,100 nets
hold buffers                       123                  231
WNS, setup                         -0.99 ns             +0.76 ns
TNS, setup                         -4.37 ns             0
hold, worst of slow and fast       +0.10 ns             +0.10 ns
max slew and capacitance           2 misses             none
antenna faults (check_antennas)    325 nets, 452 pins   292 nets, 302 pins
=================================  ===================  ===================

The split long nets cross the row channels' mouths in more pieces, so the
channel report counts 355 to 368 net pieces on Metal3 there, against 293
tracks. The detailed route is the next judge of that. The antenna faults are
repaired after detailed routing.
