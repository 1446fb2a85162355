=====================================================================
Trials cg1 to cg12 and runs r23a and r24a: clock gates in the tree
=====================================================================

The trials built the clock tree stage (09_clock_tree) of the gated RTL of
commit 50e3950 in a build folder of their own, on placement estimates, at
eight threads (cg1 at four). No trial went past the clock tree stage. Trials
cg1 to cg6 ran on the placement of commit 50e3950's flow, trials cg7 to cg10
on run r23a's placement (commit 7c26622: read registers moved to their pins,
repair margins), and trials cg11 and cg12 on run r23's placement, rebuilt in
the trials' own folder from the same inputs. Arrivals are late rising edges at the slow corner from the
flow's own session and its wire estimates (flow/open.tcl), which run about
0.8 ns longer than those of the same tree read with OpenROAD's default wire
estimates.

===== ============================================ =====================================================
Trial Clock tree stage                             Result
===== ============================================ =====================================================
cg1   flow of commit 50e3950: the tree builder     The builder takes the 43 core_clk gates' clock pins
      sees the gates on the clock                  for macro sinks and builds one early tree for them
                                                   from the root, gate clock pins about 0.80 ns, a
                                                   subtree below each gate; gated leaves 1.90 to 2.13
                                                   ns, free leaves 2.02 to 2.10 ns; each gate clocked
                                                   about 1.3 ns ahead of its enable's launch
                                                   (report_clock_skew: setup skew 1.78 ns); 696 register
                                                   groups padded with a leaf buffer
cg2   gates taken off the clock, register trees,   stopped with CTS-0056: the gated nets' names, passed
      then a second tree builder call on the gated as a Tcl list, kept their braces
      nets
cg3   as cg2, names joined with spaces             the second call stopped with CTS-0065 (normalized
                                                   values in the lookup table out of range)
cg4   one tree builder call on both clocks and the stopped with EST-0104 (inconsistent parasitics state)
      45 gated nets, gates then hung on the        after the gates' pins were connected
      clock's root net
cg4b  as cg4, parasitics estimated after the tree  stopped with FLW-0100: a gate was hung on a leaf
      and after the gates were hung                buffer that the padding step had placed below that
                                                   same gate, since the padding buffers of gated
                                                   registers bear the clock's name
cg5   tree nets behind a gate left out             complete gate placement, but with the 43 gates' wire
                                                   on the root net the free leaves' mean read 3.694 ns
                                                   while the gates were measured there, and about 2.77
                                                   ns once they were moved, so every target was about
                                                   0.9 ns late; gated leaves ended 3.04 to 3.41 ns; it
                                                   then stopped on a variable name shared with the SRAM
                                                   feed step
cg6   each gate first hung on its nearest register stage complete in 385 s: gate clock pins 1.37 to 2.09
      tree net, targets measured there, then up to ns (core_clk) against a free mean of 2.67 ns; each
      two placement passes; the clock tree stage   gate's leaves at 2.47 to 2.84 ns on average;
      of commit 7c26622 less its third pass, on    ring_clk's copies gate on the first level (0.30 ns),
      the placement of commit 50e3950's flow       its 545 leaves at 1.19 ns against 0.99 ns for the 67
                                                   free ones; macros 0.41 to 0.65 ns ahead of the leaves
                                                   (two 0.14 ns off target, hence the third pass); worst
                                                   setup +0.10 ns and hold +0.10 ns after repair; the
                                                   sign-off structure and equiv checks pass on its
                                                   database
r23a  make signoff of commit 7c26622, clean clone, stopped by hand in the route repair stage: on its
      build/ empty (the flow of cg6 with three     clock tree stage's database, the own clock report
      passes)                                      with the flow's wire estimates gives core_clk a skew
                                                   of 0.638 ns at slow (free leaves alone 0.376 ns,
                                                   against 0.140 ns for run r22's clock tree stage by
                                                   the same script): the gates' wires on tree nets slow
                                                   their branches
cg7   each gate fed by a buffer of its own at the  core_clk skew 0.288 ns at slow (free 0.192 ns, gated
      tree net's driver; each gate keeps its best  0.249 ns); each gate's leaves within 0.035 ns of each
      placement                                    other; two output entry gates 0.12 ns early; macros
                                                   0.46 to 0.63 ns ahead
cg8   root net offered to the gates                as cg7: the distance to the ring_clk port kept the
                                                   copies gate on the first tree level
cg9   root net's distance without weight, window   core_clk skew 0.198 ns at slow (free 0.192 ns, gated
      0.03 ns, a lead buffer for a gate still      0.149 ns); two of four early gates keep a lead
      early                                        buffer; ring_clk's copies gate on the root net gains
                                                   nothing (clock pin 0.47 ns); one macro 0.347 ns ahead
                                                   by the own clock report, outside 0.35 to 0.65 ns
cg10  macros placed before the gates, on the free  stage complete in 501 s: core_clk skew 0.194 ns at
      leaves' mean (the flow of run r23)           slow (free 0.192 ns, gated 0.139 ns), 0.103 ns at
                                                   fast; each gate's leaves 2.68 to 2.80 ns on
                                                   average against a free mean of 2.68 ns (flow's
                                                   figures); 6 of 16 early gates keep a lead buffer;
                                                   macros 0.455 to 0.574 ns ahead; ring_clk's copies
                                                   gate's leaves 0.30 ns after the free ones; worst
                                                   setup +0.16 ns and hold +0.10 ns after repair
r24a  make signoff of commit 2b121d1 (run r23's    stopped by hand in the first global route after 38
      flow with the double-width rule on the gate  minutes and 139 extra iterations (run r23: 30 in
      feeds), clean clone, build/ empty            7.5 minutes): the router dropped the rule from one
                                                   net after another in the diagonal channels
                                                   (GRT-0273), without clearing its overflow: one
                                                   SRAM feed and two gate feeds of u_syndrome_diag's
                                                   diagonal banks and one tree net
cg11  each gate feed an sg13g2_buf_8 in place of   core_clk skew 0.255 ns at slow (free 0.247 ns, gated
      sg13g2_buf_4                                 0.217 ns): the stronger buffers' inputs load the
                                                   tree nets, free leaves' mean 2.617 ns against 2.580
                                                   ns; u_syndrome_anti's bank B low collar gate took a
                                                   later tree net than in run r23 and its leaves came
                                                   0.2 ns after the free ones
cg12  the sg13g2_buf_4 feed buffer at the tree net stage complete in 501 s: core_clk skew 0.207 ns at
      drives an sg13g2_buf_8 beside it, which      slow (free 0.181 ns, gated 0.132 ns), 0.107 ns at
      drives the wire to the gate (the flow of run fast; macros 0.455 to 0.574 ns ahead; ring_clk's
      r24)                                         copies gate's leaves 0.3 ns after the free ones
===== ============================================ =====================================================


Arrivals in rows r23a to cg12 that come from the own clock report were read
with the flow's wire estimates (scripts/clock_report.tcl with
estimate_parasitics in place of the extraction, the same layers as
flow/open.tcl), not from an extraction, and are no sign-off figures.
