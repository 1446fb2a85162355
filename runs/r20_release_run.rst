=====================================================
Run r20: make signoff with diodes on the clock trunks
=====================================================

Run r20 is make signoff in a clean clone of commit c57c31a, with build/ empty,
on 14 route threads and 8 others, started at 03:12 UTC. During route repair
the run was stopped, the clone was brought to commit e7d6525, and make signoff
was started again at 03:37 UTC. Stages 01 to 10 have equal inputs at both
commits, so make kept them and began again at route repair, which commit
e7d6525 changes. The build is therefore that of commit e7d6525 from an empty
build/. Commit e7d6525 adds to the ECO repair of commit d544319 (no pin swaps,
a buffer after each weak single-size driver on the worst paths) a diode beside
every buffer input on a clock trunk, placed before route repair's final global
route.

How run r20 ran
===============

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
11_route_repair     1,110 s   1,658 diodes at clock trunk loads (largest move
                              34 um); final global route 0 overflow, -0.57 ns
                              (run r18: -0.25 ns), hold +0.05 ns
12_detail_route     1,535 s   0 violations; 59 antenna nets, no clock net among
                              them (run r18: ring_clk and one trunk)
13_antennas         1,068 s   59 nets, then 1, then 0, none a clock net
14_eco              153 s     read back -1.10 ns, TNS -23.25 ns, hold +0.01 ns;
                              setup repair to +0.095 ns with 51 buffers and 57
                              sizes, 2 weak drivers buffered; 178 hold buffers;
                              287 cells changed
15_eco_route        2,381 s   every wire rebuilt from the guides; 0 violations;
                              21 antenna nets, then 3, then 0; after its route
                              +0.18 ns, TNS 0, hold +0.07 ns (run r18: -0.31 ns)
16_eco2             159 s     setup repair to +0.349 ns with 8 buffers and 13
                              sizes, 5 weak drivers buffered; 17 hold buffers
17_eco2_route       2,825 s   0 violations; 14 antenna nets, then 1, then 0;
                              after its route +0.31 ns, TNS 0, hold +0.09 ns
final               108 s     +0.31 ns, TNS 0, hold +0.09 ns
==================  ========  ==================================================

The ECO's first round met the setup margin after its route, where run r18's
had given back 0.43 ns, and the second round's route read +0.31 ns, where run
r18's read -0.33 ns.

Sign-off
========

The sign-off command's verdict::

    SIGNOFF FAIL gentian_ec (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    fail pending/*: nothing fails under the pending row gentian_ec:slack: remove the row
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_solver.u_store_high.u_macro/A_DOUT[61] 75.41 fF (at most 64)

Slack fails only on its pending row, since nothing fails under it: setup and
hold pass in every mode at every corner. Electrical fails on one pin, in each
mode at slow and at typical (67.79 fF). The figures, against run r18:

=======================================  =====================  =====================
Check                                    Run r18 (cf1d043)      Run r20 (e7d6525)
=======================================  =====================  =====================
Verdict                                  OPEN, 28 passed        FAIL, 27 passed
Setup at slow, func and mbist            -0.229 ns, 4 endp.     +0.517 ns
Setup at slow, shift                     +4.08 ns               +4.005 ns
Hold, worst mode and corner              +0.112 ns              +0.118 ns
Clock-pin slew at typical                50.4 ps                49.96 ps
Port skew at slow                        0.355 ns               0.192 ns
Pins over their capacitance limit        0                      1
ir, worst rail                           0.78%                  0.79%
power                                    116.70 mW              116.85 mW
Utilization, routed                      57.74%                 57.94%
=======================================  =====================  =====================

Routing (0 violations), antenna, drc (0 markers of the main rules), lvs,
clocks, ir, power, crossings and the function checks pass. Of the own checks
scripts/clock_report.tcl now passes on the final database::

    core_clk  slow      6451      2.924      2.845      3.100      0.254
    PASS clock_report: core_clk skew within 0.4 ns at slow, 14 macros clocked 0.35 to 0.65 ns ahead of the core_clk leaves

The macros are clocked 0.435 to 0.542 ns ahead of the leaves at slow. The
target check (66 of 66), grid_current (11.82 mV on VDD and 11.57 mV on VSS at
1.25 times peak), scan_shift_sim, bist_sim (14 of 14 macros) and
four_state_sim pass. make views_check, run afterwards in the same clone,
passes on every view. make signoff took 1,450 s up to the stop and 11,641 s
after it.

make macro_timing (from commit b8771d1, run on the final database afterwards)
gives each macro's read path 1.26 to 2.73 ns of slack at slow and A_DIN hold
0.102 to 0.125 ns at fast, with 761 delay cells at A_DIN, 97 at A_ADDR, 68 at
A_BIST_ADDR, 5 at the enables and 516 between registers, as in run r18.

Clock skew by stage
===================

scripts/clock_report.tcl on each database, extracted with the flow's rules at
the nominal corner:

===============  ==================  ==================  ==================
Database         Run r18 (cf1d043)   Run r20 (e7d6525)   Run r20 verdict
===============  ==================  ==================  ==================
12_detail_route  0.331 ns            0.240 ns            PASS
13_antennas      0.672 ns            0.273 ns            PASS
final            0.508 ns            0.254 ns            PASS
===============  ==================  ==================  ==================

No clock net needed a diode after the detailed route, so no trunk was routed
again around the finished wires, and the ECO routes rebuilt the trunks on
their route repair guides.

The capacitance miss
====================

u_solver.u_store_high.read_data[61]_reg sits at x = 2,368 um, 255 um west of
its A_DOUT pin (2,626 um), where the other 63 read registers of the macro sit
within 10 um of their pins. It was placed there by global placement (stage
06, the same in run r18). In run r18 the net was extracted at 51.0 fF (slow
scale), in run r20 at 72.8 fF from the antenna stage on. repair_design found
the pin over its limit in both ECO rounds and did not repair it, and the
extracted slew repair looked at slew only. Commit c63908b repairs pins over
their capacitance limit the same way as those over their slew limit: on a copy
of run r20's first ECO route its second round put a buffer beside the pin.
Run r21 takes that commit from stage 14 on.

Not done
========

- The placement of u_store_high's read_data[61]_reg, 255 um from its pin,
  was not traced.
- Route repair's final global route gives the clock trunks longer guides
  than the first global route (34,390 um over their half perimeters against
  22,880 um, up to 771 um on one net) on run r18's database; the trunks cross
  the SRAM columns on TopMetal1 in the first route and run round them in the
  second. Not traced further, since the detailed route then passes the clock
  report.
