===========
Run table
===========

Each run that decided something is listed below with the furthest stage it
reached. Timing is at the slow corner with 5% derates and 0.25 ns of
uncertainty, with ideal clocks up to placement and propagated clocks from the
clock tree on. Hold is the worst of the slow and fast corners. A dash means
that the run did not produce the figure.

====  =======  ============================  ========  ========  ======  ========  ===  ==================  =========================
Run   Commit   Stage reached                 WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area                Record
====  =======  ============================  ========  ========  ======  ========  ===  ==================  =========================
r01   ca17323  placement, ABC comparison     +0.95     0         -       -         -    619,272 um2 cells   r01_synthesis_script.rst
r02   5304808  bench, 12 of 12 runs          -         -         -       -         -    -                   r02_bench_mbist.rst
r03   5304808  crossings on the netlist      -         -         -       -         -    -                   r03_reset_crossing.rst
r04   d1ff688  CI, detailed placement        -0.73     -0.73     -       -         -    54.41% utilization  r04_ci_clean_clone.rst
r05   83ab9f3  trial global route            +0.96     0         -       267       -    54.43% utilization  r05_trial_place_route.rst
r05   83ab9f3  (global-route parasitics)     -3.24     -292.66   -       267       -    -                   r05_trial_place_route.rst
r06   1daea2e  trial global route            -2.94     -38.64    -       60        -    54.43% utilization  r06_wider_channels.rst
r07   91d0aad  clock tree                    +1.00     0         +0.10   -         -    -                   r07_clock_tree_route.rst
r07   91d0aad  global route with repair      -0.99     -4.37     +0.10   58        -    -                   r07_clock_tree_route.rst
r08   21396ff  global route, bounded repair  +0.76     0         +0.10   58        -    -                   r07_clock_tree_route.rst
r09   a7f7a6c  GDS, sign-off run in full     -3.84     -120.3    +0.068  58        285  56.38% (routed)     r09_first_routed.rst
r10   1e14dda  bench, coverage, mutants      -         -         -       -         -    -                   r10_mutant_survivors.rst
r11   a2cfb42  short global route, fences    +0.14     0         +0.10   222       -    54.51% utilization  r11_bit_slice_fences.rst
r11   5f2fbde  short global route, stable    +0.15     0         +0.10   227       -    54.47% utilization  r11_bit_slice_fences.rst
r12   7677d71  short global route, chain     +0.16     0         +0.10   86        -    -                   r12_result_chain_and_route.rst
r12   57fc54b  short global route, Metal3    +0.16     0         +0.10   0         -    54.91% utilization  r12_result_chain_and_route.rst
r12   6edb361  route repair, stopped         -0.16     -2.11     -0.21   199       -    -                   r12_result_chain_and_route.rst
r12   d157184  route repair, stopped         -         -         -       168       -    -                   r12_result_chain_and_route.rst
r13   34fb6a1  route repair (trial r13b)     +0.18     0         +0.07   0         -    -                   r13_mouth_stacks_and_route.rst
r13   850c050  GDS, sign-off run in full     -2.40     -         +0.018  0         0    57.39% (routed)     r13_mouth_stacks_and_route.rst
r14   96c188e  ECO trial, r13 antenna stage   -1.58     -28.44    +0.05   0         -    -                   r14_release.rst
r14   e04b8f8  GDS, sign-off run in full     -0.947    -68.79    +0.042  0         0    57.16% (routed)     r14_release.rst
r15   bf3f98e  second ECO round (r15d)       -0.456    -2.68     +0.108  -         -    57% (routed)        r15_second_eco.rst
r15   30d27e9  detailed route (r15f)         -3.49     -         +0.05   0         -    -                   r15_second_eco.rst
r15   bf3f98e  third ECO round (r15h)        -0.593    -3.06     +0.110  -         -    -                   r15_second_eco.rst
r15   bf3f98e  both ECO rounds (r15g)        -0.420    -2.77     +0.107  -         -    -                   r15_second_eco.rst
r15   d96eca8  clock tree (r15j)             -0.10     -0.30     +0.10   > 0       -    55.22% utilization  r15_second_eco.rst
r16   bc5c09b  detailed route, extracted     -3.49     -723.55   +0.05   0         -    -                   r16_release_run.rst
r16   bc5c09b  first ECO round's route       -1.11     -34.28    +0.05   -         -    -                   r16_release_run.rst
r16   e8386d4  detailed route (r16b)         -0.89     -11.77    +0.05   0         -    -                   r16_release_run.rst
r16   bc5c09b  GDS, sign-off run in full     -1.084    -80.97    +0.11   0         0    -                   r16_release_run.rst
r17   4d142ec  detailed route, extracted     -0.89     -11.77    +0.05   0         -    -                   r17_release_run.rst
r17   4d142ec  first ECO round's route       -0.56     -3.78     +0.06   -         -    -                   r17_release_run.rst
r17   4d142ec  GDS, sign-off run in full     -0.237    -1.229    +0.100  0         0    57.85% (routed)     r17_release_run.rst
r17   74daa65  clock tree (r17c)             +0.04     0         +0.10   -         -    -                   r17_release_run.rst
r17   74daa65  detailed route (r17c)         -0.83     -11.49    +0.02   0         -    -                   r17_release_run.rst
r17   b66cb1a  first ECO route (r17f)        -0.51     -4.77     +0.06   -         -    -                   r17_release_run.rst
r17   b66cb1a  first ECO route, new tree     -0.50     -2.59     +0.08   -         -    -                   r17_release_run.rst
r18   cf1d043  antenna stage, extracted      -0.54     -6.91     -0.24   0         -    -                   r18_release_run.rst
r18   cf1d043  first ECO round's route       -0.31     -2.07     +0.03   -         -    -                   r18_release_run.rst
r18   cf1d043  GDS, sign-off run in full     -0.229    -0.653    +0.112  0         0    57.74% (routed)     r18_release_run.rst
r18   238c777  first ECO route, held (r18d)  -0.13     -0.61     +0.08   -         -    -                   r18_release_run.rst
r19   8253b13  first ECO round's route       -0.68     -3.40     +0.06   -         -    -                   r19_held_eco_run.rst
r19   8253b13  second ECO round's route      -0.04     -0.04     +0.09   -         -    -                   r19_held_eco_run.rst
r19   8253b13  GDS, SIGNOFF FAIL, 302 opens   -         -         -       -         -    -                   r19_held_eco_run.rst
r19   3d1a5c1  second ECO route (r19a)       +0.41     0         +0.09   -         -    -                   r19_held_eco_run.rst
r19   d544319  first ECO route (r19b)        +0.07     0         +0.02   -         -    -                   r19_held_eco_run.rst
r20   e7d6525  route repair, trunk diodes    -0.57     -3.66     +0.05   0         -    -                   r20_release_run.rst
r20   e7d6525  antenna stage, extracted      -1.10     -23.25    +0.01   0         -    -                   r20_release_run.rst
r20   e7d6525  first ECO round's route       +0.18     0         +0.07   -         -    -                   r20_release_run.rst
r20   e7d6525  GDS, sign-off run in full     +0.517    0         +0.118  0         0    57.94% (routed)     r20_release_run.rst
r21   c63908b  GDS, SIGNOFF PASS             +0.510    0         +0.121  0         0    57.93% (routed)     r21_capacitance_eco_run.rst
r22   db7a2b8  GDS, SIGNOFF PASS, full DRC   +0.510    0         +0.121  0         0    57.93% (routed)     r22_release_run.rst
cg10  12a265f  clock tree of the gates       +0.16     0         +0.10   -         -    -                   cg_clock_gate_trials.rst
r23a  7c26622  route repair, stopped         -         -         -       -         -    -                   cg_clock_gate_trials.rst
r23   e19a4f6  route repair                  -0.18     -0.30     -0.13   0         -    -                   r23_clock_gate_run.rst
r23   e19a4f6  GDS, SIGNOFF PASS, own FAIL   +0.271    0         +0.086  0         0    59.04% (routed)     r23_clock_gate_run.rst
r24a  2b121d1  first global route, stopped   -         -         -       -         -    -                   r24_gate_feed_run.rst
cg12  b2a8b13  clock tree, two-stage feeds   +0.26     0         +0.10   -         -    -                   cg_clock_gate_trials.rst
r24   b2a8b13  first global route            -0.01     -0.01     +0.06   0         -    -                   r24_gate_feed_run.rst
r24   b2a8b13  route repair, stopped         -         -         -       -         -    -                   r24_gate_feed_run.rst
r25   493e7d4  GDS, electrical fails         +0.546    0         +0.113  0         0    59.09% (routed)     r25_status_run.rst
r26   27d70df  GDS, SIGNOFF PASS, full DRC   +0.617    0         +0.112  0         0    59.10% (routed)     r26_release_run.rst
r27   e2f16f7  GDS, electrical fails         +0.510    0         +0.084  0         0    59.71% (routed)     r27_sram_diode_run.rst
====  =======  ============================  ========  ========  ======  ========  ===  ==================  =========================

For run r09, WNS, TNS and hold are the sign-off command's, on its own
extraction at the slow and fast corners in every mode, and DRC is the kit's
KLayout deck's marker count on the GDS. For run r11 they are the flow's after
the clock tree with placement estimates, and the overflow is that of a global
route of twelve congestion iterations, since the flow's own route stage did
not clear its overflow and was stopped.

For run r12 the overflow of the short routes is that of twelve congestion
iterations (7677d71) or none (57fc54b). WNS, TNS and hold of the row of commit
6edb361 are the flow's at its global route stage, before repair, and the
overflow is that of route repair's final route.

For run r13 the first row is trial r13b's route repair stage (flow figures at
global route after repair). The second row is the sign-off command's, on the
final database of a checkout that ran make signoff to the antenna stage at
commit b501d57 and from the ECO on at commit 850c050; its overflow is that of
the route repair stage, and its TNS is not given by the sign-off command (the
flow's own extraction reads -375.84 ns).

For run r14 the first row is trial r14a, the ECO of commit 96c188e on a copy
of run r13's antenna database, with the flow's final stage figures on the
extraction read back and scaled by corner. The second row is the release
run, make signoff as one command at commit e04b8f8; WNS, TNS (the sign-off
command's sum of misses) and hold are the sign-off command's, and the
overflow is that of route repair and of the ECO's global route.

For run r15 every row is a trial on a copy of run r14's databases. The rows
of trials r15d, r15g and r15h give the sign-off command's figures (signoff run
--only slack,electrical,clocks on the trial's final database); that of r15f
the flow's at the detailed route, extracted, scaled and read back, before any
ECO; that of r15j the flow's after the clock tree stage's repair on
placement estimates, with the first global route's overflow not cleared in
30 iterations.

For run r16 the rows are make signoff's stages, as far as the run had come
when its record was written (the clone of 1573fc2 with bc5c09b pulled in
before the antenna stage, see the record), with the extraction read back by
corner: the detailed route's in a session of its own, the first ECO round's
from that stage's own report. The row of trial r16b is route repair on the
flow platform's layer figures on a copy of run r16's global route, then its
detailed route, read the same way.

For run r16 the sign-off row is the sign-off command's on the final database
(its TNS the sum of misses). For run r17 the first two rows are make
signoff's stages with the extraction read back by corner (the detailed
route's in a session of its own), the third is the sign-off command's (TNS
its sum of misses). The rows of trial r17c are the flow's own report after
the clock tree stage on run r16's placement with the SRAM feed buffers and
the leaf buffers, and the detailed route that followed, read back by corner.
The row of trial r17f is the first ECO round of commit b66cb1a on run r17's
antenna database, after its route stage, from that stage's own report, and
the row after it the same round and route on trial r17c's detailed route.

For run r18 the first two rows are make signoff's stages with the extraction
read back by corner (the antenna stage's as the first ECO round reads it),
the third the sign-off command's (TNS its sum of misses). The row of trial
r18d is the first ECO round of commit cf1d043 on run r17's antenna database
with its route around the held wires, extracted and read back by corner
before its antenna round; its flow is that of commit 238c777.

For run r19 (stages 01 to 13 taken over from run r18 with equal input
hashes) the rows are the ECO route stages' own reports, extracted and read
back by corner. The sign-off command could not time its final database (its
extraction stopped on core_clk) and its routing check failed. The row of
trial r19a is the second ECO round of commit 3d1a5c1 on a copy of run r19's
first ECO route, with its route around held wires, from the stage's own
report; that of trial r19b the first ECO round of commit d544319 (every wire
rebuilt) on a copy of run r18's antenna database, from the stage's own
report.

For run r20 (a clean clone of commit c57c31a brought to commit e7d6525 during
route repair, see the record) the first row is route repair's final global
route on the flow platform's layer figures, the next two are make signoff's
stages with the extraction read back by corner, and the last is the sign-off
command's (TNS its sum of misses, here none). Its verdict is FAIL on one pin
over its capacitance limit and on the slack pending row that nothing fails
under.

For run r21 (stages 01 to 13 taken over from run r20 with equal input
hashes) the row is the sign-off command's on the final database.

For run r22 (make signoff from a clean clone with build/ empty, its databases
bit for bit those of run r21) the row is the sign-off command's on the final
database, with the kit's extra DRC rules run as well.

For trial cg10 the figures are the flow's after the clock tree's repair, on
placement estimates. Run r23a was stopped by hand in its route repair stage.
The first row of run r23 is the flow's at route repair (global-route
parasitics), the second the sign-off command's on its own extraction; the own
clock report fails on that database (core_clk skew 0.546 ns at slow against
0.4 ns), so run r23 is not a release.

Runs r24a and r24 were stopped in a global route that did not clear its
overflow. The figures of trial cg12 are the flow's after the clock tree's
repair, and run r24's first row is the flow's after its first global route
(global-route parasitics).

The row of run r25 (make signoff from a clean clone with build/ empty) is the
sign-off command's on its final database; its verdict is FAIL on nine SRAM
input pins over their slew limit, and the own clock report fails (0.452 ns at
slow). Run r26 took run r25's stages 01 to 17, whose inputs are equal, and
ran the third ECO round and sign-off; its row is the sign-off command's, with
the kit's extra DRC rules, and every own check passes on that database.

Run r27 (make signoff of commit e2f16f7, SRAM pin diodes) took the stage
18 database of its first start and ran stage 19 to sign-off; its row is the
sign-off command's on its final database, whose verdict is FAIL on five SRAM
A_BIST_DIN pins over their slew limit at slow. make antenna_check passes on
its final GDS.
