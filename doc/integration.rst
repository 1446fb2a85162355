============================
Gentian-EC Integration Notes
============================

Gentian-EC is delivered as one hard block, gentian_ec, holding 14 SRAM macros
and 37,603 synthesized cells, placed flat and routed on Metal1 to TopMetal1.
It abuts the DMA hub with both 128-bit streams on its south edge in the hub's
order. The clocks, resets, register ring and test pins are on the west
edge, and the supply enters through ten taps on the north edge. TopMetal2 over
the block belongs to the chip. The behaviour at every pin is given in the
Gentian-EC Interface Specification, and the budgets behind the figures below in
the Gentian-EC Design Specification.

Release 1.2 is signed off. make signoff ran in a clean clone of commit
27d70df (run r26). Its build/ held synthesis and stages 01 to 17, up to the
second ECO round's route, from run r25, which was make signoff of commit
493e7d4 from a clean clone with build/ empty. The inputs of those stages are
equal at both commits by their content hashes, so run r26 ran the third ECO
round, the final stage, the GDS, the views, the sign-off command and the own
checks. The sign-off command ended SIGNOFF PASS with 29 checks passed, the
kit's extra DRC rules included. The target check, the clock report,
grid_current, scan_shift_sim, bist_sim and four_state_sim passed on the same
final database. The slew report, a margin report that holds every data pin to
70% of its slew limit, failed. It found 7 standard cell pins at 70.2 to 71.8%
of 2.5074 ns and 16 SRAM pins above 70% of 0.5952 ns (the worst at 88.8%),
none over its limit, and make signoff ended with exit status 2 on it alone.
The measured figures below are those of run r26 unless a section names
another run.


1. Outline and pins
===================

1.1 Outline
-----------

The outline was sized from the first synthesis of the whole RTL for 54%
utilization (Gentian-EC Design Specification, section 9.1) and is fixed at RTL
freeze. Its figures are listed below. Boxes here and in the rest of this
document are xmin ymin xmax ymax in um from the south-west corner of the die.

==============  =====================================================
Item            Value
==============  =====================================================
Die             0.00 0.00 2669.76 1780.38, 2,669.76 x 1,780.38 um
Core            10.08 11.34 2659.68 1769.04, 2,649.6 x 1,757.7 um
Core margins    10.08 um west and east, 11.34 um south and north
Shape           3:2, long edge south
Block layers    Metal1 to TopMetal1, obstructed in the abstract
Chip layer      TopMetal2, free over the whole block
==============  =====================================================

The die, the core, every signal pin box and the ten supply taps are written to
constraints/gentian_ec.pins by scripts/pin_definition.tcl, which read the
placed database once at RTL freeze. Those two files are the full definition of
the outline and the pins. The target check holds every later layout to the pin
file, so no pin moves.

1.2 Pin order
-------------

The 292 stream pins lie on the south edge on Metal4 at a pitch of 8.64 um,
centred on the edge, from west to east in the hub's order. Input and output
bit k are neighbours and bit 0 is at the west end. The tags follow the data,
and in_valid, out_valid, in_ready and out_ready close the row at the east end.
Each south pin is 0.20 um wide and 0.72 um deep.

The other 56 signal pins lie on the west edge on Metal3 at a pitch of 1.68 um,
below the west macro column. Counted from the south they hold the ring pins,
next to the ring unit in the south-west corner, then the scan pins, test_mode,
the resets and the clocks. Each west pin is 0.72 um deep and 0.20 um wide.

Every pin group is listed below. Order is the position in the hub's order along
the south edge, counted from 0 at the west end, or the position along the west
edge, counted from 0 at the south end. A single pin has its box under first
pin.

================  ====  =====  =========  ================================  ================================  =========
Group             Pins  Edge   Layer      First pin                         Last pin                          Order
================  ====  =====  =========  ================================  ================================  =========
in_data[k]        128   south  Metal4     [0] 77.66 0.00 77.86 0.72         [127] 2272.22 0.00 2272.42 0.72   2k
out_data[k]       128   south  Metal4     [0] 86.30 0.00 86.50 0.72         [127] 2280.86 0.00 2281.06 0.72   2k + 1
in_tag[k]         16    south  Metal4     [0] 2289.50 0.00 2289.70 0.72     [15] 2548.70 0.00 2548.90 0.72    256 + 2k
out_tag[k]        16    south  Metal4     [0] 2298.14 0.00 2298.34 0.72     [15] 2557.34 0.00 2557.54 0.72    257 + 2k
in_valid          1     south  Metal4     2565.98 0.00 2566.18 0.72                                           288
out_valid         1     south  Metal4     2574.62 0.00 2574.82 0.72                                           289
in_ready          1     south  Metal4     2583.26 0.00 2583.46 0.72                                           290
out_ready         1     south  Metal4     2591.90 0.00 2592.10 0.72                                           291
ring_out_data[k]  16    west   Metal3     [0] 0.00 70.46 0.72 70.66         [15] 0.00 20.06 0.72 20.26        30 - 2k
ring_in_data[k]   16    west   Metal3     [0] 0.00 72.14 0.72 72.34         [15] 0.00 21.74 0.72 21.94        31 - 2k
ring_out_valid    1     west   Metal3     0.00 73.82 0.72 74.02                                               32
ring_in_valid     1     west   Metal3     0.00 75.50 0.72 75.70                                               33
scan_out[k]       8     west   Metal3     [0] 0.00 100.70 0.72 100.90       [7] 0.00 77.18 0.72 77.38         48 - 2k
scan_in[k]        8     west   Metal3     [0] 0.00 102.38 0.72 102.58       [7] 0.00 78.86 0.72 79.06         49 - 2k
scan_en           1     west   Metal3     0.00 104.06 0.72 104.26                                             50
test_mode         1     west   Metal3     0.00 105.74 0.72 105.94                                             51
ring_rst_n        1     west   Metal3     0.00 107.42 0.72 107.62                                             52
ring_clk          1     west   Metal3     0.00 109.10 0.72 109.30                                             53
core_rst_n        1     west   Metal3     0.00 110.78 0.72 110.98                                             54
core_clk          1     west   Metal3     0.00 112.46 0.72 112.66                                             55
VDD               5     north  TopMetal1  232.28 1770.38 248.28 1780.38     2368.28 1770.38 2384.28 1780.38   section 2
VSS               5     north  TopMetal1  285.68 1770.38 301.68 1780.38     2421.68 1770.38 2437.68 1780.38   section 2
================  ====  =====  =========  ================================  ================================  =========


2. Supply
=========

2.1 Taps
--------

The chip's TopMetal2 distribution lands on five taps per rail on the north
edge, at about 10, 30, 50, 70 and 90% of the die width. Each tap is a pair of
TopMetal1 pins of 16 x 10 um at the die edge, VDD to the west of VSS. These ten
pins are the block's only supply pins, and every SRAM's VDD!, VDDARRAY! and VSS!
is joined to them inside the block. The tap boxes are listed below.

===  ========  ================================  ================================
Tap  Position  VDD                               VSS
===  ========  ================================  ================================
1    10%       232.28 1770.38 248.28 1780.38     285.68 1770.38 301.68 1780.38
2    30%       766.28 1770.38 782.28 1780.38     819.68 1770.38 835.68 1780.38
3    50%       1300.28 1770.38 1316.28 1780.38   1353.68 1770.38 1369.68 1780.38
4    70%       1834.28 1770.38 1850.28 1780.38   1887.68 1770.38 1903.68 1780.38
5    90%       2368.28 1770.38 2384.28 1780.38   2421.68 1770.38 2437.68 1780.38
===  ========  ================================  ================================

2.2 Drop
--------

The block's drop limit is 24 mV per rail (2% of 1.2 V) at 1.25 times peak
power (Gentian-EC Design Specification, section 10.3), counted from the tap
pins. The chip's drop from its supply down to the taps is not part of that
figure and adds to it, so the chip must budget its own drop on top of the 24 mV
of the block.

The drop of run r26 is listed below. The sign-off command's ir check gives it at
the workload's own power, against its limit of 1.6%. scripts/grid_current reads
the ir check's files and scales them to 1.25 times, from the 97.9 mW of the ir
run to 122.4 mW.

====  ======================  =================  =====  ======
Rail  Workload power          1.25 times peak    Limit  Result
====  ======================  =================  =====  ======
VDD   7.23 mV (0.60%)         9.04 mV            24 mV  pass
VSS   7.00 mV (0.58%)         8.74 mV            24 mV  pass
====  ======================  =================  =====  ======

The block thus uses less than two fifths of its 24 mV. grid_current also
gives the current that leaves each supply pin, from the ir check's segments
that leave the pin's box, and holds the five pins of a rail to the rail's
current from the ir log (within 5%, and 102.00 mA against 101.98 mA in run
r26). The currents at 1.25 times are listed below.

===  ========  ==================  ==================
Tap  Position  VDD                 VSS
===  ========  ==================  ==================
1    10%       20.99 mA (20.6%)    26.33 mA (25.8%)
2    30%       20.89 mA (20.5%)    17.65 mA (17.3%)
3    50%       14.78 mA (14.5%)    14.75 mA (14.5%)
4    70%       18.68 mA (18.3%)    21.56 mA (21.1%)
5    90%       26.68 mA (26.2%)    21.71 mA (21.3%)
All            102.00 mA           102.00 mA
===  ========  ==================  ==================

2.3 Current density
-------------------

Current must stay under 70% of the DC limits of the technology LEF at 1.25
times peak power (Gentian-EC Design Specification, section 10.4). A wire is
judged per segment in mA per um of drawn width. A via is judged per cut,
because the SG13G2 Process Specification, section 2.15, gives the cut limits
in mA per via and the layout rules allow one cut size per via layer. The worst
use on every supply layer, from grid_current on the ir files of run r26, is
listed below in percent of the LEF's value.

============  ==============  ===============  ======================  ======
Layer         LEF limit       Limit (70%)      Worst at 1.25 times     Result
============  ==============  ===============  ======================  ======
TopMetal1     15 mA/um        10.5 mA/um       11.11%                  pass
TopVia1       1.4 mA per cut  0.98 mA per cut  2.98%                   pass
Metal5        2 mA/um         1.4 mA/um        17.05%                  pass
Metal4        2 mA/um         1.4 mA/um        17.74%                  pass
Via1 to Via4  0.4 mA per cut  0.28 mA per cut  8.73%                   pass
Metal1        1 mA/um         0.7 mA/um        30.71%                  pass
============  ==============  ===============  ======================  ======

A Metal1 segment that lies on cell pin shapes alone is judged at its cells' own
current. The drop solver joins every pin shape of a cell at one node, so it can
route rail current through a supply stub that the followpin carries in the
metal. grid_current passes in run r26.


3. Clocks
=========

The block has two clocks, which are asynchronous to each other. They are
listed below with their frequencies by mode.

=========  ==================  ==============  ===================================================
Clock      func and mbist      shift           Source
=========  ==================  ==============  ===================================================
core_clk   120 MHz (8.333 ns)  20 MHz (50 ns)  stream clock shared with the DMA hub, a quarter of
                                               the stripe buffer's 480 MT/s
ring_clk   25 MHz (40 ns)      20 MHz (50 ns)  the chip's register ring clock
=========  ==================  ==============  ===================================================

Every clock is timed with 0.25 ns of setup and 0.05 ns of hold uncertainty and
5% derates on cells and nets, and the jitter of the chip's clocks at the
block's pins must stay within that uncertainty. The two crossings are bounded
by set_max_delay 8.0 ns and have no hold check, and no clock group is declared.
The design holds 45 clock gates (gentian_clock_gate on the kit's sg13g2_slgcp_1),
43 on core_clk and 2 on ring_clk, each open while test_mode is 1. They are
described in the Gentian-EC Design Specification, section 6.1.2. The figures of
this section are those of run r26.

Each clock has its own tree inside the block. The SRAM clock pins are fed from
an earlier level of the core_clk tree, so that the macros are clocked about
0.5 ns ahead of the registers that take their read data. scripts/clock_report.tcl
reports the insertion delay, the skew and this offset on the routed database
and its extraction at both corners. Its figures of run r26 are listed below,
with the insertion delay taken as the mean clock arrival at the registers.

=========  ======  ===============  ================  ========  ==================
Clock      Corner  Insertion delay  Register range    Skew      SRAM clock offset
=========  ======  ===============  ================  ========  ==================
core_clk   slow    2.987 ns         2.830 to 3.216    0.386 ns  0.470 to 0.592 ns
core_clk   fast    1.245 ns         1.189 to 1.343    0.153 ns  0.205 to 0.243 ns
ring_clk   slow    1.643 ns         1.024 to 1.729    0.706 ns  no SRAM
ring_clk   fast    0.658 ns         0.424 to 0.699    0.275 ns  no SRAM
=========  ======  ===============  ================  ========  ==================

The report fails above 0.4 ns of core_clk skew at the slow corner and when a
macro's offset at the slow corner lies outside 0.35 to 0.65 ns, and it passes
in run r26. It sets no limit on ring_clk skew. At the slow corner the 68
ungated ring_clk leaves lie at 1.024 to 1.154 ns and the 548 leaves behind its
two gates at 1.283 to 1.729 ns. The worst clock pin has 96.5 ps of slew at the
typical corner against 150 ps, and the sign-off clocks check passes.


4. Port timing
==============

Each port budget is the share of the period taken outside the block, on either
side of the pin. The budgets are bound per mode by the specification's limits
and are listed below with the time they leave inside the block (Gentian-EC
Design Specification, section 11).

======================================  ========  ============  ============  =====  ========
Ports                                   Clock     Outside, max  Outside, min  Load   Inside
======================================  ========  ============  ============  =====  ========
in_valid, in_data, in_tag, out_ready    core_clk  3.3 ns        0 ns                 4.78 ns
in_ready, out_valid, out_data, out_tag  core_clk  3.3 ns        0 ns          10 fF  4.78 ns
ring_in_valid, ring_in_data             ring_clk  18 ns         0 ns                 21.75 ns
ring_out_valid, ring_out_data           ring_clk  18 ns         0 ns          20 fF  21.75 ns
scan_in, scan_out, scan_en in shift     both      20 ns         0 ns          20 fF  29.75 ns
======================================  ========  ============  ============  =====  ========

Every input is taken as driven by an sg13g2_buf_4. Chains 0 to 6 and scan_en
are timed on core_clk and chain 7 on ring_clk. In shift the stream and ring
ports keep their budgets, and outside shift each scan port keeps the budget of
its chain's clock (3.3 or 18 ns). out_ready is the one stream input that does
not go straight into a register, because it drives the output register's load
enable and the output buffer's read pointer in the same cycle. The hub abuts the
block, so its stream registers must meet the 3.3 ns with the abutted wire only.

The reset pins are referenced to their own clocks only to give the timer a start
point, and each is bounded to 8.0 ns from the pin with no hold check. test_mode
and scan_en are static in functional operation and must be 0.

The port delays are set with at_mean_arrival. Each delay is referenced to the
clock pin of the register whose arrival lies nearest the mean register arrival
of its clock at both corners (-reference_pin), so the 3.3 ns count from the
block's insertion delay of section 3 and not from its clock pin. The chip must
therefore clock the hub's stream registers in phase with that arrival. In
func at the slow corner the sign-off command gives a port skew of 0.146 ns on
core_clk (at most 0.5 ns) and 0.620 ns on ring_clk (at most 1.2 ns) in run
r26, the spread of the clock arrivals at the port registers from the mean
register arrival, and that spread lies inside the timing of the block. On the
same database its own extraction gives 2.99 ns of mean core_clk latency and
0.71 ns of skew, that of ring_clk.


5. Resets
=========

Both resets are active low and may fall at any time. Each is synchronized in
its own domain by a chain of three flops, so both clocks must run while either
reset is low, and the logic takes its first clock at the third edge that
samples the pin high. The minimum low times and the effect of each reset alone
are listed below (Gentian-EC Interface Specification, section 7).

==========  ========================  ========  ============================================================
Reset       Minimum low time          At speed  Alone
==========  ========================  ========  ============================================================
ring_rst_n  4 ring_clk periods        160 ns    Returns the ring node and register file to their reset
                                                values (CONTROL 0x0001, status words zero until refreshed).
                                                Flits are dropped while it is low, so the ring is open at
                                                this node. The stream runs on in the core's own copy of
                                                CONTROL, and a command that had not reached the core is
                                                lost.
core_rst_n  8 core_clk periods plus   226.7 ns  Discards every tile in the block and holds in_ready and
            4 ring_clk periods                  out_valid low. After release the core clears both bank sets
                                                (272 cycles) and takes CONTROL again from the ring, and
                                                in_ready rises when both are done. The ring keeps answering
                                                frames.
==========  ========================  ========  ============================================================

The resets may be asserted and released together or in either order. The ring
sender must send no flit before the third ring_clk edge that samples ring_rst_n
high (Gentian-EC Interface Specification, section 3.3). After a ring reset alone
the ring's host must write CONTROL again if it had changed it, because the
register file then differs from the core's copy. The core reset is the longer so
that the ring side sees the request of an open handshake drop. With test_mode
at 1 the synchronizers are bypassed and each pin acts directly on its domain.


6. Test access
==============

Test access uses two static pins and the register ring. The settings of the
three modes are listed below (Gentian-EC Interface Specification, section 9).

=====  =========  =======  ============  ==========================================
Mode   test_mode  scan_en  Resets        Clocks
=====  =========  =======  ============  ==========================================
func   0          0        synchronized  core_clk 120 MHz, ring_clk 25 MHz
shift  1          1        held high     both at 20 MHz
mbist  0          0        synchronized  core_clk 120 MHz, started through the ring
=====  =========  =======  ============  ==========================================

Scan shift runs eight chains through scan_in[7:0] and scan_out[7:0]. No chain
mixes clocks or ends on the first stage of a synchronizer, and the SRAMs are
held deselected during shift. scan_out is tied low in the RTL and carries the
chains only in the netlist after scan insertion, where it is defined in shift
alone. The chains of the routed database are listed below (run r26).

======  ========  ==========  ==============================
Chain   Clock     Flops each  Pins
======  ========  ==========  ==============================
0 to 6  core_clk  921 or 922  scan_in[6:0], scan_out[6:0]
7       ring_clk  616         scan_in[7], scan_out[7]
======  ========  ==========  ==============================

scripts/scan_shift_sim shifts a pattern through all eight chains of the final
netlist in 1,908 shift cycles.

Memory BIST needs no test pin. It is started by COMMAND.BIST_START on the
register ring and read back from BIST_FAIL, BIST_FAIL_ADDRESS0 to 13 and
BIST_SIGNATURE0 to 13 (Gentian-EC Interface Specification, section 6). It runs
March C- on the 14 macros in two groups of seven at 120 MHz, so that its draw
stays below the functional peak, and in_ready stays low from the start until
the bank clear after it has ended. A run takes 10,533 core_clk cycles (87.8 us)
to BIST_DONE in the core, and BIST_DONE then reaches the register file through
the status refresh.

The netlist simulations ran on the final netlist of run r26 as built.
scan_shift_sim and bist_sim were also run once with a fault forced in, which
they must catch, on the same netlist. The results are listed below.

==============  ========================================  =========================================================================
Simulation      Fault                                     Result
==============  ========================================  =========================================================================
scan_shift_sim  none                                      pass: 8 chains, 1,908 shift cycles at 20 MHz
scan_shift_sim  SCD of stage 462 of chain 3 held low      fails: chain 3 returns 497 of 986 bits wrong, the other 7 pass
bist_sim        none                                      pass: 14 of 14 macros, BIST_DONE 100.6 us after BIST_START
bist_sim        bit 17 of word 100 of macro 5 stuck at 1  fails: macro 5 flagged, BIST_FAIL 0020, BIST_FAIL_ADDRESS5 8064
four_state_sim  none                                      pass: no control output unknown after reset, RTL and netlist
==============  ========================================  =========================================================================

Macro 5 is u_syndrome_diag's bank A high macro, and BIST_FAIL_ADDRESS5 reads
its fail flag with word 100. The faults are set by SCAN_BREAK=3 and
BIST_FAULT=5 (scripts/scan_shift_sim and scripts/bist_sim).


7. Power
========

The power is computed by the sign-off command from the activity of the
testbench's sustained three-erasure decode run, windowed on its steady state.
That workload keeps every macro and both bank sets busy and sets the peak
(Gentian-EC Design Specification, section 10.2). The figures are listed below.

==========================  =========  ==============================================
Figure                      Value      Source
==========================  =========  ==============================================
Sustained decode window     97.93 mW   sign-off power check, run r26
SRAM macros                 44.29 mW   same run, typical-corner SRAM energies
Flops, 7,067                22.02 mW   same run
Clock network               20.01 mW   same run, tree buffers and their wires
Combinational cells         11.61 mW   same run
ir check run                97.9 mW    ir log of run r26
ir check at 1.25 times      122.4 mW   grid_current on run r26, for drop and current
Planning estimate           172 mW     typical SRAM energies per access, by hand
==========================  =========  ==============================================

The SRAM energies are those of the kit's typical-corner Liberty (1.2 V, 25 C),
so every power figure is an estimate, and so are the drop and current figures
of section 2, which rest on it.


8. Hand-off views
=================

make views writes the files listed below from build/flow/final.odb and its
extraction, each view in a session of its own, and make views_check reads every
view back. make signoff wrote every view of run r26, and make views_check,
run afterwards in the same clone, passed on every one of them: the abstract
against the pin definition, both Liberty views (headers, pins, fast faster
than slow on all 171 clock-to-output arcs), both netlists, both
SPEF views (every net driver annotated, no reader warning, every net's
capacitance equal to the nominal extraction's times the corner's scale) and
the three constraint files. The SPEF views hold the antenna diodes' pins, so they are read with
build/flow/views/gentian_ec_physical.v.

=========================================  ==================================================================
File                                       Content
=========================================  ==================================================================
build/flow/final.gds                       layout, streamed with the kit's layer map and the kit's SRAM and
                                           cell layouts, without fill
build/flow/views/gentian_ec.lef            abstract with the size, the 348 signal pins (Metal3 west, Metal4
                                           south), VDD and VSS with five TopMetal1 taps each, and
                                           obstructions on Metal1 to TopMetal1
build/flow/views/gentian_ec_slow.lib       timing model at slow_1p08V_125C, mode func, on gentian_ec_slow.spef
build/flow/views/gentian_ec_fast.lib       timing model at fast_1p32V_m40C, mode func, on gentian_ec_fast.spef
build/flow/views/gentian_ec_physical.v     final netlist with the physical-only cells (fill, antenna diodes),
                                           as in the DEF streamed to GDS
build/flow/views/gentian_ec.v              the same netlist without them, for simulation
build/flow/views/gentian_ec_slow.spef      parasitics at the slow corner, capacitance 1.12 times nominal
build/flow/views/gentian_ec_fast.spef      parasitics at the fast corner, capacitance 0.88 times nominal
build/flow/views/gentian_ec_func.sdc       constraints of mode func as timed
build/flow/views/gentian_ec_shift.sdc      constraints of mode shift as timed
build/flow/views/gentian_ec_mbist.sdc      constraints of mode mbist as timed
build/grid_check/grid_current.rpt          drop per rail, current per layer and per supply pin at 1.25 times
                                           (make grid_current)
build/grid_check/grid_drop.png             drop map of both rails at 1.25 times, also in runs/ir_drop.png
build/netlist_sim/scan, bist, four_state   scan shift, memory BIST and four-state simulations on the final
                                           netlist (make netlist_sim)
=========================================  ==================================================================

The extraction rules hold one corner model, nominal RC. Each SPEF view is the
OpenRCX extraction of the routed database with every capacitance multiplied
by 1.12 at the slow corner and 0.88 at the fast corner, resistance unchanged,
which is how the sign-off command times each corner from its own extraction.
Its header names the extraction and the scale. Each timing model is written
from its own corner's SPEF, one corner per session, from the func constraints
without set_driving_cell, because write_timing_model would count the clock
port's driving cell into every arc. The comment attribute of each library
names its corner, constraints, SPEF and scale. Against views written on the
nominal extraction, as up to release 1.1, the slow view's clock-to-output
arcs are 0.04 to 0.20 ns longer and the fast view's 0.02 to 0.09 ns shorter
(run r21's database). Each constraint file is self-contained, with the
budgets and the reason of every exception, and at_mean_arrival is replaced by
a fixed -reference_pin for each clock, picked on both corners' SPEF views.


9. Layout checks and fill
=========================

The sign-off command's drc check of run r26 ran the kit's KLayout deck on the
streamed GDS, 590 main rules and 272 extra rules, and found no marker. The SRAM
macros are the kit's and are checked as black boxes, without their inside.
LVS extracts the GDS with Magic and compares it with the database, and is
clean. The kit's density rules are not part of the sign-off run, because the
block is delivered without fill and those rules apply to the filled chip.

The sign-off command's antenna check reads the routed database, in which each
SRAM is a black box, and passed on run r26. It sees neither the gates nor the
wires inside an SRAM. The own check, make antenna_check, runs the kit's
KLayout antenna deck on the GDS with the kit's SRAM layouts in place and each
diffusion counted only from the metal layer that joins it. It was not run on
the GDS of release 1.2, whose flow gave the SRAM pins no diodes of their own, so that GDS
can break the antenna rule on nets into SRAM inputs. On a layout of the same
flow with those diodes taken out (run r27, stage 12) the check failed on 16
SRAM input pins, up to a ratio of 1,298 against 200. The flow now puts a
diode beside every SRAM input pin and every cell input on an SRAM output, and
a layout with them (run r27, after the antenna stage) passed the check.

The chip's fill must bring the block's area to the kit's density rules. The
kit's density deck was run on build/flow/final.gds of run r21, which holds the
layout of release 1.1.1 (run r22), with the kit's SRAM layouts in place. It was
not run on the GDS of run r26. Its figures without fill are listed below,
global density over the die and the number of 800 x 800 um windows (at a
400 um step) under the local minimum.

=========  ============================  ============================  ======  =================
Layer      Rules                         Kit's range                   Block   Windows under 25%
=========  ============================  ============================  ======  =================
Activ      AFil.g, g1, g2, g3            35 to 55%, windows 25 to 65%  31.15%  2
GatPoly    GFil.g                        at least 15%                  22.17%  -
Metal1     M1.j, M1.k, M1Fil.h, M1Fil.k  35 to 60%, windows 25 to 75%  26.29%  8
Metal2     M2.j, M2.k, M2Fil.h, M2Fil.k  35 to 60%, windows 25 to 75%  18.34%  18
Metal3     M3.j, M3.k, M3Fil.h, M3Fil.k  35 to 60%, windows 25 to 75%  22.73%  14
Metal4     M4.j, M4.k, M4Fil.h, M4Fil.k  35 to 60%, windows 25 to 75%  21.87%  14
Metal5     M5.j, M5.k, M5Fil.h, M5Fil.k  35 to 60%, windows 25 to 75%  22.71%  13
TopMetal1  TM1.c, TM1.d                  25 to 70%                     32.34%  -
TopMetal2  TM2.c, TM2.d                  25 to 70%                     0%      -
=========  ============================  ============================  ======  =================

Activ and Metal1 to Metal5 are therefore below the kit's minimum over the
block and need the chip's fill there. GatPoly and TopMetal1 are within their
range without fill, and no wide metal breaks the slot rules (Slt.i).
TopMetal2 over the block belongs to the chip, which fills it with its own
distribution.

Over each SRAM macro the kit's SRAM layout holds Activ, GatPoly and Metal1 to
Metal4, and the macros' LEF abstracts obstruct Metal1 to Metal4 over their
whole outline, so fill must stay out of the macros on those layers. Metal5
and TopMetal1 over the macros are left to the block, which carries its supply
straps and the buses across the macros on them, and fill may go between
those shapes. The block's own abstract obstructs Metal1 to TopMetal1 over the
whole outline, so a fill step that reads only the abstract places nothing
inside the block. Fill inside the block must therefore be placed on the
block's GDS, at the kit's spacing from its shapes.


10. Estimates
=============

The figures that rest on an estimated model, and the models behind the others,
are listed below.

=============================  ==========================================================  ===========
Figure                         Basis                                                       Standing
=============================  ==========================================================  ===========
Power (section 7)              typical-corner SRAM energies, from the typical view of an   estimate
                               SRAM Liberty that also has slow and fast views
Drop and current (section 2)   that power at 1.25 times, and the SRAMs as their LEF        estimate
                               abstracts, so the drop stops at each macro's supply pins
Current per tap                that power at 1.25 times, from the ir check's segments      estimate
Timing, slow corner            cells slow_1p08V_125C, SRAMs slow_1p08V_125C                run r26
Timing, fast corner            cells fast_1p32V_m40C, SRAMs fast_1p32V_m55C, the kit's     run r26
                               only fast SRAM view
Liberty views                  each corner's SPEF view, capacitance scaled as the          run r26
                               sign-off command scales it
Outline, pins and taps         the pin definition                                          fixed
=============================  ==========================================================  ===========

The setup, hold and clock figures use the SRAMs' slow and fast Liberty views and
rest on no typical-only model.
