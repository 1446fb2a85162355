# Gentian-EC

Gentian-EC is the triple-parity erasure-code engine of a satellite mass-memory array
controller. It protects a stripe of 17 data columns with a row parity and two diagonal
parities (the STAR code, after "STAR: An Efficient Coding Scheme for Correcting Triple
Storage Node Failures"), so that any three of the 20 columns can be recovered. Beats of
128 bits arrive from the DMA hub on a valid/ready stream and return on another. The block
is built in IHP SG13G2 at 120 MHz as one flat level, gentian_ec, with 14 SRAM macros and 45
clock gates, and is fed only from five supply taps per rail on its north edge.

![Routed layout](runs/layout.png)

The picture shows the routed block of run r26 (commit 27d70df): two SRAM columns flush with
the west and east edges, the centre logic column, and the stream pins along the south edge.

**Release 1.2 is signed off.** make signoff ran in a clean clone of commit 27d70df (run r26,
runs/r26_release_run.rst). Its build/ held synthesis and stages 01 to 17 of run r25, make signoff
of commit 493e7d4 from a clean clone with build/ empty (runs/r25_status_run.rst); the inputs of
those stages are equal at both commits, so run r26 ran the third ECO round, the final stage, the
GDS, the views, the sign-off command and the own checks (4,518 s). The sign-off command ended
SIGNOFF PASS with 29 checks passed, the kit's extra DRC rules included (`signoff run
signoff/gentian_ec.toml --release` on the same database: SIGNOFF PASS, 30 checks), and the own checks passed
on the same final database: target check, clock report, grid_current, scan shift, memory BIST
and four-state simulations. The slew report, which holds every data pin to 70% of its slew limit
(the repairs' margin), fails: the final database holds 7 standard cell pins at 70.2 to 71.8% of
2.5074 ns and 16 SRAM input pins at 70 to 88.8% of 0.5952 ns, none over its limit. make signoff
of commit 27d70df exited with status 2 on that report alone; from commit d6ee778 on it runs
outside the result. Release 1.2 adds 45 clock gates (sign-off power 97.93 mW against release
1.1.1's 116.83 mW), reads STATUS as one whole word of the core through a core reset, and judges
the clock targets on the slow extraction. The sign-off command cannot see antenna ratios that
the gates and wires inside the SRAMs add, and release 1.2's layout was not checked for them (open
items below). The flow of commit e2f16f7 gives every SRAM pin a diode of its own: its final GDS
(run r27, runs/r27_sram_diode_run.rst) passes make antenna_check, but its sign-off ended SIGNOFF
FAIL on five SRAM A_BIST_DIN pins over their slew limit, so it is not a release.

The releases are listed below. Each was built by make signoff from a clean clone, and each
run has its record in runs/.

| Release | Tag | Flow and design of commit | Run | Sign-off command | Own checks |
|---|---|---|---|---|---|
| 1.0 | v1.0 | e04b8f8 | r14 | SIGNOFF FAIL (setup -0.947 ns at slow, slew) | clock_report fails |
| 1.1 | v1.1 | c63908b | r21 | SIGNOFF PASS | pass |
| 1.1.1 | v1.1.1 | db7a2b8 | r22 | SIGNOFF PASS | pass |
| 1.2 | v1.2 | 27d70df | r26 (stages 01 to 17 from r25) | SIGNOFF PASS | pass; slew_report above the 70% margin |

The RTL was frozen at commit 21396ff on the RTL of commit 83ab9f3. It has changed since in
the BIST result chain (commit 7677d71), the 45 clock gates (commit 50e3950) and the STATUS
read (commit 8dd8a46). The outline, the 348 signal pins and the ten supply taps are fixed in
constraints/gentian_ec.pins (commit 9592053), and the target check holds every layout to it.

## Targets and results

Every figure below is from run r26 (commit 27d70df): the sign-off command's figures on its own
extraction and the own checks' on the same final database, unless a row names another run.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| core_clk setup | 120 MHz (8.333 ns) at slow 1.08 V 125 C with 5% OCV, 0.25 ns uncertainty | passes: +0.617 ns at slow in func and mbist; recovery passes; shift +3.932 ns | 27d70df, r26 |
| Hold at slow and fast | 0.05 ns uncertainty, every mode | +0.112 ns worst (every mode, fast) | 27d70df, r26 |
| SRAM clock offset | 0.35 to 0.65 ns ahead of the register leaves at slow | 0.470 to 0.592 ns at slow for the 14 macros, on the slow extraction (scripts/clock_report.tcl passes) | 27d70df, r26 |
| Clock tree | fanout 8, clock-pin slew 150 ps at typical, core_clk skew 0.4 ns at slow | clock-pin slew 96.5 ps at typical; core_clk skew 0.386 ns at slow on the slow extraction (free leaves 0.327, gated 0.342); sign-off clocks check passes (port skew 0.146 ns on core_clk, 0.620 ns on ring_clk against 1.2 ns) | 27d70df, r26 |
| Clock gate enables | setup and hold met at both corners | setup +0.800 ns at slow, hold +0.370 ns at fast, all 45 gates (make gate_timing) | 27d70df, r26 |
| ring_clk | 25 MHz, asynchronous to core_clk | crossings passes | 27d70df, r26 |
| Scan shift | 20 MHz, eight chains | scan_shift_sim passes on the final netlist: 7 chains of 921 to 922 core_clk flops, 1 of 616 ring_clk flops, 1,908 cycles | 27d70df, r26 |
| Memory BIST | all 14 macros at 120 MHz through the ring | bist_sim passes on the final netlist, 14 of 14 macros, BIST_DONE after 100.6 us | 27d70df, r26 |
| Four-state reset | no control output unknown after reset | four_state_sim passes on the RTL and the final netlist | 27d70df, r26 |
| Constraints | uncertainty, derates, port budgets (stream 3.3 ns, ring 18 ns, scan 20 ns) in modes func, shift, mbist | sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 | 27d70df, r26 |
| Slew, capacitance, fanout | Liberty's limits | electrical passes, 28 of 28: no pin over its limits at any corner or mode | 27d70df, r26 |
| Slew margin | the repairs' 70% of each pin's slew limit (not a limit of the specification) | slew_report fails: 7 standard cell pins at 70.2 to 71.8% of 2.5074 ns (worst 1.799 ns), 16 SRAM input pins above 0.417 ns (worst u_store_low A_DIN[60], 0.528 ns, 88.8%) | 27d70df, r26 |
| Throughput | one beat every two cycles, tile of 4,352 beats in 8,704 cycles | bench_tile_cycles 8,704 | 27d70df, r26 |
| Solve time | within the next tile's 8,704 input cycles | bench_solve_cycles 2,306 (three-erasure decode) | 27d70df, r26 |
| Testbench | every run passes on the RTL and on both netlists | bench 16 of 16 and gatesim 24 of 24 pass; run core_reset reads STATUS through a core reset | 27d70df, r26 |
| Coverage | 90% of lines and branches | passes: 99.5% of lines, 98.5% of branches | 27d70df, r26 |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | passes: 86.7% overall and 90% in control logic; the six survivors are those argued equivalent in runs/r10_mutant_survivors.rst | 27d70df, r26 |
| Equivalence | netlist against RTL | equiv and rtl pass | 27d70df, r26 |
| Size | about 31,000 cells planned (62,000 in the limits) | 37,603 synthesized (sign-off count, tie cells included); 7,067 flops | 27d70df, r26 |
| Outline | 3:2, long edge south, 54% utilization after placement repair | core 2,649.6 x 1,757.7 um, 59.10% routed | 27d70df, r26 |
| Pins | streams on the south edge in the hub's order, ring on the west edge | target check passes on the routed database, every box as in the pin definition | 27d70df, r26 |
| Layers | Metal1 to TopMetal1 | target check passes, nothing on TopMetal2; signals on Metal2 to TopMetal1 | 27d70df, r26 |
| Global route | no overflow before the detailed route | 0 tracks of overflow after route repair | 493e7d4, r25 |
| Supply taps | five per rail on the north edge at 10 to 90% | target check passes, 5 VDD and 5 VSS pins on TopMetal1 | 27d70df, r26 |
| Power | peak window of the sustained three-erasure decode | 97.93 mW: SRAM macros 44.29, flops 22.02, clock network 20.01, other cells 11.61 (scripts/power_split) | 27d70df, r26 |
| Static IR drop | 2% (24 mV) at 1.25 times peak power | 9.04 mV (VDD), 8.74 mV (VSS) at 1.25 times (scripts/grid_current); sign-off ir passes at 0.60% | 27d70df, r26 |
| Strap and via current | under 70% of the LEF's DC limit at 1.25 times peak | scripts/grid_current passes: Metal1 30.7%, Metal4 17.7%, Metal5 17.1%, TopMetal1 11.1%, Via1 to Via4 8.7% and TopVia1 3.0% per cut; 14.8 to 26.7 mA per supply pin of 102.0 mA per rail | 27d70df, r26 |
| Routing | no router violation, no short | passes: 0 violations | 27d70df, r26 |
| Antennas | clean, the gates and wires inside the SRAMs included | sign-off antenna check passes, 0 nets; it cannot see inside an SRAM, so make antenna_check stands in (pending row in signoff/pending). make antenna_check was not run on release 1.2's GDS, whose flow gave the SRAM pins no diodes of their own | 27d70df, r26 |
| Antennas, flow with SRAM pin diodes | as above | make antenna_check passes on run r27's final GDS: no gate inside an SRAM flagged, no ratio over 220, four gate markers standing at 200.9 and 201.8 (hold11933, hold12030, Metal2); on the stage-12 layout with the SRAM diodes taken out it fails on 16 SRAM input pins (up to 1,298 on Metal5). The same run's sign-off ends SIGNOFF FAIL on electrical: five A_BIST_DIN pins at 0.6254 ns against 0.5952 ns at slow, and slew_report finds 179 SRAM pins above 70% of the limit | e2f16f7, r27 |
| DRC | clean, kit's KLayout deck | passes: 0 markers in 590 main and 272 extra rules; density is not checked in sign-off, since the block is delivered without fill (integration notes, section 9) | 27d70df, r26 |
| LVS | clean | passes | 27d70df, r26 |
| Hand-off views | GDS, LEF, Liberty at slow and fast, netlists, SPEF, SDC per mode | built by make signoff, SPEF and Liberty at each corner on that corner's scaled extraction; make views_check, run afterwards in the same clone, passes on all of them | 27d70df, r26 |

The drop map of both rails at 1.25 times peak power (runs/ir_drop.png, from scripts/grid_current)
is run r26's, and the congestion map after route repair (runs/congestion.png) is run r25's, whose
route repair stage run r26 took over.

Open items, none of which stops the sign-off:

- Antennas inside the SRAMs: the sign-off command's antenna check runs check_antennas, which
  sees neither the gates nor the wires inside an SRAM, and signoff/pending holds its row with a
  reason that starts with 'tool:'. make antenna_check stands in. Release 1.2's flow gave the
  SRAM pins no diodes of their own, and its layout was not checked by it. From commit e2f16f7 on, route repair puts a
  diode beside every SRAM input pin and every cell input on an SRAM output
  (runs/r27_sram_diode_run.rst); run r27, make signoff of that commit, is recorded up to
  sign-off: its final GDS passes make antenna_check, and its sign-off fails on SRAM pin slew
  (next item).
- SRAM pin slew with the SRAM pin diodes: in run r27 five A_BIST_DIN pins of the row bank A
  high end over their 0.5952 ns limit at slow (0.6254 ns), and 179 SRAM pins above 70% of it,
  most on the single-drive fanout buffers of placement repair, whose nets gain a diode in each
  ECO round. From commit 87cd58e on, the third ECO round sizes up each buffer that drives an SRAM
  data input above 70% of its limit; no routed layout of that flow has been measured.
- Run time: with the SRAM pin diodes the flow takes about nine hours from an empty build/ (run
  r27's stages 10 to 19 took 28,500 s); each ECO route rebuilds every wire from the guides.

- Slew margin: the final database holds the 23 pins above 70% of their limit listed above; the
  third ECO round buffers only SRAM pins over the limit itself.
- ring_clk's 548 leaves behind the register file's copies gate arrive up to 0.58 ns after its
  68 free leaves; ring_clk has no skew target, its port registers are free leaves and the sign-off
  clocks check passes.
- Design review case R21: with the gates' test enable on test_mode, as the plan asks, the gate
  enables are not exercised in scan capture.
- The core reset's fanout to the collars' fail address registers runs through a chain of
  single-drive buffers; recovery passes at slow.
- The routed tree spreads far wider than the clock tree stage's estimate (run r25: 0.179 ns on
  estimates, 0.452 ns at slow after the route); the third ECO round mends the late branches
  that remain, but the estimate does not predict them.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/gentian_ec.toml --only lock,design,bench,coverage,mutants`, the
flow from synthesis through detailed placement (which stops on an unconstrained endpoint, an
SDC name that matches nothing, an illegal macro or an unconnected supply), the early sign-off
run on the placed database, scripts/check_targets.tcl, which holds the placement to the
floorplan and scan targets, and the antenna check's test. Other targets:

| Target | Result |
|---|---|
| make synth | build/synth/gentian_ec.v and the cell count by unit |
| make place | build/flow/08_detail_place.odb |
| make clock_tree | build/flow/09_clock_tree.odb and the SRAM clock offset report |
| make groute | build/flow/11_route_repair.odb, congestion map, overflow and macro pin reports |
| make channel_report | nets across each channel's mouth by class against its tracks |
| make route, make antennas | detailed route, antenna diodes |
| make eco, make eco2 | first and second ECO round on the extraction read back by corner, each a repair stage and a route stage (build/flow/15_eco_route.odb, 17_eco2_route.odb) |
| make eco3 | third ECO round: late core_clk branches, buffers driving SRAM inputs above 70% of their slew limit, and SRAM input pins over it (build/flow/19_eco3_route.odb) |
| make final, make gds, make views | routed database, GDS, LEF, Liberty and SPEF at slow and fast, netlists with and without physical cells, SDC per mode |
| make views_check | each view read back once |
| make signoff | every result from a clean checkout, the sign-off command in full and every own check |
| make check, make final_check | the floorplan, pin and scan target check on the placed or the routed database |
| make netlist_sim | scan shift, memory BIST and four-state simulations on the final netlist |
| make grid_current | supply drop, strap and via current and current per supply pin at 1.25 times peak from the sign-off run |
| make clock_report | SRAM clock offset, skew and insertion delay at both corners, each on its own scaled extraction, over free leaves and the leaves behind each clock gate apart; fails above 0.4 ns of core_clk skew at slow, on a macro offset outside 0.35 to 0.65 ns at slow, on a gate without leaves or a gate count other than 45 |
| make antenna_check | the kit's KLayout antenna deck on the final GDS with each diffusion counted only from the metal layer that joins it, so that the SRAMs' own gates and wires count; fails on a metal ratio above 1.1 times its limit, on any via ratio above its limit and on any other antenna marker (scripts/antenna_check, about half an hour) |
| make antenna_check_test | the antenna check on a drawn layout of four gates, where it must fail on the two that are not protected from Metal1 (make ci runs it) |
| make slew_report | worst data-pin slew at both corners against 70% of the limit (standard cells 2.5074 ns, SRAM pins 0.5952 ns); fails above it |
| make gate_timing | each clock gate's clock arrival and its enable's worst setup and hold slack, one corner a session |
| make unit_report | cells, flops, clock gates and area by unit on the final database |
| scripts/power_split | the sign-off power check's parts, the flops' power by unit and the clock gates' power |
| make macro_timing | SRAM read slack and input hold per macro, one corner a session, and the delay cells by the pin they drive |
| python3 model/gentian_model.py --check | reference model over all 1,351 erasure patterns |
| tests/solver/run | solver unit bench against the model |

build/ may be a link to a cache folder. A stage is rebuilt when the content of its inputs
changes.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench (twelve runs) and the netlist benches for scan, BIST and four-state reset |
| model/ | Python reference model and solver schedule |
| tests/ | vectors written by the model (cases/) and the solver unit bench |
| constraints/ | SDC by clock and interface, one file per mode (func, shift, mbist) |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification (plan.rst, interface.rst), design review, integration notes |
| runs/ | run table, run records, pictures |

## Tools

| Tool | Use |
|---|---|
| signoff 1.6d | the project's sign-off; only SIGNOFF PASS is signed off |
| Yosys 0.69 with read_slang | synthesis |
| OpenROAD 26Q2 | floorplan to GDS-ready database, views |
| Verilator 5.046 | testbench (signoff builds it) and unit benches |
| Icarus Verilog 13 | four-state, scan shift and BIST simulations |
| KLayout 0.30 | GDS, pictures, the antenna check |
| Python 3, make, Tcl with tcllib | model, scripts, flow |
| IHP SG13G2 PDK 0.3.0 in $PDK_ROOT | cells and SRAM macros |
| OpenROAD-flow-scripts in $FLOW_HOME | its ihp-sg13g2 platform's extraction rules and layer figures (read at run time) and GDS scripts |

.ci/run installs the Debian packages it needs; the EDA tools, signoff and the PDK come with the
machine image.
