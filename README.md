# Gentian-EC

Gentian-EC is the triple-parity erasure-code engine of a satellite mass-memory array
controller. It protects a stripe of 17 data columns with a row parity and two diagonal
parities (the STAR code, after "STAR: An Efficient Coding Scheme for Correcting Triple
Storage Node Failures"), so that any three of the 20 columns can be recovered. Beats of
128 bits arrive from the DMA hub on a valid/ready stream and return on another. The block
is built in IHP SG13G2 at 120 MHz as one flat level, gentian_ec, with 14 SRAM macros, and is
fed only from five supply taps per rail on its north edge.

![Routed layout](runs/layout.png)

The picture shows the routed block (run r13): two SRAM columns flush with the west and east
edges, the centre logic column, and the stream pins along the south edge.

**The block is not signed off.** make signoff ran from a clean checkout with build/ empty
(run r13, runs/r13_mouth_stacks_and_route.rst): to the antenna stage at commit b501d57, and,
after two fixes to the ECO stage, from the ECO on at commit 850c050 in the same checkout. The
sign-off command's verdict is SIGNOFF FAIL with 20 checks passed. Routing (0 violations, no
short or open), antenna (0 nets), drc (0 markers of the main rules) and lvs (clean) now pass,
as do clocks, ir and power; those five checks failed only on pending rows that still held run
r09's misses, and the rows are removed. Open: setup at slow misses by 2.40 ns on 823
endpoints in func and mbist and recovery by 0.11 ns, 45 SRAM input pins are over their slew
limit, and the crossings check fails because scan chain 7 ends on a synchronizer's first
stage (fixed in the stitching at commit 2c068e0, not yet run through the flow). The own clock
report fails on core_clk skew (0.877 ns at slow) and on the east bank macros' clock offset.
Every miss stands in signoff/pending with its figure. The release run of one command from an
empty build/ is still to be made.

The route cleared once the channel mouths got their tracks back: the core grid's rail stacks
are taken out inside the channels within 60 um of each mouth, and the global route keeps 30%
of Metal3 and 5% of Metal5 (commit 34fb6a1). Route repair then ends with no overflow, and the
detailed route with no violation after nine passes. Global placement is deterministic from
commit d157184 on.

RTL freeze is declared at commit 21396ff on the RTL of commit 83ab9f3. The one change since,
the BIST result chain of commit 7677d71, was called for by the channel report of run r11. The outline, the 348 signal pins and the ten supply taps are fixed in
constraints/gentian_ec.pins (commit 9592053), and the target check holds every layout to it.

## Targets and results

Figures of run r13 are the sign-off command's and the own checks', on the final database of the checkout of run r13 (make signoff at b501d57 to the antenna stage and at 850c050 from the ECO on).

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| core_clk setup | 120 MHz (8.333 ns) at slow 1.08 V 125 C with 5% OCV, 0.25 ns uncertainty | missed: -2.40 ns at slow, 823 of 16,248 endpoints in func and mbist (solver set select into the banks' write data registers); recovery -0.11 ns at one endpoint; shift passes | 850c050, r13 |
| Hold at slow and fast | 0.05 ns uncertainty, every mode | +0.018 ns worst (fast) | 850c050, r13 |
| SRAM clock offset | about 0.5 ns ahead of the register leaves at slow | missed at six macros: west bank and store macros 0.49 to 0.57 ns, east bank macros 0.25 to 0.27 ns at slow (scripts/clock_report.tcl) | 850c050, r13 |
| Clock tree | fanout 8, clock-pin slew 150 ps at typical, core_clk skew 0.4 ns at slow | clock-pin slew 98.8 ps at typical; core_clk skew 0.877 ns at slow, which scripts/clock_report.tcl fails; sign-off clocks check passes (port skew 0.40 ns in func) | 850c050, r13 |
| ring_clk | 25 MHz, asynchronous to core_clk | missed: crossings fails because scan chain 7 ends on a synchronizer's first stage (stitching fixed in 2c068e0, not yet run through the flow) | 850c050, r13 |
| Scan shift | 20 MHz, eight chains | scan_shift_sim passes on the final netlist: 7 chains of 921 to 922 core_clk flops, 1 of 615 ring_clk flops, 1,908 cycles | 850c050, r13 |
| Memory BIST | all 14 macros at 120 MHz through the ring | bist_sim passes on the final netlist, 14 of 14 macros, BIST_DONE after 100.6 us | 850c050, r13 |
| Four-state reset | no control output unknown after reset | four_state_sim passes on the RTL and the final netlist | 850c050, r13 |
| Constraints | uncertainty, derates, port budgets (stream 3.3 ns, ring 18 ns, scan 20 ns) in modes func, shift, mbist | sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 | 850c050, r13 |
| Slew, capacitance, fanout | Liberty's limits | missed: 45 SRAM input pins over their slew limit at slow (worst store A_DIN[55] 1.538 ns), 3 scan-path buffers over 300 fF in shift; A_DOUT load within 64 fF | 850c050, r13 |
| Throughput | one beat every two cycles, tile of 4,352 beats in 8,704 cycles | bench_tile_cycles 8,704 | 850c050, r13 |
| Solve time | within the next tile's 8,704 input cycles | bench_solve_cycles 2,306 (three-erasure decode) | 850c050, r13 |
| Testbench | twelve runs pass on the RTL and on both netlists | bench and gatesim pass | 850c050, r13 |
| Coverage | 90% of lines and branches | passes: 99.5% of lines, 98.7% of branches | 850c050, r13 |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | passes: 86.7% overall and 90% in control logic; the six survivors of run r10 are argued equivalent in runs/r10_mutant_survivors.rst | 850c050, r13 |
| Equivalence | netlist against RTL | equiv and rtl pass | 850c050, r13 |
| Size | about 31,000 cells planned (62,000 in the limits) | 42,999 synthesized (sign-off count, tie cells included); 7,066 flops | 850c050, r13 |
| Outline | 3:2, long edge south, 54% utilization after placement repair | core 2,649.6 x 1,757.7 um, 54.91% placed (CI check), 57.39% routed | 850c050, r13 |
| Pins | streams on the south edge in the hub's order, ring on the west edge | target check passes on the routed database, every box as in the pin definition | 850c050, r13 |
| Layers | Metal1 to TopMetal1 | target check passes, nothing on TopMetal2; signals on Metal2 to TopMetal1 | 850c050, r13 |
| Global route | no overflow before the detailed route | 0 tracks of overflow at the global route stage and after route repair | 850c050, r13 |
| Supply taps | five per rail on the north edge at 10 to 90% | target check passes, 5 VDD and 5 VSS pins on TopMetal1 | 850c050, r13 |
| Power | peak window of the sustained three-erasure decode | 115.9 mW (estimate 172 mW) | 850c050, r13 |
| Static IR drop | 2% (24 mV) at 1.25 times peak power | 11.44 mV (VDD), 12.24 mV (VSS) at 1.25 times (scripts/grid_current at 444df35 on the run's files); sign-off ir passes at 0.76% and 0.82% against 1.6% | 850c050, r13 |
| Strap and via current | under 70% of the LEF's DC limit at 1.25 times peak | scripts/grid_current passes: Metal1 49.8%, Metal4 20.2%, Metal5 19.4%, TopMetal1 12.7%, Via1 to Via4 11.8% and TopVia1 3.4% per cut | 444df35 on the data of r13 |
| Routing | no router violation, no short | passes: 0 violations, 0 shorts, 0 opens | 850c050, r13 |
| Antennas | clean | passes: 0 nets | 850c050, r13 |
| DRC | clean, kit's KLayout deck | passes: 0 markers of 590 rules; the kit's extra rules are not run and density is not checked (the sign-off command's default at this size) | 850c050, r13 |
| LVS | clean | passes: 193,871 instances, 56,727 nets, 350 ports | 850c050, r13 |

Items that are not met stand in signoff/pending with their figures.

## Use

The test command, which CI runs through .ci/run:

    make ci

It runs `signoff run signoff/gentian_ec.toml --only lock,design,bench,coverage,mutants`, the
flow from synthesis through detailed placement (which stops on an unconstrained endpoint, an
SDC name that matches nothing, an illegal macro or an unconnected supply), the early sign-off
run on the placed database, and scripts/check_targets.tcl, which holds the placement to the
floorplan and scan targets. Other targets:

| Target | Result |
|---|---|
| make synth | build/synth/gentian_ec.v and the cell count by unit |
| make place | build/flow/08_detail_place.odb |
| make clock_tree | build/flow/09_clock_tree.odb and the SRAM clock offset report |
| make groute | build/flow/11_route_repair.odb, congestion map, overflow and macro pin reports |
| make channel_report | nets across each channel's mouth by class against its tracks |
| make route, make antennas, make eco | detailed route, antenna diodes, ECO on extracted parasitics |
| make final, make gds, make views | routed database, GDS, LEF, Liberty at slow and fast, netlists with and without physical cells, SPEF, SDC per mode |
| make views_check | each view read back once |
| make signoff | every result from a clean checkout, the sign-off command in full and every own check |
| make check, make final_check | the floorplan, pin and scan target check on the placed or the routed database |
| make netlist_sim | scan shift, memory BIST and four-state simulations on the final netlist |
| make grid_current | supply drop and strap current at 1.25 times peak from the sign-off run |
| make clock_report | SRAM clock offset, skew and insertion delay at both corners; fails above 0.4 ns of core_clk skew at slow |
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
| KLayout 0.30 | GDS, pictures |
| Python 3, make, Tcl with tcllib | model, scripts, flow |
| IHP SG13G2 PDK 0.3.0 in $PDK_ROOT | cells and SRAM macros |

.ci/run installs the Debian packages it needs; the EDA tools, signoff and the PDK come with the
machine image.
