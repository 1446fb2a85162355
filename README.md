# Gentian-EC

Gentian-EC is the triple-parity erasure-code engine of a satellite mass-memory array
controller. It protects a stripe of 17 data columns with a row parity and two diagonal
parities (the STAR code, after "STAR: An Efficient Coding Scheme for Correcting Triple
Storage Node Failures"), so that any three of the 20 columns can be recovered. Beats of
128 bits arrive from the DMA hub on a valid/ready stream and return on another. The block
is built in IHP SG13G2 at 120 MHz as one flat level, gentian_ec, with 14 SRAM macros, and is
fed only from five supply taps per rail on its north edge.

![Routed layout](runs/layout.png)

The picture shows the routed block of run r22 (commit db7a2b8): two SRAM columns flush with
the west and east edges, the centre logic column, and the stream pins along the south edge.

**Release 1.1.1 is signed off.** make signoff ran once, as one command, from a clean clone of
commit db7a2b8 with build/ empty (run r22, runs/r22_release_run.rst, 14,465 s). The sign-off
command ended SIGNOFF PASS with 29 checks passed, the kit's extra DRC rules included (862
rules, no marker), and every own check passed on the same final database. `signoff run
signoff/gentian_ec.toml --release` on that database ended SIGNOFF PASS with 30 checks passed
(the command leaves the extra rules out at a release of this size). Every database of
run r22 is bit for bit the one of run r21, since the flow is unchanged. Release 1.1.1 changes the
hand-off: a SPEF view and a Liberty view at each corner, each on the extraction scaled as the
sign-off command scales it, integration notes on the signed-off database, and the fill that the
chip must place over the block (doc/integration.rst, section 9).

**Work toward release 1.2: not released.** The RTL at the head of main adds 45 clock gates to
the register groups that the decode workload leaves idle (plan, section 6.1.2). make signoff
of commit e19a4f6 from a clean clone with build/ empty (run r23, runs/r23_clock_gate_run.rst)
brings the sign-off power to 98.59 mW, 15.6% below release 1.1's 116.83 mW, and the sign-off command ends SIGNOFF PASS with 29 checks passed (the kit's extra DRC rules included),
but the own clock report fails on core_clk skew: 0.546 ns at slow against 0.4 ns. Release 1.2
is therefore not made, release 1.1.1 (tag v1.1.1) remains the released and signed-off one, and
every figure of the table below is release 1.1.1's. Runs r24a and r24, two changes to the gate
feeds, were stopped before the detailed route (runs/r24_gate_feed_run.rst). The flow at the
head of main keeps run r23's clock tree and gives late gates a stronger feed buffer in each ECO
round; no full run has been made with it. Section "Toward release 1.2" below gives run r23's
figures and what is open.

**Release 1.1 was signed off.** make signoff of commit c63908b (run r21,
runs/r21_capacitance_eco_run.rst) ended SIGNOFF PASS with 29 checks passed: setup +0.510 ns
at slow, hold +0.121 ns, every mode at the slow and fast corners, and routing, antenna, DRC,
LVS, electrical, clocks, ir and power clean. Every own check passes (target check, clock
report, supply current, scan shift, memory BIST and four-state simulations). The run started
from a clean clone, but its build/ held the synthesis and stages 01 to 13 of run r20, whose
inputs are equal at both commits, so make began at the first ECO round. Run r20 had built
those stages from an empty build/ (runs/r20_release_run.rst). The release commit, tagged
v1.1, carries the flow and the checks of commit c63908b unchanged and adds the records.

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

## From release 1.0 to release 1.1

Run r20, make signoff from a clean clone with build/ empty, brought from commit c57c31a to
commit e7d6525 during route repair, whose stages 01 to 10 have equal inputs at both commits
(runs/r20_release_run.rst), ended SIGNOFF FAIL with 27 checks passed. Setup and hold pass in
every mode at every corner: +0.517 ns at slow in func and mbist (run r18: -0.229 ns on 4
endpoints) and +0.118 ns of hold. Slack reads FAIL only because its pending row had nothing
left under it; the row is removed. Electrical fails on one pin: u_store_high's A_DOUT[61]
drives 75.41 fF at slow against the macro's 64 fF, since its read register was placed 255 um
from the pin. Routing, antenna, DRC, LVS, clocks (port skew 0.192 ns), ir, power, crossings,
lock and the function checks pass. Every own check passes, scripts/clock_report.tcl included
(core_clk skew 0.254 ns at slow, every macro 0.435 to 0.542 ns ahead of the leaves). The
changes, each measured by a run or a trial on copies of databases (runs/r15_second_eco.rst
to runs/r20_release_run.rst):

- Each SRAM clock buffer is fed by a second buffer at its tree net, so that the wires to the
  macros no longer load the register tree, and registers that the tree builder hangs on a
  branch buffer get a leaf buffer (commits 1d9b9fc, 74daa65, fd1dee9). Route repair then
  needed 44 hold buffers instead of 410 (run r18).
- Route repair puts a diode beside every buffer input on a clock trunk before its final
  global route (commit e7d6525). In run r18 the antenna stage gave seven trunks a diode after
  the detailed route and routed them again around the finished wires, and the ECO routes kept
  those wires as their guides, so the skew went from 0.331 ns on the detailed route to 0.508
  ns on the final database. In run r20 no clock net needed a diode after the detailed route,
  and the skew read 0.240, 0.273 and 0.254 ns on the same three databases.
- The ECO runs in two rounds. Each repairs on the extraction read back by corner inside an
  incremental global route, with placement estimates on the flow platform's layer figures as
  the source for the nets that it changes (commit 4d142ec), without a wire length limit
  (f8cd02e), to a setup margin of 0.4 ns (b66cb1a), without pin swaps and with a buffer after
  each single-size gate that drives 50 fF or more on the worst paths (d544319). Each round's
  route rebuilds every wire from the guides. In run r20 the first round read +0.18 ns and the
  second +0.31 ns after their routes (run r18: -0.31 and -0.33 ns).
- A round that routes only the nets that its repair touched, around the other nets' wires
  held as fixed special shapes in a route session of its own, kept more of its repair (trial
  r18d, run r19, runs/r19_held_eco_run.rst), but run r19's final database failed the sign-off
  routing check (302 open nets), so the flow keeps the rebuilt route; the held route stays in
  the history (commits 238c777, 8253b13).
- Route repair estimates wires from the flow platform's layer figures, scaled by corner
  (commit e8386d4), each ECO round ends with a slew repair on the extraction, antenna rounds
  after the first add diodes only, and every clock trunk gets the double-width rule.

The ECO's slew repair on the extraction now takes pins over their capacitance limit as well
(commit c63908b): repair_design had found run r20's A_DOUT[61] over its limit in both ECO
rounds and left it. In run r21 the first round put a buffer beside that pin, and sign-off
passed with no pin over its limits.

## From release 1.1 to release 1.1.1

The flow and the design are those of release 1.1. The changes are in the hand-off and the
sign-off configuration:

- Timing views at each corner (commit ea29666). The SPEF view of each corner is the nominal
  extraction with every capacitance times 1.12 at slow and 0.88 at fast, as the sign-off
  command scales it, and each Liberty view is written from its own corner's SPEF. Up to release
  1.1 both Liberty views rested on the nominal extraction, so the slow view was optimistic: on
  run r21's database the new slow view's clock-to-output arcs are 0.04 to 0.20 ns longer and the
  fast view's 0.02 to 0.09 ns shorter. make views_check compares every net of each SPEF view with
  the nominal extraction times its corner's scale, and fails on a slow Liberty view built on the
  fast SPEF and on a fast SPEF view taken from the flow's own fast copy (see below).
- The kit's extra DRC rules run in every sign-off run (commit db7a2b8). A run of the drc check
  alone on run r21's database with them, before run r22, took 3,600 s on four cores and found no
  marker in 862 rules; run r22 repeats it.
- The integration notes, the plan's results and the pictures give run r22's figures.

The flow's ECO reads its fast-corner extraction at 0.786 times nominal, not at the 0.88 that its
plan states, because the second adjust_rc of its session scales the extraction as extracted. The
ECO's hold repair at fast therefore sees 11% less wire capacitance than sign-off, whose hold
check passes on its own extraction (+0.121 ns). Release 1.1.1 leaves the flow unchanged, so this
stays open there. The flow at the head of main gives each corner its own factor (on run r22's
final database its fast copy now holds 0.88 times nominal), for the next release run. The
hand-off SPEF views are scaled from the nominal extraction directly.

## Toward release 1.2 (runs r23 and r24)

The work toward release 1.2 gates the clocks of the register groups that the decode workload
leaves idle, to bring the peak power at least 10% below release 1.1's 116.83 mW with every
release 1.1 target held. make signoff ran once, as one command, from a clean clone of commit
e19a4f6 with build/ empty (run r23, runs/r23_clock_gate_run.rst, 18,053 s). The sign-off
command ended SIGNOFF PASS with 29 checks passed, the kit's extra DRC rules included, at
98.59 mW. Of the own checks, the target check, grid_current, scan_shift_sim, bist_sim and
four_state_sim pass, and clock_report fails on core_clk skew (0.546 ns at slow against
0.4 ns), so make signoff exits non-zero. Release 1.2 is therefore not made: release 1.1.1
remains the released one, and the skew is listed as open below. `signoff run
signoff/gentian_ec.toml --release` on the same database ended SIGNOFF FAIL on the record
check alone (29 passed), because runs/signoff.csv then held run r22's figures; the make
signoff run's --record rewrote that file, and it is committed with run r23's figures.

What changed since release 1.1.1:

- RTL (commit 50e3950): 45 clock gates, each a gentian_clock_gate around the kit's
  sg13g2_slgcp_1 with its test enable on test_mode, on eight register groups (plan, section
  6.1.2). The bench passes unchanged (tile 8,704 and solve 2,306 cycles), coverage and mutants
  at their bars with the same six survivors; synthesis gives 37,553 cells (sign-off count)
  against 42,999.
- Clock tree (commits 7c26622 and 12a265f): the gates are taken off the clock, one tree
  builder call builds the register trees and a tree below each gate, and each gate is fed by a
  buffer of its own from the register tree net that lines its leaves up with the free ones;
  the SRAM feeds are placed first (trials cg1 to cg10 and run r23a,
  runs/cg_clock_gate_trials.rst).
- Placement (commit 7c26622): an SRAM read register more than 100 um from its pin after global
  placement is moved beside it. Release 1.1.1's u_store_high read_data[61] register lay 274 um
  from its pin because its wire length is the same anywhere between its pin and its loads,
  which all lie beyond the pin; 895 of the 896 read registers lay within 100 um. In run r23
  three were moved (u_store_high's read_data[62] by 271 um and [63] by 223 um, u_syndrome_anti's
  bank A high read_data[62] by 107 um).
- Repair (commit 7c26622): repair_design keeps 30% slew and 20% capacitance margin, so that no
  data net rides near the Liberty's 2.51 ns slew limit (release 1.1.1's worst setup path ran
  through an o21ai_1 at 2.05 ns of slew behind six single-drive fanout buffers).
- Own reports: clock_report counts the leaves behind each gate and fails on a database
  without them (seen on run r22's: "0 clock gates, 45 expected"); gate_timing, unit_report and
  power_split are new (commits 7c26622 to 2cb7216).

The sign-off power check's split on the same workload, before and after (scripts/power_split):

| Part | Release 1.1.1, run r22 (mW) | Run r23 (mW) |
|---|---|---|
| SRAM macros | 44.29 | 44.29 |
| Flops (sequential), 7,066 | 34.02 | 22.05 |
| Clock network | 26.21 | 20.17 |
| Combinational | 12.31 | 12.08 |
| Total | 116.83 | 98.59 (15.6% less) |

The flops' power by unit falls from 7.17 to 3.84 mW in u_solver, from 5.68 to 1.09 mW in
u_output and from 4.28 to 4.33 mW to 3.09 to 3.16 mW in each syndrome unit; the 45 gates draw
0.12 mW. Cells and area by unit (make unit_report; combinational cells by the input cone they
lie in, clock tree apart):

| Unit | Cells r22 | Cells r23 | Area r22 (um2) | Area r23 (um2) | Gates |
|---|---|---|---|---|---|
| u_input | 3,112 | 3,105 | 59,411 | 59,284 | 0 |
| u_fanout | 2,220 | 2,322 | 49,453 | 52,246 | 0 |
| u_syndrome_row | 6,151 | 5,558 | 102,446 | 102,693 | 9 |
| u_syndrome_diag | 6,284 | 5,701 | 106,034 | 106,542 | 9 |
| u_syndrome_anti | 6,265 | 5,541 | 106,144 | 104,001 | 9 |
| u_solver | 11,615 | 10,857 | 198,227 | 191,477 | 7 |
| u_output | 6,186 | 3,485 | 123,657 | 103,292 | 8 |
| u_ring | 4,366 | 4,280 | 78,562 | 77,762 | 3 |
| u_mbist | 328 | 324 | 6,935 | 6,786 | 0 |
| clock tree | 1,610 | 2,923 | 38,367 | 80,915 | - |
| top (ports, ties, hold buffers) | 7,198 | 9,164 | 58,788 | 88,568 | - |
| total | 55,335 | 53,260 | 928,024 | 973,565 | 45 |

Run r23's other figures against release 1.1 targets:

| Target | Run r23 | Release 1.1.1 (r22) |
|---|---|---|
| Setup at slow | +0.271 ns (func and mbist); shift +4.182 ns | +0.510 ns |
| Hold | +0.086 ns (fast) | +0.121 ns |
| Clock gate enables (make gate_timing) | setup +0.732 ns at slow, hold +0.375 ns at fast, all 45 gates | no gates |
| core_clk skew at slow, 0.4 ns (clock_report) | **fails: 0.546 ns** (free leaves 0.336 ns, gated 0.511 ns) | 0.249 ns |
| SRAM clock offset, 0.35 to 0.65 ns at slow | 0.456 to 0.582 ns | 0.427 to 0.548 ns |
| Clock-pin slew at typical, 150 ps | 85.36 ps | 49.66 ps |
| Port skew (sign-off clocks check) | core_clk 0.152 ns (at most 0.5), ring_clk 0.509 ns (at most 1.2) | 0.182 ns |
| Static drop at 1.25 times, 24 mV | 8.66 mV (VDD), 9.03 mV (VSS); sign-off ir 0.60% | 11.81 / 11.56 mV |
| Strap and via current, 70% | Metal1 33.3%, Metal4 17.8%, Metal5 17.1%, TopMetal1 11.1%, Via1 to Via4 8.4%, TopVia1 3.0% | Metal1 40.4% |
| Current per tap at 1.25 times | VDD 15.0 to 26.7 mA, VSS 15.0 to 26.5 mA of 102.7 mA per rail | 20.0 to 30.5 mA of 121.7 mA |
| Scan chains | 7 of 921 or 922 core_clk flops, 1 of 615 ring_clk flops; scan_shift_sim passes, 1,908 cycles | same |
| Memory BIST, four-state reset | bist_sim passes (14 of 14 macros, BIST_DONE 100.6 us); four_state_sim passes on the RTL and the final netlist; SCAN_BREAK=3 and BIST_FAULT=5 fail as they must | pass |
| Target check on the routed database | passes, 66 of 66 | 66 of 66 |
| Utilization after route | 59.04% | 57.93% |

What stays open, with its figure:

- core_clk skew: 0.546 ns at slow against 0.4 ns (clock_report fails). The 26 leaves behind
  u_syndrome_diag's bank A high collar result gate arrive 0.2 ns after every other leaf: that
  gate's feed, an sg13g2_buf_4 647 um away, was routed over 1,495 um (0.32 pF), where its twin
  in bank B took 634 um, and its gate came 0.48 ns later than on the clock tree stage's
  estimates. The free leaves alone spread over 0.336 ns, 1.75 times their spread on the
  estimates (0.192 ns), the same ratio as run r22's whole tree. The double-width rule on the
  gate feeds (run r24a) and two-stage feeds (run r24) each left a global route that did not
  clear, and both runs were stopped. With the late gate's feed buffer swapped to an
  sg13g2_buf_8 on run r23's final database and extraction, the own clock report reads
  0.344 ns and passes (trial cg13); the flow now makes that change in each ECO round
  (flow/gate_feed_eco.tcl, commit 87f0155), which no full run has yet confirmed.
- ring_clk's 545 leaves behind the register file's copies gate arrive about 0.5 ns after its
  67 free leaves; ring_clk has no skew target, its port registers are free leaves and the
  sign-off clocks check passes (port skew 0.509 ns against 1.2 ns).
- Setup margin at slow fell from +0.510 to +0.271 ns and hold at fast from +0.121 to
  +0.086 ns; both pass.
- Design review case R21: with the gates' test enable on test_mode, as the plan asks, the gate
  enables are not exercised in scan capture.
- The core reset's fanout to the collars' fail address registers still runs through a chain
  of single-drive buffers (recovery +1.38 ns at slow): the repair margin keeps every net off
  the slew limit but does not rebuild that tree.
- The integration notes, the views and the pictures are release 1.1.1's; run r23's views were
  built and are not handed off.

## Targets and results

Every figure below is from run r22: make signoff of commit db7a2b8 from a clean clone with
build/ empty, the sign-off command's figures on its own extraction and the own checks' on the
same final database, unless a row names another run.

| Target | Specification | Result | Commit, run |
|---|---|---|---|
| core_clk setup | 120 MHz (8.333 ns) at slow 1.08 V 125 C with 5% OCV, 0.25 ns uncertainty | passes: +0.510 ns at slow in func and mbist; recovery passes; shift +4.098 ns | db7a2b8, r22 |
| Hold at slow and fast | 0.05 ns uncertainty, every mode | +0.121 ns worst (every mode, fast) | db7a2b8, r22 |
| SRAM clock offset | about 0.5 ns ahead of the register leaves at slow | 0.427 to 0.548 ns at slow for the 14 macros (scripts/clock_report.tcl passes) | db7a2b8, r22 |
| Clock tree | fanout 8, clock-pin slew 150 ps at typical, core_clk skew 0.4 ns at slow | clock-pin slew 49.66 ps at typical; core_clk skew 0.249 ns at slow (scripts/clock_report.tcl passes); sign-off clocks check passes (port skew 0.182 ns at slow in func) | db7a2b8, r22 |
| ring_clk | 25 MHz, asynchronous to core_clk | crossings passes | db7a2b8, r22 |
| Scan shift | 20 MHz, eight chains | scan_shift_sim passes on the final netlist: 7 chains of 921 to 922 core_clk flops, 1 of 615 ring_clk flops, 1,908 cycles | db7a2b8, r22 |
| Memory BIST | all 14 macros at 120 MHz through the ring | bist_sim passes on the final netlist, 14 of 14 macros, BIST_DONE after 100.6 us | db7a2b8, r22 |
| Four-state reset | no control output unknown after reset | four_state_sim passes on the RTL and the final netlist | db7a2b8, r22 |
| Constraints | uncertainty, derates, port budgets (stream 3.3 ns, ring 18 ns, scan 20 ns) in modes func, shift, mbist | sdc 33 of 33, constrained 26 of 26, exceptions 3 of 3 | db7a2b8, r22 |
| Slew, capacitance, fanout | Liberty's limits | electrical passes: no pin over its limits at any corner or mode (run r20 missed on one pin, see above) | db7a2b8, r22 |
| Throughput | one beat every two cycles, tile of 4,352 beats in 8,704 cycles | bench_tile_cycles 8,704 | db7a2b8, r22 |
| Solve time | within the next tile's 8,704 input cycles | bench_solve_cycles 2,306 (three-erasure decode) | db7a2b8, r22 |
| Testbench | every run passes on the RTL and on both netlists | bench 16 of 16 and gatesim 24 of 24 pass | db7a2b8, r22 |
| Coverage | 90% of lines and branches | passes: 99.5% of lines, 98.7% of branches | db7a2b8, r22 |
| Mutants | 26 of 30 overall, 14 of 20 in control logic | passes: 86.7% overall and 90% in control logic; the six survivors of run r10 are argued equivalent in runs/r10_mutant_survivors.rst | db7a2b8, r22 |
| Equivalence | netlist against RTL | equiv and rtl pass | db7a2b8, r22 |
| Size | about 31,000 cells planned (62,000 in the limits) | 42,999 synthesized (sign-off count, tie cells included); 7,066 flops | db7a2b8, r22 |
| Outline | 3:2, long edge south, 54% utilization after placement repair | core 2,649.6 x 1,757.7 um, 54.91% placed (target check of the CI run at fc5d26f), 57.93% routed | db7a2b8, r22 |
| Pins | streams on the south edge in the hub's order, ring on the west edge | target check passes on the routed database, every box as in the pin definition | db7a2b8, r22 |
| Layers | Metal1 to TopMetal1 | target check passes, nothing on TopMetal2; signals on Metal2 to TopMetal1 | db7a2b8, r22 |
| Global route | no overflow before the detailed route | 0 tracks of overflow after route repair | db7a2b8, r22 |
| Supply taps | five per rail on the north edge at 10 to 90% | target check passes, 5 VDD and 5 VSS pins on TopMetal1 | db7a2b8, r22 |
| Power | peak window of the sustained three-erasure decode | 116.83 mW (estimate 172 mW) | db7a2b8, r22 |
| Static IR drop | 2% (24 mV) at 1.25 times peak power | 11.81 mV (VDD), 11.56 mV (VSS) at 1.25 times (scripts/grid_current); sign-off ir passes at 0.79% against 1.6% | db7a2b8, r22 |
| Strap and via current | under 70% of the LEF's DC limit at 1.25 times peak | scripts/grid_current passes: Metal1 40.4%, Metal4 20.3%, Metal5 19.4%, TopMetal1 12.7%, Via1 to Via4 9.8% and TopVia1 3.4% per cut | db7a2b8, r22 |
| Routing | no router violation, no short | passes: 0 violations | db7a2b8, r22 |
| Antennas | clean | passes: 0 nets | db7a2b8, r22 |
| DRC | clean, kit's KLayout deck | passes: 0 markers in 590 main and 272 extra rules; density is not checked in sign-off, since the block is delivered without fill (integration notes, section 9: Activ and Metal1 to Metal5 below the kit's minimum without fill, from the kit's density deck on run r21's GDS) | db7a2b8, r22 |
| LVS | clean | passes | db7a2b8, r22 |
| Hand-off views | GDS, LEF, Liberty at slow and fast, netlists, SPEF, SDC per mode | built by make signoff, SPEF and Liberty at each corner on that corner's scaled extraction; make views_check, run afterwards in the same clone, passes on all of them | db7a2b8, r22 |

Every target is met in run r22. The drop map of both rails at 1.25 times peak power
(runs/ir_drop.png, from scripts/grid_current) and the congestion map after route repair
(runs/congestion.png) are those of run r22. signoff/pending, which lists the items that a
sign-off run is expected to leave open, is empty and therefore absent.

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
| make final, make gds, make views | routed database, GDS, LEF, Liberty and SPEF at slow and fast, netlists with and without physical cells, SDC per mode |
| make views_check | each view read back once |
| make signoff | every result from a clean checkout, the sign-off command in full and every own check |
| make check, make final_check | the floorplan, pin and scan target check on the placed or the routed database |
| make netlist_sim | scan shift, memory BIST and four-state simulations on the final netlist |
| make grid_current | supply drop, strap and via current and current per supply pin at 1.25 times peak from the sign-off run |
| make clock_report | SRAM clock offset, skew and insertion delay at both corners, over free leaves and the leaves behind each clock gate apart; fails above 0.4 ns of core_clk skew at slow, on a macro offset outside 0.35 to 0.65 ns, on a gate without leaves or a gate count other than 45 |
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
| KLayout 0.30 | GDS, pictures |
| Python 3, make, Tcl with tcllib | model, scripts, flow |
| IHP SG13G2 PDK 0.3.0 in $PDK_ROOT | cells and SRAM macros |
| OpenROAD-flow-scripts in $FLOW_HOME | its ihp-sg13g2 platform's extraction rules and layer figures (read at run time) and GDS scripts |

.ci/run installs the Debian packages it needs; the EDA tools, signoff and the PDK come with the
machine image.
