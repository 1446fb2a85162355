# Gentian-EC

Gentian-EC is the triple-parity erasure-code engine of a satellite mass-memory array
controller. It protects a stripe of 17 data columns with a row parity and two diagonal
parities (the STAR code, after "STAR: An Efficient Coding Scheme for Correcting Triple
Storage Node Failures"), so that any three of the 20 columns can be recovered. Beats of
128 bits arrive from the DMA hub on a valid/ready stream and return on another. The block
is built in IHP SG13G2 at 120 MHz as one flat level, gentian_ec, with 14 SRAM macros, and is
fed only from five supply taps per rail on its north edge.

![Routed layout](runs/layout.png)

The picture shows the routed block (run r09): two SRAM columns flush with the west and east
edges, the centre logic column, and the stream pins along the south edge.

**The block is not signed off.** The flow runs from synthesis to a routed database and GDS,
and the sign-off command has run on it in full: SIGNOFF OPEN, 22 checks passed, with routing,
antenna, drc, lvs, slack, clocks and electrical open (run r09, runs/r09_first_routed.rst).
The detailed route was stopped with violations at the row channels' mouths, so routing, DRC,
LVS and antennas are open, and setup misses by 3.84 ns on the zero-erasure check's reduction.
Every miss stands in signoff/pending with its figure.

Since run r09 the flow holds each channel's bit-slice logic and each south
corner's logic in exclusive regions during placement, routes signals on Metal2 to
TopMetal1, and chains antenna diodes and the ECO into the final database (commit
a2cfb42). Each channel's BIST results now leave it as one 16-bit word (commit
7677d71), and the global route keeps 60% of Metal3 (commit 57fc54b). A short global
route after the clock tree then clears on one placement and misses by 59 to 88
tracks on another, and the repair at global route raises it to 168 to 199 tracks,
all in the gcells just inside the channels' mouths (run r12,
runs/r12_result_chain_and_route.rst). No detailed route has therefore been started
since run r09, and the routed figures below are those of run r09, made by the
earlier flow. Global placement is deterministic from commit d157184 on.

RTL freeze is declared at commit 21396ff on the RTL of commit 83ab9f3. The one change since,
the BIST result chain of commit 7677d71, was called for by the channel report of run r11. The outline, the 348 signal pins and the ten supply taps are fixed in
constraints/gentian_ec.pins (commit 9592053), and the target check holds every layout to it.

## Targets and results

Figures of run r09 are the sign-off command's, on the routed database of commit a7f7a6c.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| core_clk setup | 120 MHz (8.333 ns) at slow 1.08 V 125 C with 5% OCV, 0.25 ns uncertainty | missed: -3.84 ns, 213 of 15,764 endpoints in func and mbist (zero-erasure check); shift passes | a7f7a6c, r09 |
| Hold at slow and fast | 0.05 ns uncertainty, every mode | +0.068 ns worst | a7f7a6c, r09 |
| SRAM clock offset | about 0.5 ns ahead of the register leaves at slow | 0.37 to 0.60 ns (scripts/clock_report.tcl) | a7f7a6c, r09 |
| Clock tree | fanout 8, clock-pin slew 150 ps at typical, core_clk skew 0.4 ns at slow | missed at one pin: 415 ps; core_clk skew 0.849 ns at slow, which scripts/clock_report.tcl fails | a7f7a6c, r09 |
| ring_clk | 25 MHz, asynchronous to core_clk | crossings pass on the routed netlist | a7f7a6c, r09 |
| Scan shift | 20 MHz, eight chains | scan_shift_sim passes on the final netlist: 7 chains of 887 core_clk flops, 1 of 615 ring_clk flops | a7f7a6c, r09 |
| Memory BIST | all 14 macros at 120 MHz through the ring | bist_sim passes on the final netlist, and fails with one stuck bit | a7f7a6c, r09 |
| Four-state reset | no control output unknown after reset | four_state_sim passes on the RTL and the final netlist | a7f7a6c, r09 |
| Constraints | uncertainty, derates, port budgets (stream 3.3 ns, ring 18 ns, scan 20 ns) in modes func, shift, mbist | sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 | a7f7a6c, r09 |
| Slew, capacitance, fanout | Liberty's limits | missed: 45 SRAM input pins over their slew limit, 70 A_DOUT pins over 64 fF | a7f7a6c, r09 |
| Throughput | one beat every two cycles, tile of 4,352 beats in 8,704 cycles | bench_max_tile_cycles 8,704 | a7f7a6c, r09 |
| Solve time | within the next tile's 8,704 input cycles | bench_max_solve_cycles 2,306 (three-erasure decode) | a7f7a6c, r09 |
| Testbench | twelve runs pass on the RTL and on both netlists | bench and gatesim pass | a7f7a6c, r09 |
| Coverage | 90% of lines and branches | passes | a7f7a6c, r09 |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | passes: 26 of 30 (5 more proved equivalent) and 18 of 20; the six survivors are equivalent (runs/r10_mutant_survivors.rst) | 1e14dda, r10 |
| Equivalence | netlist against RTL | equiv and rtl pass | a7f7a6c, r09 |
| Size | about 31,000 cells planned (62,000 in the limits) | 42,268 synthesized (sign-off count, tie cells included); 6,824 flops | a7f7a6c, r09 |
| Outline | 3:2, long edge south, 54% utilization after placement repair | core 2,649.6 x 1,757.7 um, 54.43% placed, 56.38% routed | a7f7a6c, r09 |
| Pins | streams on the south edge in the hub's order, ring on the west edge | target check passes on the routed database, every box as in the pin definition | a7f7a6c, r09 |
| Layers | Metal1 to TopMetal1 | target check passes, nothing on TopMetal2; signals on Metal2 to TopMetal1 from commit a2cfb42 | a7f7a6c, r09; a2cfb42, r11 |
| Global route | no overflow before the detailed route | missed: 168 gcell tracks after route repair, in the gcell columns just inside the channels' mouths (0 on a short route of one placement) | d157184, r12 |
| Supply taps | five per rail on the north edge at 10 to 90% | target check passes, 5 VDD and 5 VSS pins on TopMetal1 | a7f7a6c, r09 |
| Power | peak window of the sustained three-erasure decode | 110.6 mW (estimate 172 mW) | a7f7a6c, r09 |
| Static IR drop | 2% (24 mV) at 1.25 times peak power | 10.84 mV (VDD), 10.93 mV (VSS); sign-off ir passes at 0.72% and 0.73% against 1.6% | a7f7a6c, r09 |
| Strap and via current | under 70% of the LEF's DC limit at 1.25 times peak | scripts/grid_current passes: Metal1 49.9%, Metal4 19.4%, Metal5 19.0%, TopMetal1 12.2%, Via1 to Via4 10.6% and TopVia1 3.3% per cut | 3330678 on the data of r09 |
| Routing | no router violation, no short | missed: 1,472 markers, 426 shorts; the route was stopped after four passes | a7f7a6c, r09 |
| Antennas | clean | missed: 424 nets, no diode placed yet | a7f7a6c, r09 |
| DRC | clean, kit's KLayout deck | missed: 285 markers (M2.b 244) | a7f7a6c, r09 |
| LVS | clean | missed: 165 shorts; opens, ports and devices pass | a7f7a6c, r09 |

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
