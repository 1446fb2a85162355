==============================================================
Runs r24a and r24: clock gate feeds after run r23's skew miss
==============================================================

Run r23 signed off at 98.59 mW but failed the own clock report on core_clk
skew, 0.546 ns at slow against 0.4 ns (runs/r23_clock_gate_run.rst). Runs
r24a and r24 are make signoff in clean clones with build/ empty, at 14 route
threads and 8 others, each with one change to the gate feeds. Neither reached
the detailed route.

Cause in run r23
================

The 26 leaves behind u_syndrome_diag's bank A high collar result gate came
last, 3.315 ns at slow against a latest free leaf at 3.109 ns. The gate's
clock pin read 2.032 ns on the clock tree stage's estimates and 2.511 ns on
the final extraction, where its twin in bank B read 2.030 and 2.215 ns. Both
feeds start at the same tree net, about 650 um from their gates, and both
were driven by an sg13g2_buf_4 on the default routing rule. The final DEF
gives their routed lengths, and the extraction their capacitance, as listed
below.

=========================================  ==========  ========  ==========
Feed net (run r23, final database)         Distance    Routed    Extracted
=========================================  ==========  ========  ==========
u_syndrome_diag bank A high collar gate    647 um      1,495 um  0.322 pF
u_syndrome_diag bank B high collar gate    625 um      634 um    0.101 pF
u_syndrome_diag bank A low collar gate     619 um      618 um    0.118 pF
u_syndrome_diag bank A high SRAM feed      -           607 um    0.090 pF
=========================================  ==========  ========  ==========

The bank A high feed detoured over Metal2 to Metal5, where the others ran
straight on TopMetal1. The SRAM feeds, of the same lengths, carry the
double-width trunk rule and read 0.07 to 0.10 pF.

Run r24a: the trunk rule on the gate feeds
==========================================

Commit 2b121d1 (run r24a's clone held it as 7390dc4) gave the gate feeds the
trunk rule. The first global route then counted 1,400 trunk nets against
1,355 and did not clear its overflow. It ran 139 extra iterations in 38
minutes (run r23: 30 in 7.5 minutes), and dropped the rule from one net after
another in u_syndrome_diag's diagonal bank channels:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_syndrome_diag_g_diagonal_u_bank_a_low_u_macro_clock_feed
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_41_0_core_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_syndrome_diag_g_diagonal_u_bank_b_high_u_collar_u_result_gate_u_cell_clock_feed
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_syndrome_diag_g_diagonal_u_bank_a_low_u_collar_u_result_gate_u_cell_clock_feed

Run r24a was stopped there, and commit 3235835 takes the rule off the feeds
again.

Run r24: two-stage feeds
========================

An sg13g2_buf_8 feed in place of the sg13g2_buf_4 loads the tree nets with
its input and spread the free leaves from 0.192 to 0.247 ns on estimates
(trial cg11). Commit b2a8b13 keeps the sg13g2_buf_4 at the tree net and puts
an sg13g2_buf_8 beside it, which drives the wire to the gate. On run r23's
placement the clock tree stage so gives 0.207 ns of core_clk skew on the
flow's estimates (free leaves 0.181 ns, gated 0.132 ns; run r23 0.194 ns)
and every macro 0.455 to 0.574 ns ahead (trial cg12). Run r24's clock tree
stage gave the same reports as trial cg12.

The stage times are listed below.

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
synthesis, 01-08    -         as run r23 (same inputs)
09_clock_tree       546 s     as trial cg12
10_global_route     628 s     0 overflow after 30 extra iterations and one
                              trunk rule dropped (run r23: 479 s, the same)
11_route_repair     stopped   after 100 minutes in its final global route:
                              296 extra iterations, the trunk rule dropped from
                              ten nets one by one (run r23: 31 iterations, one
                              net, 1,338 s for the stage)
==================  ========  ==================================================

The nets that lost the rule lie apart, from the west diagonal bank channel's
mouth to the row banks' SRAM feeds, so the overflow moved from one place to
the next:

::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_38_0_core_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_6_21_0_core_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_34_0_core_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_36_0_core_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_syndrome_row_g_row_u_bank_a_low_u_macro_clock_feed
    ...
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_1_core_clk

The two-stage feeds add 45 buffers and 45 short trunk nets beside the tree
nets' drivers, and 41 trunk diodes (2,772 against 2,731). Why the final
global route then no longer clears was not found. Run r24 was stopped at
03:06 UTC, since it could no longer end within the session, and commit
bb8a24b returns the feeds to run r23's.

Feed resize in the ECO rounds
=============================

Each ECO round now gives a core_clk gate whose latest leaf on the extraction
comes after the latest free leaf the next larger feed buffer
(flow/gate_feed_eco.tcl, sizes sg13g2_buf_4, sg13g2_buf_8 and sg13g2_buf_16),
so that the stronger buffer drives the wire that the route actually built.
Two trials measured it.

Trial cg13 swapped the late gate's feed buffer to an sg13g2_buf_8 in run
r23's final database and read the same final extraction with the own clock
report. On the same wires the gate's clock pin went from 2.511 to 2.345 ns
at slow and its leaves from 3.315 to 3.113 ns:

::

    core_clk  slow   leaves     6451      2.915      2.774      3.118      0.344
    core_clk  slow   free       3330      2.895      2.774      3.109      0.336
    core_clk  slow   gated      3121      2.937      2.809      3.118      0.309
    PASS clock_report: core_clk skew within 0.4 ns at slow over free and gated leaves, ...

Trial cg14 ran the first ECO round's repair stage with the step on run r23's
antenna database, in a build folder of its own. It resized 11 feeds, the
late gate's among them:

::

    u_syndrome_diag.g_diagonal.u_bank_a_high.u_collar.u_result_gate.u_cell: leaves to 3.017 ns, latest free leaf 2.672 ns, feed ... to sg13g2_buf_8
    u_syndrome_diag.g_port\[2\].u_data_gate.u_cell: leaves to 2.796 ns, latest free leaf 2.672 ns, feed ... to sg13g2_buf_8
    11 clock gate feeds resized

The other ten gates' latest leaves were 0.02 to 0.12 ns after the latest
free leaf. The step's arrivals on the antenna database run about 0.4 ns below
the own clock report's on the routed databases, for a reason not examined,
and the step compares them only with each other. On run r23's own first ECO
route, before any resize, the own clock report on a nominal extraction reads:

::

    core_clk  slow   leaves     6451      2.916      2.785      3.326      0.541
    core_clk  slow   free       3330      2.894      2.785      3.107      0.322
    core_clk  slow   gated      3121      2.939      2.807      3.326      0.519
    FAIL clock_report: core_clk skew 0.541 ns at slow, over 0.40 ns

Trial cg14's first ECO route (stage 15) on its repair is not yet measured:
it had reached 0 router violations and was in its antenna rounds when this
record was written.
