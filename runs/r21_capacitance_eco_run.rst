=======================================================
Run r21: make signoff with the ECO's capacitance repair
=======================================================

Run r21 is make signoff in a clean clone of commit c63908b, on 14 route
threads and 8 others, started at 06:38 UTC. build/ was not empty: it held run
r20's synthesis and stages 01 to 13, whose inputs are equal at both commits,
so make began at the first ECO round, which commit c63908b changes. Commit
7f20ff0, which changes only the README, the run records, the pictures and the
pending list, was pulled into the clone during the first ECO route, before
sign-off. Commit c63908b makes the ECO's repair on the extraction take pins
over their capacitance limit as well as those over their slew limit.

How run r21 ran
===============

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
01 to 13            -         taken over from run r20
14_eco              179 s     read back -1.10 ns, TNS -23.25 ns, hold +0.01 ns
                              (as run r20); u_store_high A_DOUT[61] (76 fF
                              against 64 fF) buffered beside its pin; 288
                              cells changed
15_eco_route        2,393 s   0 violations; 30 antenna nets, then 0; after its
                              route +0.17 ns, TNS 0, hold +0.07 ns
16_eco2             147 s     no pin over its capacitance limit; setup repair
                              to +0.280 ns with 7 buffers and 9 sizes, 3 weak
                              drivers buffered; 33 hold buffers
17_eco2_route       2,264 s   0 violations; 22 antenna nets, then 3, then 0;
                              after its route +0.34 ns, TNS 0, hold +0.10 ns
final               100 s     +0.34 ns, TNS 0, hold +0.10 ns
==================  ========  ==================================================

Sign-off
========

The sign-off command's verdict::

    SIGNOFF PASS gentian_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes, at both corners and in every mode. The figures, against
run r20:

=======================================  =====================  =====================
Check                                    Run r20 (e7d6525)      Run r21 (c63908b)
=======================================  =====================  =====================
Verdict                                  FAIL, 27 passed        PASS, 29 passed
Setup at slow, func and mbist            +0.517 ns              +0.510 ns
Setup at slow, shift                     +4.005 ns              +4.098 ns
Hold, worst mode and corner              +0.118 ns              +0.121 ns
Pins over their capacitance limit        1                      0
Clock-pin slew at typical                49.96 ps               49.66 ps
Port skew at slow                        0.192 ns               0.182 ns
ir, worst rail                           0.79%                  0.79%
power                                    116.85 mW              116.83 mW
Utilization, routed                      57.94%                 57.93%
=======================================  =====================  =====================

Of the own checks scripts/clock_report.tcl passes (core_clk skew 0.249 ns at
slow, every macro 0.427 to 0.548 ns ahead of the leaves), and so do the
target check (66 of 66), grid_current (11.81 mV on VDD and 11.56 mV on VSS at
1.25 times peak, Metal1 40.4% of its current limit), scan_shift_sim,
bist_sim (14 of 14 macros) and four_state_sim. make views_check, run
afterwards in the same clone, passes on every view. make signoff took 7,195 s
from the first ECO round on, and its figures went to runs/signoff.csv
(signoff run --record).

Not done
========

- The read register of u_store_high's A_DOUT[61] is still placed 255 um from
  its pin, so the pin is held under its limit by the ECO's buffer, not by the
  placement.
- The kit's extra DRC rules and density were not run, as the sign-off command
  leaves them out at this size.
