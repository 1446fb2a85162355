=========================================
Run r01: choice of the ABC mapping script
=========================================

The first syntheses of the whole RTL were placed and repaired with ideal
clocks, once with ABC's five-round script (&syn2, &if, &nf) and once with a
plain delay mapping (strash, dch, map -B 0.9, topo, stime, upsize, dnsize), with
no ABC buffering in either. The figures below are the worst flop slack at the
slow corner after repair.

================================  ==============  ==============
Design                            &syn2 rounds    map -B 0.9
================================  ==============  ==============
whole block, placed and repaired  +0.36 ns        +0.95 ns
u_solver alone, placed            +0.34 ns        +1.51 ns
cells of the whole block          35,419          42,034
================================  ==============  ==============

The delay mapping costs 20% more cells and 1% less area, and was kept in
flow/synth.tcl (commit ca17323). Adding ABC's buffer pass to it brought the
solver down to +0.20 ns, so buffering is left to the placer's repair.

The synthesis of commit 900ccbf at OUTBUF_DEPTH 8 counts 41,819 cells, of
which 6,225 are tie cells. Every flop of the kit has a reset pin, so each flop
without a reset takes a tie. Without the ties the block has 35,594 cells and
6,482 flops.
