==================================================
Run r05: placement and trial global route
==================================================

The flow ran from synthesis to global route on a clean clone of commit
83ab9f3 (make place, make check, make groute, make pictures), with eight
threads. The outline is the one fixed from the first synthesis: core
2,649.6 x 1,757.7 um, two SRAM columns flush with the west and east core
edges, and the stream pins in the hub's order along the south edge.

Placement
=========

Synthesis gave 42,282 cells, of which 6,549 are tie cells on the reset pins of
flops without a reset, and 6,824 flops. The table below compares the placement
before and after the fix of run r04. Timing is at the slow corner with ideal
clocks, 5% derates and 0.25 ns of uncertainty.

=================================  ==============  ==============
Figure                             d1ff688 (r04)   83ab9f3
=================================  ==============  ==============
WNS after detailed placement       -0.73 ns        +0.96 ns
TNS after detailed placement       -0.73 ns        0
utilization after repair           54.41%          54.43%
target check (scripts)             66 of 66        66 of 66
=================================  ==============  ==============

The worst placed paths now end at the diagonal macros' read registers
(+0.95 ns, the macro's 6.79 ns access) and in the solver.

Global route
============

global_route ran with congestion allowed, in 731 s. It ended with overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1           77897         15552           19.96%             1 /  0 /  6
   Metal2          392076        121859           31.08%             1 /  1 / 24
   Metal3          741359        229885           31.01%             2 /  0 / 27
   Metal4          673069         93548           13.90%             2 /  1 / 38
   Metal5          884487        106620           12.05%             3 /  1 / 170
   TopMetal1          75276          2641            3.51%             1 /  0 /  2
   Total          2844164        570105           20.04%            10 /  3 / 267

The channel report (build/flow/reports/channels.rpt) gives 76 to 91% of the
horizontal Metal3 and Metal5 tracks used in each channel, with the highest
gcell at 98 to 106% of its capacity. The row channels are the fullest (Metal3
89 to 90%, Metal5 up to 91%). The congestion picture (runs/congestion.png)
shows the overflow at the mouths of the channels, where the buses turn from
the channel into the centre column, and along the row channel.

Timing with global-route parasitics, before any repair at this stage:

.. code-block:: text

   u_solver.check_bytes[1]_reg/D (sg13g2_sdfrbpq_1)    7.72   10.96   -3.24 (VIOLATED)
   u_solver.accumulator[10]_reg/D (sg13g2_sdfrbpq_1)    7.68   10.54   -2.86 (VIOLATED)
   ...
     2    0.27    4.07    3.04    5.58 ^ _61380_/Y (sg13g2_o21ai_1)
     1    0.21    2.73    2.15    8.67 ^ _51475_/Y (sg13g2_xnor2_1)

TNS is -292.66 ns. The worst paths run from the syndrome units' solver read
mux (selected by solver_set_delay) at the macro columns to the solver's XOR
lane in the centre. Two single-drive gates each drive more than 0.2 pF of
wire, with slews of 2.7 to 4.1 ns. Placement repair did not buffer these
nets, because its wire estimate is far shorter than the routed one.

What is open
============

The overflow must be removed before detailed routing, and the long solver
read nets must be buffered with routed parasitics (repair_design and
repair_timing after global route, or a register at the channel mouth, which
would change the solver's read latency). Clock tree, the macro clock offset,
hold, detailed routing, the power grid analysis and every sign-off check that
needs a routed database were not run.
