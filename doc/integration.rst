============================
Gentian-EC Integration Notes
============================

Gentian-EC is delivered as one hard block, gentian_ec, placed flat and routed on
Metal1 to TopMetal1. It sits beside the DMA hub, with both 128-bit streams on its
south edge in the hub's order, its clock, reset, ring and test pins on the west
edge, and its supply taps on the north edge. TopMetal2 belongs to the chip. The
die is a 3:2 rectangle with the long edge south, and its core outline was fixed
from the first synthesis of the whole RTL (Gentian-EC Design Specification,
section 9.1). The behaviour at every pin is given in the Gentian-EC Interface
Specification.


1. Pins
=======

1.1 South edge
--------------

The stream pins are placed along the south edge from west to east in the order
listed below, which is the hub's order. Input and output bit k are adjacent, and
bit 0 is at the west end.

============  ================================================
Position      Pin
============  ================================================
2k            in_data[k], k = 0 to 127
2k + 1        out_data[k], k = 0 to 127
256 + 2k      in_tag[k], k = 0 to 15
257 + 2k      out_tag[k], k = 0 to 15
288           in_valid
289           out_valid
290           in_ready
291           out_ready
============  ================================================

The south pins are on Metal4 at a pitch of 8.64 um, centred on the south edge.
Every pin box, the die and core outline and the ten supply taps are fixed in
the pin definition, constraints/gentian_ec.pins, written at RTL freeze by
scripts/pin_definition.tcl. The target check holds every later layout to that
file, so no pin moves.

1.2 West and north edges
------------------------

The other pins are listed below by edge.

=====  ======  ======================================================================
Edge   Count   Pins
=====  ======  ======================================================================
west   56      core_clk, core_rst_n, ring_clk, ring_rst_n, test_mode, scan_en,
               scan_in[7:0], scan_out[7:0], ring_in_valid, ring_in_data[15:0],
               ring_out_valid, ring_out_data[15:0]
north  10      VDD and VSS, five of each on TopMetal1
=====  ======  ======================================================================

The west pins lie below the west macro column, with the ring pins nearest the
south-west corner, where the ring logic sits. They are on Metal3 at a pitch of
1.68 um, the lowest 20.16 um above the south edge of the die, and are fixed in
the same pin definition.


2. Supply
=========

The chip's TopMetal2 distribution drops onto the block at five taps per rail,
on the north edge at 10, 30, 50, 70 and 90% of the die width. Each tap holds a
VDD pin and a VSS pin on TopMetal1 side by side, with VDD to the west. These ten
pins are the block's only supply pins, and every SRAM's VDD!, VDDARRAY! and VSS!
is joined to them inside the block.

The block's drop limit is 24 mV per rail (2% of 1.2 V) at 1.25 times peak power,
counted from its tap pins. The chip's drop down to the taps is outside that
budget and adds to it, so the chip must keep its own share. The estimated draw
at 1.25 times peak is about 180 mA per rail and 36 mA per tap. These figures
rest on typical-corner SRAM energies and are estimates until the power analysis
of the sustained decode workload is run (Gentian-EC Design Specification,
section 10).


3. Clocks and port timing
=========================

The block has two clocks, listed below. They are asynchronous to each other.

=========  ===========  ===========  =======================================================
Clock      Functional   Scan shift   Source
=========  ===========  ===========  =======================================================
core_clk   120 MHz      20 MHz       the DMA hub's stream clock, a quarter of the stripe
                                     buffer's 480 MT/s
ring_clk   25 MHz       20 MHz       the chip's register ring clock
=========  ===========  ===========  =======================================================

Memory BIST also runs at 120 MHz on core_clk. The block is timed with 250 ps of
setup and 50 ps of hold uncertainty on each clock, and the chip's clock must fit
within them at the block's clock pins.

The port budgets that the block assumes are listed below. Each delay is the
share of the period taken outside the block, on either side of the pin.

===================================  ======================  =====================  ========
Ports                                Clock                   Delay outside, each    Load
                                                             way
===================================  ======================  =====================  ========
in_*, out_*                          core_clk                3.3 ns                 10 fF
ring_in_*, ring_out_*                ring_clk                18 ns                  20 fF
scan_in, scan_out (shift)            shift clock             20 ns                  20 fF
===================================  ======================  =====================  ========

Every input is assumed to be driven by an sg13g2_buf_4. The hub abuts the block,
so its stream registers must meet the 3.3 ns with the abutted wire only.
test_mode and scan_en are static in functional operation and must be 0.


4. Reset sequencing
===================

Both resets are active low and may fall and rise at any time. Each is
synchronized inside the block, so both clocks must run while either reset is
low. At power-up both resets are held low for at least their minimum lengths
(Gentian-EC Interface Specification, section 7.1) and may be released in either
order.

After the core reset is released, the block clears its banks and takes its
configuration from the ring by itself. The hub needs no sequencing of its own,
because in_ready rises only when the block can take a tile. The ring sender must
send no flit before the third ring_clk edge after ring_rst_n rises. A reset of
the ring alone leaves the stream running on the core's own copy of the
configuration, and the ring's host must then write CONTROL again if it had
changed it. The behaviour of each reset is given in the same section.

In scan shift the reset pins must be held high and test_mode at 1.


5. Register ring
================

The block is one node of the chip's daisy-chained register ring. The chip
connects ring_out_valid and ring_out_data to the next node's inputs and
ring_in_valid and ring_in_data to the previous node's outputs. A request leaves
the ring at this block when its hop count reaches zero here, so a request for
this block is sent with a hop count equal to the number of nodes ahead of it on
the ring. Every node on the way decrements the count. The block replaces the
request with its response frame, which then travels on unchanged, and it passes
every other frame with one ring_clk cycle of delay per flit.

While ring_rst_n is low the block drops every flit and sends none, so the ring
is open at this node. Traffic for the other nodes must wait until the hold-off
after the release has passed.


6. Test access
==============

Scan shift uses eight chains through scan_in[7:0] and scan_out[7:0] at 20 MHz,
with test_mode and scan_en at 1. Chain 7 holds the ring_clk flops and chains 0
to 6 the core_clk flops, so no chain mixes clocks. The SRAMs are held deselected
during shift. On the routed database chains 0 to 6 hold 887 flops each and
chain 7 holds 615, and scripts/scan_shift_sim shifts a pattern through all
eight on the final netlist (run r09).

Memory BIST of all 14 SRAM macros is started and read through the register ring
(Gentian-EC Interface Specification, section 6), so it needs no test pin.


7. Views
========

Every view is built by make from a clean checkout and the installed tools
(make views). The views are listed below. They come from the first routed
database (run r09), which is not signed off, so they serve integration trials
only.

===========  ==========================================================  ================================
View         Content                                                     File
===========  ==========================================================  ================================
GDS          routed layout of gentian_ec                                 build/flow/final.gds
LEF          abstract with pins, supply taps and routing obstructions    build/flow/views/gentian_ec.lef
Liberty      timing model of the block, slow and fast, one run each      build/flow/views/gentian_ec_*.lib
Netlist      gate-level Verilog after scan insertion, without fill       build/flow/final.v
SPEF         extracted parasitics of the routed block, the flow's rules  build/flow/final.spef
SDC          constraints as read by the flow (functional mode)           build/flow/final.sdc
Pins         outline, pin boxes and supply taps, fixed at RTL freeze     constraints/gentian_ec.pins
===========  ==========================================================  ================================

The mode files constraints/func.sdc, shift.sdc and mbist.sdc are the
constraints by mode. The IR and current-density report at 1.25 times peak is
written by make grid_current (build/grid_check/grid_current.rpt), with its map
in runs/ir_drop.png.


8. Sign-off state
=================

The block is not signed off. The sign-off command has run in full on the first
routed database (run r09). Its results and those of the project's own checks
are listed below.

===================================================  ==============================================
Check                                                Result on the routed database, run r09
===================================================  ==============================================
Testbench on the RTL, coverage, mutants              pass
Testbench on the synthesized and final netlists      pass
Equivalence of RTL and netlist                       pass (scan_en held at 0)
Clock-domain crossings                               pass
Setup, func and mbist at slow                        missed, -3.84 ns on 213 endpoints
Setup, shift, and hold in every mode and corner      pass, worst hold +0.068 ns
Port budgets, constraints and exceptions             pass
Slew and capacitance                                 missed at 45 SRAM inputs and 70 A_DOUT pins
Clock-pin slew                                       missed at one pin, 415 ps at typical
Power, static IR drop                                pass, 110.6 mW, 0.72% and 0.73% against 1.6%
Drop and current at 1.25 x peak (own script)         drop passes; current missed at 2 Metal1 links
Routing, antennas                                    missed, 1,472 markers, 426 shorts, 424 nets
DRC and LVS                                          missed, 285 markers, 165 shorts
Scan shift, memory BIST, four-state simulations      pass on the final netlist
===================================================  ==============================================
