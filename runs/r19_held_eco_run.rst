================================================
Run r19: the ECO rounds routed around held wires
================================================

Run r19 is make signoff in a clean clone of commit 238c777, with build/
holding run r18's synthesis and stages 01 to 13. Those stages' input hashes
are the same at cf1d043 and 238c777, so make rebuilt the ECO stages from
14_eco on and nothing before them. It is therefore not a run from an empty
build/. The first ECO route stopped after its route had ended with 0
violations, on check_placement in the route session (DPL-0010: every cell
under a held wire reads as blocked there). Commit 8253b13 moved that check to
the calling session, it was pulled into the clone, and make signoff was
started again at 00:07 UTC; it went on from 15_eco_route. From then on, trial
r19a ran beside it on three cores.

How run r19 ran
===============

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
14_eco              156 s     as run r18: setup repair to +0.125 ns with 47
                              buffers, 11 sizes and 61 pin swaps; 272 cells
                              changed, 514 nets on them
15_eco_route        1,928 s   nets to route: 636; six probes released 218 held
                              nets (166, 42, 7, 1, 2 and 0 named); route of 854
                              nets, 0 violations, 5 diodes; after its route
                              -0.68 ns, TNS -3.40 ns, hold +0.06 ns (run r18,
                              every wire rebuilt: -0.31 ns)
16_eco2             137 s     setup repair -0.681 to +0.313 ns with 20 sizes
                              and 26 pin swaps, buffering refused on 5 drivers
                              (RSZ-0075); 25 cells changed
17_eco2_route       1,134 s   97 nets to route; four probes released 28 held
                              nets; route of 125 nets, 0 violations, 2
                              diodes; after its route -0.04 ns, TNS -0.04 ns,
                              hold +0.09 ns (run r18: -0.33 ns, -1.33 ns)
==================  ========  ==================================================

The held route worked as intended: the first round's route ended with no
violation and every wire outside the 854 routed nets kept its extraction. The
round still lost 0.81 ns against its repair. The worst path after it::

    1    0.147    2.191    1.806    6.045 ^ _61828_/Y (sg13g2_o21ai_1)
    2    0.114    0.173    0.645    6.690 ^ wire7512/X (sg13g2_buf_8)
    1    0.007    0.117    0.186    6.876 v _49886_/Y (sg13g2_nand2_1)
    1    0.188    2.392    1.881    8.757 ^ _49887_/Y (sg13g2_xnor2_1)
                                     -0.681   slack (VIOLATED)

An o21ai_1 and an xnor2_1, which have no larger size, each take 1.8 ns on
their nets. The repair had swapped pins on 61 gates. A swap hands both
nets from their extraction to a placement estimate, which on the worst path
of trial r18d read 0.072 pF for a net that routed at 0.111 pF, so the
repair counts a gain that the route does not keep. Its buffering, which
would have split such nets, fails on nets that keep their extraction
(RSZ-0075).

Trial r19a: no pin swaps, and buffers after weak drivers
========================================================

On a copy of run r19's first ECO route, the second round's repair of commit
3d1a5c1 (no pin swaps; a buffer after each single-size gate that drives
50 fF or more on one of the 200 worst paths under the setup margin) reached
-0.035 ns by sizing 32 gates alone, then buffered five weak drivers::

    Weak driver: weak_driver_0 after _49887_/Y (sg13g2_xnor2_1, 0.188 pF)
    Weak driver: weak_driver_1 after _50440_/Y (sg13g2_xnor2_1, 0.133 pF)
    Weak driver: weak_driver_2 after _61828_/Y (sg13g2_o21ai_1, 0.146 pF)
    Weak driver: weak_driver_3 after _61915_/Y (sg13g2_o21ai_1, 0.139 pF)
    Weak driver: weak_driver_4 after u_syndrome_diag.g_diagonal.u_bank_a_high.read_data[50]_reg/Q (sg13g2_sdfrbpq_2, 0.088 pF)

39 cells changed, 74 nets on them, largest legalization move 30.2 um. The
buffered nets keep their extraction in the repair's timing until they are
routed, so the repair's figure does not yet count the buffers.

Its route stage (the second round's route around held wires, three cores)
released 19 held nets in three probes and ended with 0 violations and 4
diodes. Extracted and read back by corner after the route::

    worst slack max 0.41
    worst slack min 0.09
    tns max 0.00

=============================================  ===========  ===========
Second ECO round on run r19's first ECO route  Run r19      Trial r19a
=============================================  ===========  ===========
Repair's own figure                            +0.313 ns    -0.035 ns
Setup after the route, extracted               -0.04 ns     +0.41 ns
TNS after the route                            -0.04 ns     0
Hold after the route                           +0.09 ns     +0.09 ns
=============================================  ===========  ===========

The repair without pin swaps reads lower and keeps more: the route added
0.45 ns to it, where the round with swaps lost 0.35 ns. The held wires of
this trial carry the same reordered encoding as run r19's, so its database
would fail the routing check in the same way; the timing on the extraction
stands. With every wire rebuilt, the flow of commit cf1d043 with this
repair (taken up again after the revert) has not been run.

Sign-off
========

The sign-off command could not time run r19's final database. Its own
extraction stopped on core_clk, and every timing check failed on the SPEF::

    [WARNING RCX-0114] Net 35823 core_clk does not start from an iterm or a bterm.
    ERROR clocks       0 of 1 items passed, 66 s
            error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/slow_1p08V_125C.spef line 1056543, syntax error

The routing check failed as well::

    FAIL  routing      4 of 12 items passed, 820 s
            fail opens: 302 of 56056 signal nets open: core_clk (clkbuf_0_core_clk/A on Metal1 at 1346.210 788.335 um does not reach port core_clk), clknet_8_5_0_core_clk (...)
            fail rules/Min_Area/Metal2: 15471 in .../routing/violations.txt
            fail rules/Min_Width/TopMetal1: 12 in .../routing/violations.txt: clknet_8_73_0_core_clk at 437.880 572.460 um, ...

The verdict and the layout checks on the GDS::

    SIGNOFF FAIL gentian_ec (not signed off): 16 passed; failed: routing, power, ir, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions; open: slack; not applicable: frozen, rebuilt, levels, faults, record
    fail rule/M2.b: 7 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.'
    fail rule/TM1.a: 12 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.'
    fail opens: 302 opens: clknet_8_5_0_core_clk is in 2 pieces, ...

Slack, clocks, electrical, sdc, constrained, corners, exceptions, power and ir
could not run on the extraction. Lock, design, size, structure, placement,
bench, antenna, grid, equiv, coverage, macros, crossings, gatesim, mutants,
rtl and goals pass. The own checks after the sign-off command were not
looked at, since the database is not a candidate.

The flow's own extraction warns on core_clk in the same way from the first
ECO repair on, and so did run r18's first repair; in run r18 the rebuilt
route replaced that wire, while the held route kept it.

The repair stages extract the database before they save it, and the
extraction reorders every wire in place. The reordered wire loses the
router's patch rectangles. The sign-off command reads the wires from a DEF
that it writes; there, _00019_ in run r18's final database ends with the
router's patch and in run r19's without it::

    run r18:  NEW Metal2 ( 1734720 380100 ) RECT ( -100 -570 100 0 )  ;
    run r19:  + ROUTED Metal1 ( 1740480 377160 ) Via1_YY ( * 380100 ) Via2_YX ( 1734720 * ) Via2_YX Via1_YY ;

Run r18's antenna database holds that patch (one rect step in the wire of
_00019_), so the held wires went into run r19's final database as the
repair stage had saved them, reordered and without their patches, which
accounts for the minimum-area markers. The same 302 opens stand in the GDS
(lvs), and the TopMetal1 width markers sit on clock nets with the
double-width rule, so the DEF that the flow and the sign-off command write
from reordered wires also loses connections and widths. Which steps of the
reordered encoding do so was not traced.

Outcome
=======

The flow goes back to the ECO of commit cf1d043, with every wire rebuilt
(commit 3d05a03), since that flow's final database passes every check but
slack (run r18). The held route stays in the history (commits 238c777 and
8253b13) for a run in which the held nets keep the wires that the router
wrote (taken before the repair's extraction, or from the stage before it)
and core_clk is routed again. The repair without pin swaps and with the
weak-driver buffers (commit 3d1a5c1) was taken up again on the rebuilt
route, for the next run.

Trial r19b: the same repair with the rebuilt route
==================================================

The first ECO round of commit d544319 (no pin swaps, weak-driver buffers,
every wire rebuilt) ran on a copy of run r18's antenna database, ten route
threads. Its repair reached +0.317 ns by sizing 39 gates and 55 buffers and
buffered four weak drivers (sg13g2_xnor2_1 at 0.176 and 0.129 pF,
sg13g2_o21ai_1 at 0.146 and 0.061 pF); 303 cells changed. The rebuilt route
ended with 0 violations, and one antenna round cleared 31 nets. After the
route, extracted and read back by corner::

    worst slack max 0.07
    worst slack min 0.02
    tns max 0.00

Run r18's first round on the same database read -0.31 ns, TNS -2.07 ns and
hold +0.03 ns at this point. The second round and sign-off were not run.
