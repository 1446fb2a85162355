=====================================================
Run r14: ECO on read-back parasitics, release 1.0
=====================================================

Run r13 routed the block clean but left setup at slow 2.40 ns short after the
ECO, which had repaired and reported on parasitics that the sign-off command
does not see. This run found why, moved the ECO onto the extraction read back
by corner, measured where the core_clk skew grows, and ran make signoff once
as one command from a clean checkout for release 1.0.

Cause of the ECO's blind spot
=============================

The flow's stages from the clock tree on load two corners (slow and fast).
extract_parasitics in such a session, with no SPEF written and read back,
left the slow corner's nets without their wire capacitance. The same worst
path of run r13's final database reads as follows.

=====================================================  ===========  ============
Timing of u_solver.solver_anti_set_reg to              Worst setup  nand3_1 load
u_syndrome_anti.macro_write_data[131]_reg, slow                     (_58343_/Y)
=====================================================  ===========  ============
Flow, extraction held in the session (ECO report)      +4.25 ns     18 fF
Flow, the same extraction written and read back        -1.93 ns     170 fF
(final stage of r13)
Sign-off command                                       -2.40 ns     188 fF
=====================================================  ===========  ============

18 fF is the sum of the gate's load pins alone. The sign-off command reads the
nominal rules file and times the slow corner with its capacitances times 1.12
and the fast corner with 0.88 (its corners note), and 170 fF times 1.12 is
190 fF. With ground and coupling capacitance scaled so, the flow's final stage
reads -2.66 ns on run r13's final database, 0.26 ns below the sign-off
command, so the flow's figure errs on the safe side.

A SPEF written from run r13's antenna database could not be read back at
first (STA-1670 at its line 1,056,866): the net from the core_clk port to the
root buffer has an empty connection section, since the extractor could not
order its wire (ODB-0395, RCX-0114). The final database, routed again by the
ECO, has no such net.

Change
======

Commit 96c188e adds flow/parasitics.tcl. The ECO and the final stage extract
the routed database, scale the capacitances for each corner (adjust_rc, 1.12
at slow, 0.88 at fast), write each as SPEF, copy it without nets whose
connection section is empty (at most four, each named in a warning), and read
each back with read_spef -corner. final.spef stays the nominal extraction,
which the views and the clock report read. The copy step stops with FLW-0150
on a SPEF that ends inside a net (seen on a truncated file) and with FLW-0152
above four empty nets.

Trial r14a: the new ECO on run r13's antenna database
======================================================

The ECO and final stages of commit 96c188e ran on a copy of run r13's antenna
stage database, on six threads in place of fourteen, beside the release run.

==========================================  =================================
Step                                        Figures
==========================================  =================================
Read back before the repair                 setup -2.48 ns, TNS -565.10 ns,
                                            hold +0.03 ns (flow, slow and
                                            fast)
repair_design                               170 buffers on 174 nets (7 slew,
                                            3 fanout, 164 long wires)
repair_timing -setup                        930 endpoints, -2.540 ns to
                                            -0.333 ns, 16 left; 219 cells
                                            sized up, 125 pin swaps; every
                                            buffering move failed (RSZ-0075)
repair_timing -hold                         61 buffers, worst +0.027 to
                                            +0.100 ns
Global route of the whole block             0 tracks of overflow
Detailed route                              0 violations after nine passes,
                                            47 minutes on six threads
Antenna rounds                              59 nets, then 1, then 0
The ECO's own report after its route        setup -3.16 ns, TNS -778.57 ns,
                                            hold +0.05 ns
Final stage on the ECO's database           setup -1.58 ns, TNS -28.44 ns,
                                            hold +0.05 ns; one SRAM pin over
                                            its slew limit (store
                                            A_DIN[55], 1.38 ns)
==========================================  =================================

The ECO took 5,807 s and the final stage 173 s. The repair acts on the right
figures now, but the route that follows undoes part of it: the ECO destroys
every signal wire and routes the block again, so the nets it sized for are
not the nets that come out. The worst path of the final stage
(u_syndrome_diag.solver_set_delay[2]_reg to u_solver.check_bytes[13]_reg)
runs through an o21ai_1 driving 90 fF and an xnor2_1 driving 140 fF, each
over 1.1 ns, and its capture clock arrives 0.45 ns before its launch clock.
The ECO's own report after its route and the final stage's disagree (-3.16
against -1.58 ns) on the same database, with the same procedure; the final
stage is a fresh session, as the sign-off command's is, and the cause of the
difference in the ECO's session is not found. Not yet tried: an incremental
route of the changed nets only, with the flow's layer settings set before it
(the incremental route of run r13 was begun without them), and a second
repair round on the new route's extraction.

Trial r14b: where the core_clk skew grows
=========================================

The clock arrival at every core_clk register was read at slow on run r13's
databases: after the clock tree with placement estimates, after a new global
route of the clock tree database with the global-route estimates, and on the
antenna database with its extraction read back at 1.12 times (the core_clk
port net without wire parasitics, see above, which moves every arrival by the
same amount).

==========================================================  =================  =======
Database and parasitics                                     Arrivals, slow     Skew
==========================================================  =================  =======
Clock tree, placement estimates                             2.609 to 2.975 ns  0.367
Global route, estimates, trunk rule as the flow             2.645 to 3.433 ns  0.787
Global route, estimates, no trunk rule                      2.691 to 3.339 ns  0.648
Global route, estimates, trunk rule on every buffer-only    2.634 to 3.371 ns  0.736
net
Antenna stage, extraction read back (1.12 times)            2.105 to 3.243 ns  1.138
==========================================================  =================  =======

By region, the leaves of the centre column arrive 0.3 to 0.5 ns earlier
routed than placed, while those of the east macro column and its channels
(x above 1,780 um) arrive as placed or later. The latest leaves sit under
clkbuf_leaf_499_core_clk (u_syndrome_row's east bank A read registers, about
x 2,160 um, y 600 um: 3.243 ns routed against 2.952 ns placed); the earliest
are u_fanout's beat registers under clkbuf_8_121 to 126 (x 800 to 1,340 um,
y 1,000 to 1,250 um: 2.105 ns against 2.64 ns). So the tree is balanced at
placement to within the target, the global route's detours already double
the spread, and the trunks' double-width rule, which speeds up the centre's
trunks but not those that end in a macro column, adds the rest. The global
route estimates do not see the rule's width, which is why the three global
routes read alike. Not yet tried: the rule on every trunk with the clock nets
routed first, or a tree built against the routed trunks' resistance.

Trial r14c: incremental route after the repair
==============================================

On another copy of run r13's antenna database, the ECO of trial r14a was
changed to begin an incremental global route (global_route
-start_incremental) with the flow's layer settings set, destroy the wires of
the 680 nets on the 364 cells that the repair added, sized or moved (449 had
wires), end the incremental route, and run the detailed route. The detailed
route stopped at once with DRT-1010 (non-orthogonal wire) on 102 nets, as in
trial r13b without the layer settings. The trial then destroyed those nets'
wires and started the route again, three times: it stopped on 102, 91 and 84
nets in turn. The segments named lie on Metal2 and Metal3 within about 45 um
of the core's west and east edges (for example 30.72, 237.6 to 31.2, 249.61
um on Metal2). The trial was stopped; the flow keeps the full route of run
r13. Its cause is not found. Three of the nets were read back from run r13's
antenna database with odb's wire decoder: _20791_ joins a tie cell's L_HI to
u_solver.u_store_low's A_BIST_BM[1], and its stored wire is three short
Metal2 paths between 30.72, 235.62 and 31.2, 237.6 um, while the router
read a segment from 30.72, 237.6 to 31.2, 249.61 um; the wires of _35004_ (a tie cell to u_syndrome_row's bank B low
A_BIST_BM[1]) and of ring_out_data[13] (an output buffer to its west-edge
pin) hold a path start and no point. So at least some of the nets are tie
nets to SRAM pins and port nets whose stored wires are incomplete in the
antenna stage's database; which stage writes them so was not looked for.

Release run r14
===============

make signoff ran once, as one command, in a clean clone of commit e04b8f8
with build/ a link to an empty folder (started 21:21 UTC, ended 00:44 UTC,
12,161 s). It exits with status 2, since the sign-off verdict is FAIL and the
clock report fails; every other step passed. A first start at commit 96c188e
was stopped during placement repair to take in commit e04b8f8 (per-pin supply
current in grid_current), and the clone was made again.

============================  =========  ==========================================
Stage                         Time       Result
============================  =========  ==========================================
Synthesis to detailed place   275 s      global placement 175 s
Clock tree                    366 s
Global route                  77 s       0 tracks of overflow; setup -0.12 ns,
                                         hold -0.02 ns before repair
Route repair                  776 s      2,344 buffers on 1,365 nets, 102 hold
                                         buffers; 0 overflow; setup +0.19 ns,
                                         hold +0.04 ns (global-route estimates)
Detailed route                2,832 s    0 violations after twelve passes
Antennas                      1,530 s    73 nets, 98 diodes; 2 nets, 2 diodes; 0
ECO                           3,248 s    read back -3.02 ns; 204 repair_design
                                         buffers; resizing to -0.137 ns on 9
                                         endpoints (220 sized, 138 pin swaps);
                                         77 hold buffers; 0 overflow; 282
                                         jumpers and 73 diodes; detailed route
                                         0 violations; antenna rounds 38, 4, 0
Final                         124 s      setup -1.10 ns, TNS -92.61 ns, hold
                                         +0.04 ns (flow, scaled read-back)
Views                         244 s      six sessions
Sign-off command              1,846 s    SIGNOFF FAIL, 25 passed
Own checks                    about      final_check, grid_current, scan, BIST
                              17 min     and four-state simulations pass;
                                         clock_report fails
============================  =========  ==========================================

Sign-off
--------

The verdict line reads: SIGNOFF FAIL gentian_ec (not signed off): 25 passed;
failed: crossings; open: slack, electrical; not applicable: lock, frozen,
rebuilt, levels, faults, record. crossings fails only on its pending row,
which the run's commit still held ("nothing fails under the pending row
gentian_ec:crossings: remove the row"): scan chain 7 now begins on
u_ring.u_configuration_needed_sync.stage1_reg and ends on its second stage
(the chain report of the run), no chain ends on a synchronizer's first
stage, and the row is removed.

=====================  ========================  ==================================
Check                  Run r13                   Run r14
=====================  ========================  ==================================
setup, slow            -2.40 ns, 823 endpoints   -0.947 ns, 157 endpoints (func and
                                                 mbist); shift +4.07 ns
recovery, slow         -0.11 ns                  passes
hold                   +0.018 ns                 +0.042 ns (fast)
electrical             45 SRAM pins over slew    53 pins over slew at slow (worst
                       at slow, 3 shift          fanout4699/A 3.185 ns against
                       buffers over 300 fF       2.507 ns), 3 at typical, one
                                                 shift buffer at 499 fF
crossings              chain 7 on a first        passes (stale pending row only)
                       stage
clocks                 pass, pin slew 98.8 ps    pass, pin slew 66.8 ps, port
                                                 skew 0.42 ns in func
routing, antenna       0, 0                      0, 0
drc, lvs               0 markers, clean          0 markers, clean
ir                     0.76%, 0.82%              0.82% worst (9.80 mV)
power                  115.9 mW                  115.4 mW
utilization, routed    57.39%                    57.16%
=====================  ========================  ==================================

drc ran the kit's main rules only, without its extra rules and density (the
sign-off command's default at this size, its note says so).

Own checks
----------

===============  ======================================================
Check            Result
===============  ======================================================
final_check      66 passed, 0 failed
clock_report     FAIL: core_clk skew 0.832 ns at slow (leaves 2.718 to
                 3.549 ns), 0.411 ns at fast; the six east bank macros'
                 offset 0.21 to 0.24 ns at slow, outside 0.35 to 0.65
                 ns; store and west bank macros 0.51 to 0.57 ns
grid_current     pass: 12.25 mV (VDD) and 12.04 mV (VSS) at 1.25 times;
                 Metal1 46.7%, Metal4 20.2%, Metal5 19.3%, TopMetal1
                 12.6%, Via1 to Via4 11.7% and TopVia1 3.4% per cut;
                 VDD pins 19.5 to 30.2 mA, VSS pins 19.6 to 29.8 mA
scan_sim         pass: 8 chains of 921, 922, 921, 922, 921, 922, 922
                 and 615 flops, 1,908 shift cycles at 20 MHz
bist_sim         pass: 14 of 14 macros, BIST_DONE 100.6 us after
                 BIST_START
four_state_sim   pass on the RTL and the final netlist
views_check      run by hand in the same clone after make signoff:
                 abstract, Liberty at both corners, both netlists and
                 the three constraint files pass; the SPEF fails (85
                 net drivers unannotated, 1,975 reader warnings, the
                 first "net ANTENNA_192 not found"), since the check
                 read it with the netlist without antenna diodes.
                 With the check of commit d18e0cc, which reads it with
                 the physical netlist, it passes (0 unannotated, 0
                 warnings); a copy without one net fails
===============  ======================================================

What limits the result
----------------------

The ECO now repairs on the figures that the sign-off command reads, and the
setup miss fell from 2.40 to 0.95 ns and from 823 to 157 endpoints. What is
left comes from the ECO's own route: it routes the whole block again after
the repair (an incremental route stops on DRT-1010, trial r14c), so gates
sized for the old wires drive new, longer ones. The worst path,
u_solver.solver_anti_set_reg to u_syndrome_anti.macro_write_data[4]_reg,
runs through a nand3_1 driving 0.21 pF (2.19 ns at slow); the slew misses
sit on nets of the same kind. The clock tree's skew (trial r14b) adds about
0.25 to 0.45 ns between launch and capture on such paths. Next: a second
repair round on the extraction of the ECO's route, held to the cells it
touches and routed only where they are, once the DRT-1010 wires are
understood; and the trunk rule on every trunk with the tree balanced against
the routed trunks.
