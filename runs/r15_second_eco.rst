================================================================
Run r15: a second ECO on kept guides, and core_clk skew by level
================================================================

Release run r14 ended with setup at slow 0.947 ns short on 157 endpoints,
53 pins over their slew limit and core_clk skew 0.832 ns. Its ECO had reached
-0.137 ns before the full new route that followed its repair. These trials
ran on copies of run r14's databases, on six or eight threads beside each
other, to find a second ECO round that keeps the route it repairs on, and
where the clock tree loses its balance. No run of make signoff was made.

Trials r15a to r15c: routing only the touched nets
==================================================

The second ECO (flow/eco2.tcl) read run r14's ECO database, extracted it,
scaled and read back the extraction by corner as the first ECO does, and
repaired it: before the repair the flow read -1.10 ns and 92.6 ns of TNS at
slow, as run r14's final stage did. repair_design inserted 49 buffers (16
slew, 2 fanout and 34 long-wire misses, with the test and BIST enables
free), repair_timing resized 75 gates up and swapped pins on 87 and left
-0.131 ns on three endpoints (RSZ-0062; worst u_solver.check_bytes[0]_reg/D),
and hold repair inserted 25 buffers. Legalization with the unchanged cells
locked moved 134 cells (1,500 um in all, 217 um at most); 244 nets sit on
them, 170 of which had wires.

================  =========================================  ===============================================
Trial             Route of the touched nets                  Outcome
================  =========================================  ===============================================
r15a              their wires removed; incremental global    DRT-1010 (non-orthogonal wire) on 100 nets at
                  route and detailed route in one session    the first optimization iteration; the route
                                                             stops
r15b              as r15a, and the wires of all 4,361 nets   0th iteration ends with 554,914 violations
                  that hold a point with an explicit         (202,000 Metal3 shorts, 125,000 Metal2 minimum
                  extension removed first                    area); stopped
r15c              their wires removed; incremental global    DRT-1010 on 100 nets at the first iteration,
                  route, database written; detailed route    the same nets as r15a
                  in a new session
================  =========================================  ===============================================

Every net named by DRT-1010 holds a wire point with an explicit extension
of 0 (odb's wire decoder, POINT_EXT), where a wire ends on an off-grid SRAM
pin (A_BIST_BM, A_DIN, A_BM of the banks, DRT-0418) or on a port pin at the
die edge; 4,698 of run r14's 55,652 signal nets hold one. The wires are whole:
for _20791_ the decoder gives three Metal2 paths, (30.72, 235.62) to
(30.72, 237.6), (30.72, 237.6) to (31.2, 237.6) and (31.2, 237.6) to
(31.2, 249.61) with the extended point last, and the router reports a
segment from (30.72, 237.6) to (31.2, 249.61), the start of the second path
and the end of the third. The same databases pass the detailed router
unchanged, with or without an incremental global route begun and ended
before it (two trials on run r14's final database, six threads): the router
then starts from the stored wires with 3,041 violations and was down to 2 in
its seventh iteration when a 25-minute time-out stopped both trials. So the refusal
comes with a route in which some nets are routed and others are not, in
which the router takes the stored wires as its starting route; its reading
of a path that begins where an extended point ended is then wrong. A last
trial, r15k, repeated r15c's repair and, in the new session, removed the
4,361 extended wires as well before the detailed route: the router did not
stop, but its 0th iteration ended with 554,767 violations, as in r15b, and
the trial was stopped. So a route that keeps part of the stored wiring is
not usable here, with or without a global route in the session. The kit's
pins and the router are left as they are; the ECO avoids that case.

Where core_clk loses its balance
================================

A script (not committed; it reads the arrival of the rising edge at slow at
every core_clk buffer's input and every register clock pin) ran on run r14's
clock tree database with placement estimates and on its final database with
the flow's slow extraction (final_slow.spef, capacitance times 1.12). The
macros' clock pins are left out.

===========================  ===================  ===================
core_clk register leaves     Placement estimates  Routed, extracted
===========================  ===================  ===================
Earliest to latest           2.609 to 2.975 ns    2.977 to 3.931 ns
Spread                       0.367 ns             0.954 ns
===========================  ===================  ===================

(scripts/clock_report.tcl reads 0.832 ns on the same database from the
nominal extraction.) By the leaves' x position the routed tree is later
everywhere, and most in the east:

==============  =======  ==========  ==================
x (um)          Leaves   Placed      Routed less placed
==============  =======  ==========  ==================
0 to 600        979      2.845 ns    +0.53 ns
600 to 1500     2,500    2.765 ns    +0.40 ns
1500 to 1800    1,291    2.748 ns    +0.49 ns
1800 to 2100    773      2.773 ns    +0.59 ns
2100 to 2700    908      2.859 ns    +0.74 ns
==============  =======  ==========  ==================

Two parts add up. The tree is already 0.1 ns later in the macro columns
than in the centre column with placement estimates. And the routed wire is
slower than the estimate from the first level down, by +0.18 to +0.24 ns at
the level-1 buffers' inputs, growing level by level to +0.37 ns (x 600 to
1200 um) and +0.66 ns (x beyond 2400 um) at level 8. The estimate is the
average of Metal4 and Metal5. The routed trunks that carry the double-width
rule, all in the centre column, run 91% on Metal2 and Metal3; the east
trunks, which keep the default rule since they have a pin in a macro column,
run 46% on Metal2 and Metal3, 43% on Metal4 and Metal5 and 11% on TopMetal1,
the west trunks 29% on TopMetal1. The platform's wire figures give Metal2 and
Metal3 2.5 and 1.5 times 10^-3 against about 0.65 times 10^-3 for Metal4 and
Metal5 (resistance per um), so default-width trunks on the lower layers in
the dense channels are the slow ones.

Global route estimates do not show this: on run r14's clock tree database
the leaves spread 0.618 ns with the flow's settings, 0.641 ns with clock
nets held to Metal4 to TopMetal1 (set_routing_layers -clock), and 0.647 ns
with the double-width rule on all 572 trunks (0 overflow; setup -0.45 ns at
global route against -0.13 ns), and the east gains only +0.15 ns over the
centre's +0.03 ns. Each idea therefore needs a detailed route and an
extraction to be judged.

Trial r15d: every wire rebuilt from kept guides
===============================================

The same repair as in trials r15a to r15c, then: incremental global route
ended, every signal wire removed (55,326) with the guides kept, fill placed
and the database written; in a new session the detailed route and the
antenna rounds (eight threads, beside other trials). The router began with
17,400 violations, reached 0 in its 46th iteration, and after it 45 nets
broke the antenna rule; three antenna rounds left 3, 1 and 0. The stage took
6,326 s on eight threads shared with two other routes.

=====================================  ==================  ==================
Run r14's ECO database                 Before (r14 final)  After trial r15d
=====================================  ==================  ==================
Flow, read back by corner, setup       -1.10 ns            -0.57 ns
Flow, TNS at slow                      -92.6 ns            -5.51 ns
Flow, hold                             +0.04 ns            +0.10 ns
Sign-off, setup at slow (func)         -0.947 ns, 157      -0.456 ns, 16
                                       endpoints           endpoints
Sign-off, hold                         +0.042 ns           +0.108 ns
Sign-off, pins over slew at slow       53                  14
Sign-off, capacitance in shift         499 fF (300 fF)     291 fF, passes
Sign-off, clocks                       passes              passes
=====================================  ==================  ==================

The sign-off figures are from signoff run --only slack,electrical,clocks
on the trial's final database (SIGNOFF PARTIAL: open slack and electrical,
clocks 24 of 24). The ECO's own report after the route and the final stage
now agree (-0.57 ns both), where run r14's differed by 1.6 ns.

The repair had read -0.131 ns; the rebuilt route gives back 0.44 ns on the
worst path, u_syndrome_diag.solver_set_delay[2]_reg to
u_solver.check_bytes[8]_reg, whose capture clock arrives 0.43 ns before its
launch clock (2.84 against 3.27 ns). On the path an xnor2_1, which has no
stronger size in the kit, drives 0.17 pF with a 2.12 ns slew; buffering it
failed on the read-back parasitics (RSZ-0075). The 14 slew misses are all
SRAM address, data and BIST pins with the macro's 0.595 ns limit at slow;
the worst, u_solver.u_store_low's A_DIN[8] at 0.979 ns, is driven by a
sg13g2_buf_1 that an earlier repair_design inserted (load_slew3512). The
shift-mode miss is gone, since the test enables were free for the repair.

Trial r15f: the double-width rule on every clock trunk
======================================================

Run r14's clock tree database was routed again with the rule on every net
between clock buffers (572 trunks, 336 in run r14), through global route,
route repair and detailed route, on six threads at low priority beside the
other trials. The leaves were then timed at slow on the detailed route's
extraction, scaled 1.12 and read back, as the ECO reads it; run r14's own
detailed-route database was timed the same way.

=====================================  ===================  ===================
Run r14's clock tree database          Rule on centre       Rule on every
                                       trunks (run r14)     trunk (r15f)
=====================================  ===================  ===================
Global route overflow                  0                    0
Setup at global route, after repair    +0.19 ns             +0.17 ns
Hold buffers in route repair           102                  269
Detailed route                         0 violations, 12     0 violations, 10
                                       iterations           iterations
Antenna nets after detailed route      73                   78
core_clk leaves at slow, extracted     2.944 to 3.947 ns    2.931 to 3.680 ns
Spread                                 1.003 ns             0.749 ns
Mean, x 0 to 600 um                    3.36 ns              3.24 ns
Mean, x 600 to 1500 um                 3.14 ns              3.11 ns
Mean, x 2100 to 2700 um                3.55 ns              3.39 ns
=====================================  ===================  ===================

The macro columns' leaves come 0.12 to 0.16 ns earlier and the centre's
0.01 to 0.04 ns; the spread falls by a quarter and still misses the 0.4 ns
target. The flow takes the rule on every trunk. The tree itself, 0.1 ns
later in the macro columns already on placement estimates, is the next part
to balance; none of it is changed here.

Trial r15i: the estimates that every repair before the route reads
==================================================================

Placement repair, the clock tree and route repair time the block on wire
estimates (placement and global route), which the flow took from the
technology LEF's layer figures. Run r14's route repair database, timed on
its global route in three ways:

==============================================  ===========  ============
Run r14's route repair database, slow           Worst setup  TNS
==============================================  ===========  ============
Global route, the technology LEF's figures      +0.19 ns     0
(as the flow read it)
Global route, the flow platform's layer         -1.51 ns     -303 ns
figures (setRC.tcl)
Global route, the platform's figures with       -2.06 ns     -640 ns
capacitance times 1.12 at slow and 0.88 at
fast (hold -0.08 ns)
Detailed route and antenna stage, extracted,    -3.02 ns     -584 ns
times 1.12 (the first ECO's starting point)
==============================================  ===========  ============

The LEF's Metal2 figures (0.103 ohm per square, 1.81e-5 pF/um2 and 4.47e-5
pF/um of edge) give about 0.09 fF/um, the platform's correlated figure
0.169 fF/um. So every repair before the route worked on wires about half as
heavy as the extraction finds, and met timing that the route then lost: this
is the 3 ns that the ECO has had to recover since run r13. Commit d96eca8
made every stage read the platform's figures from its file at run time, each
capacitance scaled as the ECO and sign-off scale the extraction (its reader
stops on a line it cannot read or on fewer than five metal layers, FLW-0004
and FLW-0005, each seen failing on an altered copy of the file).

Trial r15j: placement to global route on the platform's figures
===============================================================

Global placement to the first global route of commit d96eca8 ran on run
r14's grid database, on four threads beside the other trials.

=====================================  ===================  ===================
Stage                                  Run r14 (LEF         Trial r15j
                                       figures)             (platform figures)
=====================================  ===================  ===================
Placement repair                       5,587 buffers in     6,183 buffers in
                                       694 nets, -1.12 ns   999 nets, -4.05 ns,
                                       (ideal clocks)       TNS -1,114 ns
Utilization after placement repair     55% (report)         55.22% (target
                                                            check passes)
Clock tree stage after repair          +0.08 ns, 12 gates   -0.10 ns, 128 gates
                                       up, 1,348 hold       up, 122 buffers,
                                       buffers              1,017 hold buffers
core_clk leaves, placement estimates   0.367 ns spread      0.548 ns spread
First global route                     0 overflow after 6   not clear after 30
                                       extra iterations     extra iterations
=====================================  ===================  ===================

With the rule on every trunk the router then dropped it from two trunks
(GRT-0273) and began another 30 iterations; with the rule on the centre
trunks alone it did not clear in 30 either, and dropped it from one trunk.
Both were stopped, so the trial has no route repair or detailed route. The
repairs meet timing on the heavier estimates, but the placement that they
leave does not route with the flow's reserves. Commit d96eca8 is taken back
until the cause of the overflow is found; the estimates stay the LEF's.

Trial r15h: a third round, without sg13g2_buf_1
===============================================

To see whether rounds converge, a third round ran on trial r15d's result,
with sg13g2_buf_1 barred from the repair (set_dont_use) and repair_design
given a 20% slew margin, since the worst slew miss and many slow nets are
driven by that buffer (eight threads, beside other trials).

=====================================  ===================  ===================
                                       Trial r15d           Trial r15h
=====================================  ===================  ===================
Flow, after the repair                 -0.131 ns            -0.005 ns, 4
                                                            endpoints
Cells new, resized or moved            134                  32
Flow, after the rebuilt route          -0.57 ns, TNS -5.51  -0.72 ns, TNS -5.55
Sign-off, setup at slow                -0.456 ns, 16        -0.593 ns, 14
                                       endpoints            endpoints
Sign-off, pins over slew at slow       14                   15
Sign-off, hold                         +0.108 ns            +0.110 ns
=====================================  ===================  ===================

The third round's repair came within 5 ps of meeting timing and its rebuilt
route lost 0.72 ns again: the route rebuilt from the same guides moves the
worst paths by about half a nanosecond either way, so more rounds do not
converge. The worst paths are chains of single-drive gates (xnor2_1,
o21ai_1) on long nets with slews of 1 to 2 ns at slow, whose delay follows
each net's routed length, and the clock skew of about 0.4 ns between the
solver and the syndrome banks adds to them. A_DIN[8] of u_solver.u_store_low
stayed at 0.98 ns: repair_design did not resize or buffer its driver in
either round, for a reason not yet found. The flow keeps two rounds; the
third round's settings are not taken.

Trial r15g: both rounds of the new ECO on run r14's antenna database
=====================================================================

The ECO stages of commit bf3f98e (14_eco to 17_eco2_route) and the final
stage ran on a copy of run r14's antenna database, on six threads beside
the other trials; they are the stages that make signoff now runs after the
antenna stage.

=====================================  ===================  ===================
Stage                                  Flow, read back by   Run r14 (ECO with
                                       corner, slow         a new global route)
=====================================  ===================  ===================
Antenna stage database                 -3.02 ns, TNS -584   -3.02 ns
First round, after the repair          -0.137 ns, 9         -0.137 ns
                                       endpoints (440
                                       cells changed)
First round, after its route           -1.30 ns, TNS -117   -1.10 ns, TNS -92.6
Second round, after the repair         -0.101 ns (62 cells  -
                                       changed)
Second round, after its route (final)  -0.55 ns, TNS -6.00  -
=====================================  ===================  ===================

The first round's route from kept guides came out 0.2 ns worse than run r14's
route from a new global route, so kept guides alone do not hold the repair;
the second round recovers most of it. The stages took 218, 5,326, 146 and
6,868 s on six shared threads. After the second round's route 34 nets broke
the antenna rule, and three antenna rounds left 3, 1 and 1: net9806 still
breaks it, so this chain as it stands would fail the antenna check. On the
trial's final database signoff run --only slack,electrical,clocks gives
setup at slow -0.420 ns on 21 endpoints (2.77 ns of misses in all; worst
u_syndrome_diag.solver_set_delay[2]_reg to u_solver.check_bytes[8]_reg, as in
r15d), hold +0.107 ns, 17 SRAM pins over their slew limit at slow (worst
u_solver.u_store_high A_DIN[4] at 1.06 ns) and 4 at typical, no capacitance
miss in shift, and clocks 24 of 24 (SIGNOFF PARTIAL). Against run r14's
release figures (-0.947 ns on 157 endpoints, 53 slew pins at slow) the chain
that make signoff now runs gains about half a nanosecond of setup; it does
not close.

Open after these trials
=======================

* Setup at slow: about -0.42 to -0.59 ns on 14 to 21 endpoints after any
  round. The worst paths run from the syndrome banks' solver set registers
  through single-drive gates on long nets into u_solver's check bytes, with
  about 0.4 ns of clock skew against them.
* The route rebuilt from kept guides moves those paths by about half a
  nanosecond, so each round's repair needs a margin of that size, or the
  paths need strong drivers and short nets before the route.
* SRAM data and address pins over 0.595 ns at slow (14 to 17), each driven
  by a buffer that repair_design does not resize or move.
* The antenna rounds after the second round left one net (r15g).
* core_clk skew: 0.749 ns after the detailed route with the rule on every
  trunk (r15f) against 0.4 ns; the tree is unbalanced already on placement
  estimates.
* The estimates before the route are about half as heavy as the extraction
  (r15i); the placement that heavier estimates give does not route yet
  (r15j).

No make signoff ran on the changed flow; the next release run is the
measure of commits bf3f98e and 30d27e9 together.
