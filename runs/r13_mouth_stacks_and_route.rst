==================================================
Run r13: mouth tracks, first clean global route
==================================================

Run r12 left the route after repair 168 to 199 tracks over, in the gcells just
inside the channel mouths, and the detailed route refused to start. This run
found what takes the mouths' tracks, cleared the route after repair, and routed
the block to its end.

Cause
=====

The congestion report of trial r12i (route repair's final route, 168 tracks)
was read by gcell. All but 10 of the tracks lie in two bands of x, 750 to
800 um and 1,850 to 2,000 um, that is, at the west mouth (the west macros end
at 794.56 um) and the east mouth (the east macros begin at 1,874.88 um).

==========================================  ======  ==============================
Gcells                                      Tracks  Nets
==========================================  ======  ==============================
Inside the channels, capacity 2 to 23       96      channel buses, clock leaves
Over the macro corners beside the mouths,   68      clock leaf nets, one or two a
capacity 0 or 1                                     gcell
Vertical                                    4       clock leaf nets
==========================================  ======  ==============================

Two TopMetal1 straps stand beside each mouth: VDD at 766.28 to 782.28 um, inside
the west channels, and VSS at 819.68 to 835.68 um, just past the west mouth;
VSS at 1,887.68 to 1,903.68 um inside the east channels, and VDD at 1,834.28 to
1,850.28 um past the east mouth. The core grid joins every rail of a strap's net
to the strap by a stack of five vias, read from the grid database of commit
34fb6a1:

=============  ===============================
Via            Pad on the routing layers
=============  ===============================
via2_3         Metal3 1.52 x 0.20 um
via3_4         Metal3 1.52 x 0.20 um
via4_5         Metal5 1.52 x 0.20 um
via5_6         Metal5 3.14 x 0.62 um
=============  ===============================

The rails of one net are 7.56 um apart, so each 7.2 um gcell row under such a
strap loses one Metal3 track and two Metal5 tracks of its 17 on each layer,
about a tenth of what the router counted there after its reserve (40% of Metal3,
15% of Metal5). Every net between a channel and the centre column crosses two
such straps, and the mouths were a track or two short.

Trials
======

The trials started from the clock-tree database of trial r12h (the
deterministic placement of commit d157184, netlist of commit 7677d71), each in
a folder of its own, and ran the flow's global route stage and route repair
stage unchanged but for the item named.

=====  ====================================================================
Trial  Change
=====  ====================================================================
r13a   Rail stacks taken out inside the channels within 60 um of each mouth
       (885 vias, 6 mouths)
r13b   As r13a, and 30% of Metal3 and 5% of Metal5 held back in place of 40%
       and 15%
r13c   30% of Metal3 and 5% of Metal5 held back, stacks in place
=====  ====================================================================

=====  ============================  ===================================  ===================
Trial  Global route stage            Route repair                         Timing at global
                                                                          route after repair
=====  ============================  ===================================  ===================
r12h   59 tracks after 30            168 tracks                           not read
       iterations
r13a   0 after 32 iterations         2,744 long-wire and 212 hold         -
       (11 min)                      buffers; the final route had not
                                     cleared after 88 iterations and had
                                     dropped the trunk rule on two clock
                                     nets (GRT-0273), stopped at 55 min
r13b   0 after 9 iterations          0 tracks; 2,487 long-wire and 470    setup +0.18 ns,
       (1 min 36 s)                  hold buffers                         hold +0.07 ns
r13c   0 after 7 iterations          0 tracks; 2,445 long-wire and 122    setup +0.17 ns,
       (1 min 5 s)                   hold buffers                         hold -0.03 ns
=====  ============================  ===================================  ===================

The stacks alone clear the first route but not the route after repair; the
reserve alone clears both. The flow takes both (commit 34fb6a1), so that the
mouths gain real tracks and not only the router's count of them: a gcell row
there now offers about 28 horizontal tracks, and a channel of 122.4 um about
470, against 314 to 363 nets (run r12). In trial r13b the slew, capacitance and
fanout checks at global route pass, and the macro pins read as below (worst
per macro, slow corner, global-route parasitics).

==============================  ============  ============  ============
Figure                          A_DOUT load   A_ADDR slew   A_DIN slew
==============================  ============  ============  ============
Bank macros, 12                 7.3 to 12.3   0.237 to      0.127 to
                                fF            0.311 ns      0.185 ns
Solver store macros, 2          10.1 and      0.207 and     0.413 and
                                28.0 fF       0.212 ns      0.490 ns
==============================  ============  ============  ============

A rail in the cleared zone is fed from the next strap of its net, 106.8 um
further on. flow/grid.tcl stops when it finds other than six mouths or no via
to take out; both stops were seen once, with the channel height set above the
real gaps (FLW-0043, 0 mouths) and with a reach of 0 um (FLW-0044). The drop
and strap current figures of the new grid come from the sign-off run below.

The first placement of commit 34fb6a1 from a clean checkout placed every cell
as trial r13b's (identical instance, place and orientation list after detailed
placement), and its global route stage gave the same figures (623,463 demand,
5,535,856 um, setup -0.43 ns and hold -0.12 ns before repair).

Flow run
========

make signoff ran from a clean checkout with build/ empty, in three starts:

=====  ========  ===================================================================
Start  Commit    What happened
=====  ========  ===================================================================
1      34fb6a1   placement identical to trial r13b's (every instance's place and
                 orientation after detailed placement), global route stage equal
                 to r13b's (623,463 demand, 5,535,856 um, setup -0.43 ns and hold
                 -0.12 ns before repair); stopped in the detailed route once trial
                 r13b's antenna stage had stopped with DPL-0036 on all 141 diodes,
                 since the fill left no free site (fixed in b501d57)
2      b501d57   synthesis to the antenna stage; stopped when the ECO stage began,
                 since trial r13b's ECO had stopped with DRT-1010 (non-orthogonal
                 wires on 103 nets after an incremental route begun without the
                 flow's layer settings; fixed in f3860f7 and cb8ba59)
3      850c050   make signoff again in the same checkout, pulled to 850c050: every
                 stage up to the antenna stage was current by its inputs' content
                 and was kept, and the ECO stage, final, GDS, views, the sign-off
                 command and the own checks ran
=====  ========  ===================================================================

So the sign-off figures below come from one checkout and from committed files,
but not from one command: the release run of one command from an empty build/
is still to be made. The stages' times (the .time files in build/flow/logs) are listed
below.

==================  ============  ============================================
Stage               Time          Result
==================  ============  ============================================
global place        8 min 29 s    with the scan stitch
clock tree          5 min 52 s
global route        2 min 9 s     0 tracks of overflow after 9 iterations
route repair        13 min 32 s   0 tracks; 2,487 long-wire and 470 hold
                                  buffers; setup +0.18 ns, hold +0.07 ns
detailed route      35 min 43 s   0 violations after nine passes
antennas            28 min 12 s   91 nets, 141 diodes; 6 nets, 6 diodes; 0
ECO                 44 min 25 s   see below
final               1 min 13 s
==================  ============  ============================================

The detailed route's passes gave 19,070, 4,169, 3,823, 145, 48, 4, 2, 2 and 0
violations, as in trial r13b, which ran alone on 14 threads in 23 min 44 s.

ECO
---

On the antenna stage's database the flow's extraction gave setup +1.29 ns and
hold -0.30 ns (slow) and -0.12 ns (fast), all at the solver store's A_DIN pins.
The ECO inserted 170 long-wire and 346 hold buffers (516 cells new, resized or
moved), routed the block again (0 tracks of overflow; 313 layer jumpers and 77
diodes on the global route), and its detailed route ended with 0 violations;
two antenna rounds then took 58 and 6 nets to 0. The ECO's own report after
its route read setup +0.37 ns and hold +0.08 ns, but the final stage's
extraction, written as SPEF and read back, reads setup -1.93 ns (TNS -375.84
ns) and hold 0.00 ns, and the sign-off command -2.40 ns.

The worst sign-off path was then read with the flow's in-session extraction
(extract_parasitics, no SPEF read back) on both the antenna stage's and the
final database. It reads the same on both, to the picosecond, with +4.25 ns of
slack, and its sg13g2_nand3_1 drives 18 fF there against 188 fF in the
sign-off command's timing. The ECO therefore did not lose that path; the flow's
in-session extraction does not give the parasitics that the written SPEF
gives, and the ECO repaired, and reported, on the former. A SPEF written from
the antenna stage's database in such a session could not be read back
(STA-1670 at the core_clk net, whose connection section is empty; the
extractor warns that the net starts from no pin). Why the in-session figures
differ is not yet found. The ECO has to repair on parasitics read from SPEF,
as the final stage reads them.

Sign-off run
============

The sign-off command ran in full on the final database (build/signoff/gentian_ec
of the checkout): SIGNOFF FAIL, 20 checks passed.

.. code-block:: text

   SIGNOFF FAIL gentian_ec (not signed off): 20 passed; failed: crossings,
   routing, antenna, drc, lvs, clocks; open: slack, electrical; not
   applicable: lock, frozen, rebuilt, levels, faults, record

Routing, antenna, drc, lvs and clocks failed only on their pending rows, which
still held run r09's misses: each of their own items passed ("nothing fails
under the pending row ... remove the row"). The rows are removed.

===========================  ==========================  ==========================
Figure                       Run r09                     Run r13
===========================  ==========================  ==========================
Router violations (routing)  1,472 markers, 426 shorts   0, 0 shorts, 0 opens
Antenna nets                 424                         0
DRC markers, main rules      285 (M2.b 244)              0 (590 KLayout rules)
LVS                          165 shorts                  clean, 193,871 instances
Setup, slow, func and mbist  -3.84 ns, 213 endpoints     -2.40 ns, 823 endpoints
Recovery, slow               passes                      -0.11 ns, 1 endpoint
Hold, worst corner           +0.068 ns                   +0.018 ns (fast)
Clock pin slew, typical      415 ps at one pin           98.8 ps
Port skew, slow, worst mode  0.53 ns                     0.63 ns in shift (at most
                                                         1.5), 0.40 ns in func
SRAM input slew, slow        45 pins, worst 1.34 ns      45 pins, worst 1.538 ns
                                                         (solver store A_DIN[55])
A_DOUT load                  70 pins over 64 fF          all within, worst 30.9 fF
Shift capacitance            passes                      3 buffers over 300 fF
Crossings                    pass                        chain 7 ends on a first
                                                         synchronizer stage
IR drop, sign-off            0.72%, 0.73%                0.76%, 0.82%
Power                        110.6 mW                    115.9 mW
Utilization, routed          56.38%                      57.39%
Synthesized cells            42,268                      42,999
Wire length                  4,023,829 um                4,527,150 um
===========================  ==========================  ==========================

The worst setup path runs from u_solver.solver_anti_set_reg through two
sg13g2_buf_1 fanout buffers (1.35 ns slew at 214 fF) and a sg13g2_nand3_1 that
drives 188 fF (2.62 ns) to the anti-diagonal bank's write data registers; the
recovery path runs from the core reset synchronizer through eleven buffers,
most of them sg13g2_buf_1, to the row bank collars. Chain 7 ends on
u_ring.u_configuration_needed_sync.stage1_reg, whose D comes from a core_clk
register through an inverter; the stitching and the target check walked
through buffers only. Commit 2c068e0 walks through inverters in both; the
corrected target check fails on this database (chain 7, ends on a synchronizer
1) and passes on a new stitch of its grid database.

Own checks
==========

================  ======  ====================================================
Check             Result  Figures
================  ======  ====================================================
final_check       pass    66 of 66 (the chain end above was not caught then)
clock_report      fail    core_clk skew 0.877 ns at slow, 0.430 ns at fast,
                          against 0.4 ns; the east bank macros' clock offset
                          0.25 to 0.27 ns at slow, outside 0.35 to 0.65 ns;
                          the west ones and both store macros 0.49 to 0.57 ns
grid_current      fail,   stopped on 92 antenna diodes whose Liberty power
                  then    totals are negative (to -16 pW); commit 444df35
                  pass    counts those as 0 W, and on this run's files it
                          passes: drop 11.44 mV (VDD) and 12.24 mV (VSS) at
                          1.25 times, Metal1 49.8%, Metal4 20.2%, Metal5
                          19.4%, TopMetal1 12.7%, Via1 to Via4 11.8% and
                          TopVia1 3.4% per cut
scan_shift_sim    pass    8 chains of 921 to 922 and 615 flops, 1,908 cycles
bist_sim          pass    14 of 14 macros, BIST_DONE after 100.6 us
four_state_sim    pass    RTL and final netlist
================  ======  ====================================================

The routed layout and the congestion map of the final database are
runs/layout.png and runs/congestion.png (make pictures in the same checkout).

What follows
============

The route is clean, so the next run works on timing and the tree: make the ECO
repair on parasitics read back from SPEF (and find why the in-session
extraction differs), keep sg13g2_buf_1 out of the fanout repair of
high-fanout selects and resets, repair the store's A_DIN slew, and bring the
east bank macros' clock offset and the core_clk skew into their windows. Then
make signoff runs once from an empty build/ for the release.
