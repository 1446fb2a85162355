======================================================
Run r22: release 1.1.1 from a clean clone, full decks
======================================================

Run r22 is make signoff in a clean clone of commit db7a2b8 with build/ empty,
on 14 route threads and 8 others, started at 11:09 UTC as one command. It
ended with exit status 0 at 15:10 UTC, after 14,465 s. The
flow and the design are those of release 1.1 (commit c63908b). Commit ea29666
writes a SPEF view and a Liberty view at each corner, and commit db7a2b8 turns
on the kit's extra DRC rules in the sign-off configuration.

How run r22 ran
===============

Every database of the run is bit for bit the one of run r21: the md5 sums of
06_global_place.odb, 09_clock_tree.odb, 11_route_repair.odb, 14_eco.odb,
15_eco_route.odb and final.odb are equal in both runs. final.gds has the same
size and the same records but for the dates of its library and its 263
structures. The stage times are listed below.

==================  ========  ==================================================
Stage               Time      Outcome
==================  ========  ==================================================
synthesis           27 s      42,999 cells (sign-off count)
01 to 08            181 s     placed, scan chains stitched
09_clock_tree       273 s
10_global_route     285 s
11_route_repair     1,118 s   0 overflow
12_detail_route     1,854 s   0 violations
13_antennas         1,179 s   0 antenna nets
14_eco              172 s
15_eco_route        2,248 s   0 violations
16_eco2             168 s
17_eco2_route       2,424 s   0 violations
final               108 s     +0.34 ns, TNS 0, hold +0.10 ns (flow's figures)
views               179 s     GDS, LEF, netlists, SPEF, Liberty and SDC views
==================  ========  ==================================================

Sign-off
========

The sign-off command's verdict::

    SIGNOFF PASS gentian_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passes, at both corners and in every mode. Of the 102 figures in
the report, all but the bench's run time equal run r21's: setup +0.510 ns at
slow in func and mbist and +4.098 ns in shift, hold +0.121 ns, port skew
0.182 ns, clock-pin slew 49.66 ps, ir 0.79%, power 116.83 mW, 42,999 cells,
57.93% routed utilization. The drc check took 3,633 s against run r21's
1,237 s without the extra rules. The own checks pass with run r21's figures:
target check 66 of 66, clock_report (core_clk skew 0.249 ns at slow, macros
0.427 to 0.548 ns ahead), grid_current (11.81 and 11.56 mV at 1.25 times,
Metal1 at 40.4% of its limit), scan_shift_sim, bist_sim (14 of 14) and
four_state_sim.

`signoff run signoff/gentian_ec.toml --release` ran on the same database, in
a folder of its own, in 1,462 s::

    SIGNOFF PASS gentian_ec: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release of over 10,000 cells the command leaves the extra DRC rules
out, and says so in a note. Its record check finds the run's main figures
within 2% of runs/signoff.csv, which make signoff's --record had written
with the same figures as run r21's.

The drc check ran the kit's main rules and, for the first time in a full
sign-off run, its extra rules. Before run r22 the drc check alone ran on run r21's
database (the same layout) with the extra rules on, in a folder of its own
and on four cores, in 3,600 s. Its markers by part of the deck are listed
below, from the KLayout report of each part.

==================  =====  =======  =========
Part of the deck    Rules  Markers  Time (s)
==================  =====  =======  =========
main, front end     41     0        399
main, back end      540    0        438
main, wells         9      0        358
extra, part 0       179    0        3,007
extra, part 1       1      0        578
extra, part 2       1      0        853
extra, part 3       1      0        867
extra, part 4       2      0        1,977
extra, part 5       88     0        683
==================  =====  =======  =========

Part 0 of the extra set holds its front-end rules (wells, implants, devices,
seal ring and pads), part 5 its metal rules (slots, metal and fill shapes),
and parts 1 to 4 the latch-up rules LU.a, LU.c, LU.c1, LU.d and LU.d1. The
rules are counted from each part's report, which lists every rule and holds
no marker.

The kit's density rules are not in the sign-off run, since the block is
delivered without fill. The kit's density deck (density.drc) was run with
KLayout on run r21's final.gds, in 1,474 s on two threads. Activ (31.15%)
and Metal1 to Metal5 (18.34 to 26.29%) are below their global minimum of 35%
without fill, and 2 to 18 of the 800 um windows of each of those layers are
below 25%. GatPoly (22.17%) and TopMetal1 (32.34%) are within range, and no
slot rule (Slt.i) has a marker. The integration notes list each layer.

Views
=====

make views_check passes on every view of run r22, 28 checks. Each SPEF view
holds the nominal extraction's capacitance times its corner's scale on all
56,082 nets, the Liberty views' comments name gentian_ec_slow.spef at 1.12
and gentian_ec_fast.spef at 0.88, and the fast view's 171 clock-to-output
arcs are 0.40 to 0.43 times the slow view's.

make views_check was seen to fail on two bad inputs, on copies of run r21's
views (commit ea29666). A slow Liberty view built on the fast SPEF view::

    FAIL  header_slow            nom_voltage 1.08 (kit 1.08), parasitics gentian_ec_fast.spef of 08:01:55 Saturday December 26, 2026, extracted by OpenRCX with IHP_rcx_patterns.rules, capacitance scale 0.88 for the fast corner

A fast SPEF view that carries the right header over the flow's own
final_fast.spef::

    FAIL  spef_fast_scale        header states scale 0.88 for fast (corner fast: 0.88); 56082 nets against final.spef, 56082 off: *1 0.000211812 for 0.00023722952

The second shows what the check found in the flow: the ECO session reads its
fast-corner extraction at 0.786 times nominal, since its second adjust_rc
step (0.88 / 1.12) scales the extraction as extracted and not the slow copy.
The flow is unchanged in this release, so this stays open.

Netlist simulations
===================

The own checks of make signoff passed on the final netlist, and each
simulation was run once more with a forced fault, which it caught.

==============================  ================================================================
Run                             Result
==============================  ================================================================
scan_shift_sim, SCAN_BREAK=3    SCD of u_syndrome_row.macro_write_data[127]_reg (chain 3, stage
                                462) held low: chain 3 returns 497 of 986 bits wrong, the other
                                seven chains pass, FAIL
bist_sim, BIST_FAULT=5          bit 17 of word 100 of u_syndrome_diag bank A high stuck at 1:
                                macro 5 failed, BIST_FAIL 0020, BIST_FAIL_ADDRESS5 8064,
                                signature 53c9, FAIL
==============================  ================================================================

Open
====

- The ECO's fast-corner extraction is read at 0.786 times nominal (above).
- u_solver.u_store_high.read_data[61]_reg sits 255 to 273 um from its macro
  pin, held under the capacitance limit by the ECO's buffer (run r21).
- The block is delivered without fill, and the density rules are the chip's
  to meet over it.
