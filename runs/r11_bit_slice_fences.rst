============================================================
Run r11: bit-slice fences and signal layers, at global route
============================================================

Run r09 routed with 58 tracks of global-route overflow at the row channels'
mouths. The channel report of run r09 (scripts/channel_nets.tcl on its global
route) found the cause. The four buses of the plan stay within their budget at
every mouth, but a third of the row pairs' bit-slice registers were placed
outside their channels, and 819 to 858 cells of other units, u_solver among
them, sat inside the row channels. Their nets crossed the row mouths twice.

The runs below were all made on the netlist and floorplan of run r09, from its
grid database, each in a folder of its own. Each was judged on a short global
route of three congestion iterations after the clock tree (the same layer
settings as the flow, a slow corner only), and the best one on the flow's own
global route stage. No detailed route was started.

Changes
=======

The changes tried are listed below.

======  ====================================================================================
Run     Change from run r09
======  ====================================================================================
r11a    Signal layers Metal2 to Metal5. Channel logic found by query and attached to
        exclusive regions, with the regions holding the instances directly.
        Layer adjustments Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15. Clock
        trunks at double width and spacing.
r11b    As r11a with TopMetal1 as a signal layer again.
r11c    As r11b with the instances in a group of each region, so that the placer
        sees them, and fences below the solver stores for the stores' own logic,
        the pins' registers and the ring unit. Timing-driven placement stopped
        with RSZ-2008, so the placer ran without it.
r11d    As r11c without the south fences.
r11e    As r11c without the ring unit in the west corner.
r11f    As r11e with the placer stopped at an overflow of 0.15 (commit a2cfb42, the
        flow's settings from then on).
r11g    As r11f with a Metal3 adjustment of 0.3, on the flow's global route stage.
r11h    As r11f with Metal1 a signal layer again (adjustment 0.8).
r11i    As r11f with the via stacks of the two TopMetal1 straps at the mouths removed
        in the channel rows (a trial on r11f's database, not a flow change).
r11j    As r11f with channels of 143.64 um (38 rows) in place of 120.96 um.
r11k    As r11f with the channel fences ending 40 um short of the mouth and a placement
        blockage over those 40 um, to keep the mouth clear of cells.
r11l    As r11f with the placer's maximum density penalty coefficient at 1.02 in place of
        the default 1.05 (commit 5f2fbde).
r11m    As r11k with the coefficient at 1.02.
======  ====================================================================================

Results
=======

The short global routes are compared below. Overflow is the router's total
after the given number of congestion iterations, in gcell tracks, and demand
is its total over the signal layers.

======  ==========  ========  =========  =========  ==========================================
Run     Iterations  Overflow  Demand     TopMetal1  Where
======  ==========  ========  =========  =========  ==========================================
r09     10          58        552,535    9%         row channels' mouths
r11a    3           20,844    519,118    -          Metal4 over the macro columns
r11b    3           458       505,430    26%        over the macros at both die edges
r11c    3           2,325     707,563    16%        east exit of the west corner
r11d    3           750       618,766    25%        over the solver stores
r11e    3           7,775     720,960    27%        everywhere: the placer diverged
r11f    3           177       654,756    15%        row and anti-diagonal mouths
r11f    12          222       687,372    6%         the two TopMetal1 straps at the mouths
r11h    12          223       690,625    5%         the two TopMetal1 straps at the mouths
r11i    12          255       691,367    6%         the two TopMetal1 straps at the mouths
r11j    12          287       691,543    5%         west corner's exit and the mouths
r11k    12          8,134     803,143    -          everywhere: the placer diverged
r11l    12          227       644,596    6%         the gcell columns inside the mouths
r11m    12          679       686,730    9%         the mouths, Metal5
======  ==========  ========  =========  =========  ==========================================

The flow's own global route stage (30 congestion iterations) ran on r11f and
r11g. Neither cleared its overflow: each time the router ended its iterations,
dropped the clock trunks' non-default rule (GRT-0273) and began another round.
Both were stopped in their second round, after about 25 minutes each, so the
stage gave no final figure. Route repair and the detailed route were not run on
either.

Diagnosis
=========

Run r11a left the macro columns without a vertical signal layer, since the
SRAMs block Metal1 to Metal4. Its short route found 331 nets that cross a
macro column from south to north: solver write data from registers placed
below the stores (u_solver.write_data and its write muxes, 52 and 85 nets),
solver read data, clock trunks and the BIST address. TopMetal1 carries them,
so it stays a signal layer (run r11b).

The regions of r11a and r11b held their instances through
odb::dbRegion::addInst, which the global placer does not read, so those runs
were placed as r09 was. From r11c on the instances are in a group of each
region, and the placer reports each region.

With the channels fenced and the corners free (r11d), the solver's datapath was
placed below the stores, next to the stores' pins, and its buses to the
channels climbed over the stores. Fencing the corners for the stores' own logic
(r11c) moved the datapath into the centre column, but the ring unit in the west
corner then sent 252 of the 995 nets that crossed the corner's east edge. Run
r11e left the ring unit out of the corner, and its placer diverged in its last
iterations:

.. code-block:: text

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  270 overflow: 0.250 HPWL: 3085092106

The snapshot it fell back to holds the cells in clusters, which gave the worst
route of the series. Run r11f stops the placer at an overflow of 0.15, before
the divergence, and leaves the rest to detailed placement. Its short route is
the first to beat run r09, with TopMetal1 back at 15% and the overflow at the
mouths of the row and anti-diagonal channels only.

Twelve iterations leave more overflow than three, so the router does not
converge at the mouths. Of the 222 tracks of r11f after twelve iterations, 109
lie between x = 760 and 780 um and 52 between 1,880 and 1,900 um, the gcell
columns just inside the west and east macro columns' inner edges, over the
whole height of each row and anti-diagonal channel. Every gcell there holds 20
to 24 tracks and carries 21 to 26 nets, so the mouths are full across their
height rather than blocked at one spot. The VDD strap at 766.28 to 782.28 um
and the VSS strap at 1,887.68 to 1,903.68 um run in those gcells, and their via
stacks take 2 to 4 of the tracks. Removing those stacks in the channel rows
(r11i) gave 255, no better, so the stacks are not what limits the route.
Metal1 as a signal layer again (r11h) gave 223. Channels of 143.64 um (r11j)
gave 287: the mouths still overflowed, and the west corner, now 170 um tall,
overflowed at its east exit. The fault is the mouths' traffic against their
tracks, which the plan's first count of about 220 wires underestimated by a
third.

The per-macro pin figures of r11f, at the clock tree with placement estimates,
are listed below. They are not comparable with the routed figures of run r09
(A_DOUT up to 108 fF, A_ADDR slew up to 1.34 ns), which were taken after
extraction on a detoured route.

=========================================  ===========  ===========  ==========
Figure, worst over the 14 macros           r11f         Limit        Macro
=========================================  ===========  ===========  ==========
A_DOUT load                                30.4 fF      64 fF        row B high
A_ADDR slew                                0.446 ns     0.595 ns     anti A low
A_DIN slew                                 0.454 ns     0.595 ns     diag B high
=========================================  ===========  ===========  ==========

What followed
=============

The flow of commit a2cfb42 keeps r11f's arrangement, which is the best of the
series and the one that follows the plan's floorplan. No detailed route was
started, because no global route was clean. What is left at the mouths is the
traffic itself: the BIST results (fail flag, fail address and signature of each
collar, 52 wires a channel) and the read data that leave a channel beside its
read mux are the classes over the plan's count, and reducing them is an RTL
change that this record now gives the reason for.

The placer diverged once more in r11k, although it stops at an overflow of 0.15
(it fell back to iteration 265 at 0.249), so that trial says nothing about the
clear strip by itself. A divergence of the placer's Nesterov steps comes from
a density penalty that grows too fast, so r11l and r11m lower its maximum
growth per iteration from 1.05 to 1.02. Both converged, in about 1,320
iterations against about 390, with no fallback. r11l routes as r11f did (227
tracks after 12 iterations) with 6% less demand, a placed WNS of -0.19 ns
before repair (-1.08 ns in r11f) and +0.15 ns after the tree. r11m, placed
cleanly, shows that a clear strip at the mouths makes the route worse (679),
because the cells it moves out then send their nets across the mouth as well.
The flow takes the coefficient of r11l.

make channel_report on the twelve-iteration route of r11l gives the nets across
each mouth listed below, traced to the registers at their ends. Read data,
control and the BIST wires are the classes over the plan's count.

=========  ====  ====  ==============  =====  ====  =======  =====
Mouth      Nets  Beat  Read to solver  Write  BIST  Control  Clock
=========  ====  ====  ==============  =====  ====  =======  =====
row low    361   60    89              41     74    69       9
anti low   371   63    75              38     84    76       13
diag low   334   55    71              39     76    79       4
row high   324   54    86              33     74    57       8
anti high  342   59    71              41     78    63       10
diag high  317   57    76              40     77    54       5
=========  ====  ====  ==============  =====  ====  =======  =====

Each class counts a net by the registers at its ends, buffered segments
included, and the plan's counts are 64 beat, 64 read, 64 write and about 30
control wires. The Metal3 and Metal5 tracks
across a mouth number 294 each before the router's reserve, and the route fills
the gcells there to their capacity.

Not run: route repair, the detailed route, the antenna and ECO stages and the
sign-off command on any r11 database. The routed figures of the README are
still those of run r09.
