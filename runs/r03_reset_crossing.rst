==============================================
Run r03: reset synchronizer structure
==============================================

The crossings check on the synthesized netlist failed on both reset pins.
The reset synchronizer fed its first stage into the third as well as the
second (stage3 <= stage1 || stage2), so the chain did not have the structure of
a synchronizer, in which every stage but the last feeds only the next flop.

Fix
===

The first stage now feeds only the second, stage3 takes stage2, and the logic
reset is formed as stage2 || stage3 (commit 7220774). Assertion still reaches
early_rst_n after the second low sample and rst_n one edge later, and release
still reaches both after the second high sample, so the reset timing of the
Gentian-EC Interface Specification is unchanged.

Result
======

signoff ``--only crossings,structure`` on a netlist database written from the
synthesis of commit 5304808 (run folder build/signoff_lead_cross):

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 14 s
           fail pending/reset/core_rst_n: nothing fails under the pending row gentian_ec:crossings:reset/core_rst_n: remove the row

Every crossing item passed, and the pending row was removed. structure was
open on that netlist only for the scan ports, which scan insertion connects.
