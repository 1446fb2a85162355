========================================================
Run r06: wider channels and routability-driven placement
========================================================

Run r05 left 267 gcell tracks of overflow at the channel mouths. Two changes
followed. Commit cd80e42 widened each macro channel from 100.8 to 121 um, and
commit 1daea2e made global placement routability-driven as well as
timing-driven. The trial global route (make groute, eight threads, the route
on the detailed placement without clock tree or repair) was run again on
commit 1daea2e.

Results
=======

The figures before and after are compared below. Timing is at the slow corner
with ideal clocks and global-route parasitics, before any repair at that
stage.

===============================  ==============  ==============
Figure                           83ab9f3 (r05)   1daea2e
===============================  ==============  ==============
overflow, all layers             267             60
overflow, Metal5                 170             36
overflow, Metal3 and Metal4      65              24
WNS at global route              -3.24 ns        -2.94 ns
TNS at global route              -292.66 ns      -38.64 ns
utilization after repair         54.43%          54.43%
placed WNS (placement estimate)  +0.96 ns        +0.99 ns
===============================  ==============  ==============

The router's own summary:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          742028        224164           30.21%             1 /  0 / 11
   Metal4          671132         89696           13.36%             2 /  1 / 13
   Metal5          883279         97714           11.06%             2 /  0 / 36
   Total          2839872        546363           19.24%             5 /  1 / 60
   [INFO GRT-0303] Global routing runtime = 00:16:23

The diagonal and anti-diagonal channels now use 58 to 69% of their Metal3
tracks and 43 to 51% of their Metal5 tracks at the mouth. The row channels
stay the fullest, with 89% of Metal3 and 85 to 86% of Metal5 used and the
highest gcell at 102 to 106%.

Diagnosis
=========

The remaining negative slack sits on a few paths from the syndrome units'
solver read mux to the solver's adjuster and chain registers:

.. code-block:: text

     7    0.09    0.48    0.66    0.66 v u_syndrome_diag.solver_set_delay[2]_reg/Q (sg13g2_sdfrbpq_1)
     2    0.24    3.60    2.72    4.90 ^ _61392_/Y (sg13g2_o21ai_1)
     2    0.17    2.13    1.68    8.06 ^ _51560_/X (sg13g2_xor2_1)
     5    0.18    1.37    1.99   10.05 v _51561_/Y (sg13g2_inv_1)
                                 -2.94   slack (VIOLATED)

Single-drive gates of the solver's cross-family logic were placed inside the
channels, next to the read registers of one family, and their outputs run to
the other families' channels round the macros. Each such net carries 0.17 to
0.24 pF. Placement repair does not buffer them, because its wire estimate is
the bounding box, not the detour. The TNS fell from -292.66 to -38.64 ns, so
only a few tens of endpoints remain.

What followed
=============

Repair with global-route parasitics (repair_design and repair_timing after the
first global route, then an incremental route) is the fix taken in the flow
after the clock tree, since it buffers exactly the nets that detour. The
overflow left at the row channels' mouths is judged again after that repair.
