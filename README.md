# Gentian-EC

Gentian-EC is the triple-parity erasure-code engine of a satellite mass-memory array
controller. It protects a stripe of 17 data columns with a row parity and two diagonal
parities (the STAR code, after "STAR: An Efficient Coding Scheme for Correcting Triple
Storage Node Failures"), so that any three of the 20 columns can be recovered. Beats of
128 bits arrive from the DMA hub on a valid/ready stream and return on another. The block
is built in IHP SG13G2 at 120 MHz as one flat level, gentian_ec, with 14 SRAM macros, and is
fed only from five supply taps per rail on its north edge.

![Routed layout](runs/layout.png)

The picture shows the routed block of release 1.0 (run r14): two SRAM columns flush with the
west and east edges, the centre logic column, and the stream pins along the south edge.

**Release 1.0 is not signed off.** make signoff ran once, as one command, from a clean clone
of commit e04b8f8 with build/ empty (run r14, runs/r14_release.rst, 12,161 s). The sign-off
command's verdict is SIGNOFF FAIL with 25 checks passed. Routing (0 violations), antenna
(0 nets), drc (0 markers of the main rules), lvs (clean), clocks, ir, power, crossings and the
function checks pass. Open: setup at slow misses by 0.947 ns on 157 endpoints in func and
mbist, and 53 pins are over their slew limit at slow (one shift buffer over 300 fF). The
verdict reads FAIL rather than OPEN only because the run's commit still held a pending row
for crossings, which now passes; the row is removed. The own clock report fails on core_clk
skew (0.832 ns at slow against 0.4 ns) and on the east bank macros' clock offset (0.21 to
0.24 ns against 0.35 to 0.65 ns). Every miss stands in signoff/pending with its figure. The
release commit, tagged v1.0, carries the flow and the checks of make signoff of e04b8f8
unchanged. It adds the records of run r14, the pending list that follows from them, and a
corrected view check (commit d18e0cc), which reads the SPEF view with the netlist that keeps the
antenna diodes; every view of run r14 passes it.

The ECO repairs on the routed database's extraction, written as SPEF, scaled for each corner
as the sign-off command scales it and read back (commit 96c188e): the extraction held in a
two-corner session had left the slow corner without wire capacitance. The setup miss fell
from 2.40 ns on 823 endpoints (run r13) to 0.947 ns on 157. What is left comes from the ECO's
full new route after the repair, which lengthens nets that the repair had sized for.

The route cleared once the channel mouths got their tracks back: the core grid's rail stacks
are taken out inside the channels within 60 um of each mouth, and the global route keeps 30%
of Metal3 and 5% of Metal5 (commit 34fb6a1). Global placement is deterministic from commit
d157184 on.

RTL freeze is declared at commit 21396ff on the RTL of commit 83ab9f3. The one change since,
the BIST result chain of commit 7677d71, was called for by the channel report of run r11. The outline, the 348 signal pins and the ten supply taps are fixed in
constraints/gentian_ec.pins (commit 9592053), and the target check holds every layout to it.

## Since release 1.0

Main has moved on from the release. Every figure in the table below is still run r14's. Run
r16, make signoff from a clean clone with the second ECO round, the slew ECO and the new
antenna rounds (commit bc5c09b's flow, runs/r16_release_run.rst), ended SIGNOFF OPEN with 26
checks passed and slack and electrical open, both on the pending list; its own checks did
not run (the record says why). On its final database the sign-off command reads setup
at slow -1.084 ns on 141 endpoints (run r14: -0.947 ns on 157), 11 pins over their slew limit
at slow and none at typical (run r14: 53 and 3), hold +0.11 ns, and antenna, clocks,
routing, DRC and LVS pass. The worst path
runs through one single-size nand3_1 driving 260 fF, on which the ECO's buffering failed in
both rounds. The changes, each measured by a trial on copies of databases
(runs/r15_second_eco.rst, runs/r16_release_run.rst):

- The ECO runs in two rounds. Each repairs on the extraction read back by corner inside an
  incremental global route, removes every signal wire with the guides kept, and rebuilds the
  wires from the guides in a session of its own (commit bf3f98e). One such round on run r14's
  ECO database took sign-off's setup at slow from -0.947 ns on 157 endpoints to -0.456 ns on
  16 (trial r15d). A route rebuilt from the same guides moves the worst paths by about half a
  nanosecond (trial r15h), so rounds alone do not close. Both rounds on run r14's antenna
  database: -0.420 ns on 21 endpoints at sign-off (trial r15g). In run r16 the first round's
  route read -1.11 ns extracted, the second round's repair reached -0.025 ns and its route
  -1.24 ns.
- Each ECO round ends its repair with a slew repair on the extraction (flow/slew_eco.tcl,
  commit bc5c09b): repair_design sizes drivers on its own estimates and left 17 SRAM pins over
  their 0.595 ns limit in trial r15g; on that trial's database the new step cleared all of
  them (trial r16c). Run r16 ends with six SRAM BIST pins over, by 23 ps at most.
- Antenna rounds after the first add diodes only, up to four (commit bc5c09b): in trial r15g
  a first round's jumper had left one net over the rule after three rounds; one diode-only
  round cleared it (trial r16a). Run r16's antenna stage cleared 78 nets in three rounds.
- Route repair estimates wires from the flow platform's layer figures, scaled by corner, and
  not from the technology LEF's, which are about half as heavy as the extraction (commit
  e8386d4). On run r16's global route the detailed route after it read -0.89 ns and 11.77 ns
  of TNS extracted, against -3.49 ns and 723.55 ns after run r16's own route repair, and its
  global route had no overflow (trial r16b). Run r16 does not have this change. Placement and
  the clock tree keep the LEF's figures, since with the platform's placement repair congested
  the first global route (trial r15j).
- Route repair and the ECO repair slew, capacitance and fanout with the test enables free, so
  that scan_en's tree is repaired too (commit bf3f98e).
- Every clock trunk gets the double-width rule: the core_clk leaves' spread after the detailed
  route fell from 1.003 to 0.749 ns at slow (trial r15f, commit 30d27e9); run r16's detailed
  route read 0.707 ns (scripts/clock_report.tcl on its extraction scaled for slow). The 0.4 ns target is still missed, and five east bank macros sit 0.28
  to 0.30 ns ahead of the leaves, outside the 0.35 to 0.65 ns window.

## Targets and results

Every figure below is from run r14: make signoff at commit e04b8f8 from a clean clone, the
sign-off command's figures on its own extraction and the own checks' on the same final
database.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| core_clk setup | 120 MHz (8.333 ns) at slow 1.08 V 125 C with 5% OCV, 0.25 ns uncertainty | missed: -0.947 ns at slow, 157 of 16,248 endpoints in func and mbist (solver set select into the anti bank's write data registers); recovery passes; shift +4.07 ns | e04b8f8, r14 |
| Hold at slow and fast | 0.05 ns uncertainty, every mode | +0.042 ns worst (fast) | e04b8f8, r14 |
| SRAM clock offset | about 0.5 ns ahead of the register leaves at slow | missed at six macros: store and west bank macros 0.51 to 0.57 ns, east bank macros 0.21 to 0.24 ns at slow (scripts/clock_report.tcl) | e04b8f8, r14 |
| Clock tree | fanout 8, clock-pin slew 150 ps at typical, core_clk skew 0.4 ns at slow | clock-pin slew 66.8 ps at typical; core_clk skew 0.832 ns at slow, which scripts/clock_report.tcl fails; sign-off clocks check passes (port skew 0.42 ns in func) | e04b8f8, r14 |
| ring_clk | 25 MHz, asynchronous to core_clk | crossings passes (its stale pending row fails, removed after the run) | e04b8f8, r14 |
| Scan shift | 20 MHz, eight chains | scan_shift_sim passes on the final netlist: 7 chains of 921 to 922 core_clk flops, 1 of 615 ring_clk flops, 1,908 cycles | e04b8f8, r14 |
| Memory BIST | all 14 macros at 120 MHz through the ring | bist_sim passes on the final netlist, 14 of 14 macros, BIST_DONE after 100.6 us | e04b8f8, r14 |
| Four-state reset | no control output unknown after reset | four_state_sim passes on the RTL and the final netlist | e04b8f8, r14 |
| Constraints | uncertainty, derates, port budgets (stream 3.3 ns, ring 18 ns, scan 20 ns) in modes func, shift, mbist | sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 | e04b8f8, r14 |
| Slew, capacitance, fanout | Liberty's limits | missed: 53 pins over their slew limit at slow (worst fanout4699/A 3.185 ns against 2.507 ns), 3 at typical (store A_DIN[8] 0.600 ns against 0.476 ns); in shift fanout5120/X drives 499 fF against 300 fF | e04b8f8, r14 |
| Throughput | one beat every two cycles, tile of 4,352 beats in 8,704 cycles | bench_tile_cycles 8,704 | e04b8f8, r14 |
| Solve time | within the next tile's 8,704 input cycles | bench_solve_cycles 2,306 (three-erasure decode) | e04b8f8, r14 |
| Testbench | twelve runs pass on the RTL and on both netlists | bench and gatesim pass | e04b8f8, r14 |
| Coverage | 90% of lines and branches | passes: 99.5% of lines, 98.7% of branches | e04b8f8, r14 |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | passes: 86.7% overall and 90% in control logic; the six survivors of run r10 are argued equivalent in runs/r10_mutant_survivors.rst | e04b8f8, r14 |
| Equivalence | netlist against RTL | equiv and rtl pass | e04b8f8, r14 |
| Size | about 31,000 cells planned (62,000 in the limits) | 42,999 synthesized (sign-off count, tie cells included); 7,066 flops | e04b8f8, r14 |
| Outline | 3:2, long edge south, 54% utilization after placement repair | core 2,649.6 x 1,757.7 um, 54.91% placed (target check of the CI run at fc5d26f), 57.16% routed (r14) | e04b8f8, r14 |
| Pins | streams on the south edge in the hub's order, ring on the west edge | target check passes on the routed database, every box as in the pin definition | e04b8f8, r14 |
| Layers | Metal1 to TopMetal1 | target check passes, nothing on TopMetal2; signals on Metal2 to TopMetal1 | e04b8f8, r14 |
| Global route | no overflow before the detailed route | 0 tracks of overflow at the global route stage, after route repair and in the ECO | e04b8f8, r14 |
| Supply taps | five per rail on the north edge at 10 to 90% | target check passes, 5 VDD and 5 VSS pins on TopMetal1; 19.5 to 30.2 mA per pin at 1.25 times (grid_current) | e04b8f8, r14 |
| Power | peak window of the sustained three-erasure decode | 115.4 mW (estimate 172 mW) | e04b8f8, r14 |
| Static IR drop | 2% (24 mV) at 1.25 times peak power | 12.25 mV (VDD), 12.04 mV (VSS) at 1.25 times (scripts/grid_current); sign-off ir passes at 0.82% against 1.6% | e04b8f8, r14 |
| Strap and via current | under 70% of the LEF's DC limit at 1.25 times peak | scripts/grid_current passes: Metal1 46.7%, Metal4 20.2%, Metal5 19.3%, TopMetal1 12.6%, Via1 to Via4 11.7% and TopVia1 3.4% per cut | e04b8f8, r14 |
| Routing | no router violation, no short | passes: 0 violations | e04b8f8, r14 |
| Antennas | clean | passes: 0 nets | e04b8f8, r14 |
| DRC | clean, kit's KLayout deck | passes: 0 markers of the main rules; the kit's extra rules are not run and density is not checked (the sign-off command's default at this size) | e04b8f8, r14 |
| LVS | clean | passes | e04b8f8, r14 |
| Hand-off views | GDS, LEF, Liberty at slow and fast, netlists, SPEF, SDC per mode | built by make signoff; make views_check passes on all of them with the check of d18e0cc (the check of e04b8f8 read the SPEF with the netlist without antenna diodes and failed: 85 drivers unannotated) | e04b8f8 and d18e0cc, r14 |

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
| make route, make antennas | detailed route, antenna diodes |
| make eco, make eco2 | first and second ECO round on the extraction read back by corner, each a repair stage and a route stage (build/flow/15_eco_route.odb, 17_eco2_route.odb) |
| make final, make gds, make views | routed database, GDS, LEF, Liberty at slow and fast, netlists with and without physical cells, SPEF, SDC per mode |
| make views_check | each view read back once |
| make signoff | every result from a clean checkout, the sign-off command in full and every own check |
| make check, make final_check | the floorplan, pin and scan target check on the placed or the routed database |
| make netlist_sim | scan shift, memory BIST and four-state simulations on the final netlist |
| make grid_current | supply drop, strap and via current and current per supply pin at 1.25 times peak from the sign-off run |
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
| OpenROAD-flow-scripts in $FLOW_HOME | its ihp-sg13g2 platform's extraction rules and layer figures (read at run time) and GDS scripts |

.ci/run installs the Debian packages it needs; the EDA tools, signoff and the PDK come with the
machine image.
