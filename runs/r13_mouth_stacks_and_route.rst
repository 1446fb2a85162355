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

Detailed route
==============

Trial r13b's repaired route was routed by the flow's detailed route stage on
14 threads. The route ended with no violation after nine passes, in 23 min 44 s
(5.1 GB).

====  ==================  ==========
Pass  Kind                Violations
====  ==================  ==========
0     initial             19,070
1     optimization        4,169
2     optimization        3,823
3     optimization        145
4     optimization        48
5     guide tiles         4
6     guide tiles         2
7     guide tiles         2
8     stubborn tiles      0
====  ==================  ==========

Wire length 4,509,443 um (Metal2 882,428, Metal3 1,631,290, Metal4 904,508,
Metal5 998,575, TopMetal1 92,640, Metal1 0) and 386,710 vias.

The antenna stage then stopped at its first round with DPL-0036 on all 141
diodes, since the fill placed before the detailed route left no free site.
Commit b501d57 takes the fill out around each round and places it again before
the route.
