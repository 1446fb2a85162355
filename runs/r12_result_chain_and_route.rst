=====================================================
Run r12: BIST result chain, Metal3 reserve and trunks
=====================================================

Run r11 left 227 tracks of global-route overflow after 12 congestion
iterations, in the gcell column just inside each channel mouth, and its channel
report named the BIST wires as the largest class over the plan's count (74 to
84 nets a mouth, of which 52 were the fail flag, fail address and signature of
the channel's two collars). Commit 7677d71 passes each channel's results to the
ring as one 16-bit word along a registered chain of its two collars, selected
by the status word index, so 16 result wires and the two fail flags leave a
channel. The ring's register map and the status word order are unchanged. The
bench, coverage and mutants checks pass on it, with the same six survivors as
run r10.

Trials
======

The trials were judged on short global routes after the clock tree, at the slow
corner only, each in a folder of its own. Trial r12b reused the clock-tree
database of run r11l; the others used the one of r12a, placed from the netlist
of commit 7677d71.

=====  ==========================================================================
Trial  Change
=====  ==========================================================================
r12a   BIST result chain (commit 7677d71), flow of run r11l, no clock trunk rule
r12b   Database of r11l, Metal3 region adjustment of 0.2 in an 80 um strip
       inside each mouth
r12c   As r12a with 40% of Metal3 held back in place of 50%
r12d   As r12a with 30% of Metal3 held back
r12e   As r12c with the flow's clock trunk rule (double width and spacing) on
       all 569 trunk nets
r12f   As r12e with the rule on the 328 trunks two or more levels above the
       leaf nets
r12g   As r12e with the rule on the trunks whose pins all lie in the centre
       column (347 nets)
=====  ==========================================================================

The results are listed below. Overflow is in gcell tracks, and demand is the
router's total over the signal layers.

=====  ==========  ========  =======  ================================================
Trial  Iterations  Overflow  Demand   Note
=====  ==========  ========  =======  ================================================
r11l   12          227       644,596  reference, Metal5 148, Metal3 60
r12a   12          86        630,212  Metal5 56, Metal3 20, the same mouth columns
r12b   12          1,192     646,767  Metal3's resource rose from 462,822 to
                                      852,895 over the whole layer
r12c   none        0         605,129  45 s
r12d   none        0         605,725  55 s
r12e   3           54        611,179  Metal2 at the west die edge, x 0 to 7.2 um
r12f   over 16     -         -        not clear after 16 iterations, stopped
r12g   none        0         611,321  40 s
=====  ==========  ========  =======  ================================================

Diagnosis
=========

The chain took about 22 BIST nets off each mouth (50 to 59 traced against 74 to
84), and the overflow fell to 86 tracks, spread as one track over capacity in
most gcells of the same columns. The mouths were therefore one track a gcell
short. A gcell of 7.2 um holds 17 Metal3 tracks, of which the flow had kept 8.5
for the detailed router. Keeping 10.2 (40% held back) cleared the route with no
congestion iteration at all (r12c), and 30% (r12d) gave nothing more, so the
flow takes 40%. A Metal3 region adjustment confined to the mouths (r12b) cannot
be used: the router applied it to the whole layer in place of the layer
adjustment.

The flow's global route stage then ran on the netlist of r12a with the clock
trunk rule on every trunk (commit 57fc54b, from a clean checkout), and did not
clear in 30 iterations. The router dropped the rule on one net (GRT-0273) and
began another round, twice, and the stage was stopped. The short route with
the rule (r12e) shows why: with wider trunks in the mouths, nets between two
channels of one column left the centre column and ran along the die's west
edge, where the Metal2 column overflowed. The trunks that enter a macro column
cross a mouth. Keeping the rule to the trunks in the centre column (r12g)
routes clean with no iteration. Commit af9ed96 did so, but found the east
column by a flush edge, and the east macros end 0.32 um short of the core's
edge, so 461 trunks kept the rule and the stage again needed iterations. It was
stopped and commit 6edb361 finds each column by the macros' side of the core
(344 trunks).

Flow run
========

make signoff ran from a clean checkout of commit 6edb361 with build/ empty.
Its global placement was not that of r12a, although the netlist and the grid
database were the same: the south corners' regions held 898 and 1,049 cells
against 899 and 1,052. flow/channels.tcl visited its candidates in the order
of their handles' text, which follows memory addresses. Commit d157184 visits
them by name, and two global placements of one grid database are then
identical, byte for byte, as are their clock trees.

The run's figures are listed below. The placement routed worse than r12a's,
and the repair at global route added 2,873 buffers on 1,409 nets longer than
the 600 um bound, 641 hold buffers and 3,500 nets, most of it across the
mouths again.

=====================================  ==================  ==================
Figure                                 Global route stage  After route repair
=====================================  ==================  ==================
Overflow, gcell tracks                 45 (30 iterations)  199 (Metal5 165)
Demand                                 661,499             673,854
Setup WNS, slow, route estimates       -0.16 ns            -
Hold, worst of slow and fast           -0.21 ns            -
Runtime of the route                   13 min 51 s         36 min 15 s
=====================================  ==================  ==================

.. code-block:: text

   [INFO RSZ-0037] Found 1409 long wires.
   [INFO RSZ-0038] Inserted 2873 buffers in 1409 nets.
   [INFO RSZ-0032] Inserted 641 hold buffers.
   global route overflow after repair: 199

The detailed route refuses a global route with overflow, so the run was
stopped in route repair's antenna step. No detailed route, antenna, ECO or
sign-off figure came from it.

The nets across each mouth in r12a (make channel_report on its twelve-iteration
route) are listed below, traced to the registers at their ends.

=========  ====  ====  ==============  =====  ====  =======
Mouth      Nets  Beat  Read to solver  Write  BIST  Control
=========  ====  ====  ==============  =====  ====  =======
row low    363   59    93              53     50    75
anti low   362   61    79              43     54    78
diag low   327   56    83              42     54    69
row high   331   59    77              46     59    64
anti high  334   59    78              47     56    59
diag high  314   56    80              44     54    65
=========  ====  ====  ==============  =====  ====  =======

The read data class is still above 64. Its extra nets are read-register outputs
whose loads (forward mux, XOR, collar and the next scan flop) sit within the
gcell column that straddles the macro column's edge, so the report counts
them at the cut although they do not leave the channel. Of the 363 nets across
the row low mouth, 2 are there only for the scan chain.

Trials on the deterministic placement
=====================================

The flow of commit d157184 placed the netlist of commit 7677d71 twice from
one grid database, with identical results, and the trials below were run on
that placement in folders of their own. None of them gave a clean route after
repair, so no detailed route was started.

=====  =============================================================  ================================
Trial  Change                                                         Result
=====  =============================================================  ================================
r12h   Flow's global route stage (30 iterations)                      59 tracks, 662,025 demand,
                                                                      at the mouths
r12i   As r12h, then route repair with the 600 um wire bound          2,867 buffers on 1,432 nets,
                                                                      582 hold buffers, 168 tracks
r12j   As r12i with a wire bound of 1,500 um                          415 buffers on 264 nets, 222
                                                                      hold buffers, 185 tracks
r12k   Short route with the gcell grid moved up by 1.88 um            59 tracks, no change
r12l   A clear engine of its own in each channel (RTL trial, not      75 tracks after 3 iterations,
       committed)                                                     245 after 30
=====  =============================================================  ================================

After three iterations, r12l's overflow lay almost all (71 of 75 tracks) in
one gcell row along the lower edge of the row A macros. That row holds 0.72 um
below the macro, so its horizontal capacity is 0, and the A_BIST_DIN pins of
each macro (one broadcast net to 64 pins) lie in it, so each buffered segment
of that net counts as one track over. Moving the gcell grid (r12k), which
would give that row about 1.9 um below every macro edge, changed nothing in
the router's figures. The congestion iterations then made the mouths worse
(245 tracks after 30), so the clear engine copies show no gain and were not
committed.

The repair at global route raises the overflow in every trial (45 to 199 in
the flow run, 59 to 168 in r12i): its long-wire buffers, the hold buffers at
the macro inputs and the full reroute after them all land in the mouths, which
are within a track of their capacity. A wider bound (r12j) takes six sevenths
of the buffers away but leaves the overflow at 185, and its timing was not
read, so the bound stays at 600 um.

What followed
=============

The mouths now carry their traffic on a lucky placement only (r12c, r12g), and
not after repair. The next step is to give them margin rather than to trim
single nets: fewer wires per channel by design (a write address formed in the
channel from the read address it follows, the clear count kept in the channel
and placed there), or more horizontal capacity at the mouths. Not run: route
repair to a clean result, the detailed route, antennas, ECO and the sign-off
command on any r12 database. The routed figures of the README are still those
of run r09.

