=================================================
Run r04: CI on a clean clone, placed setup miss
=================================================

.ci/run was run on a clean clone of commit d1ff688, with the specification's
lock beside it, an empty HOME and a reduced environment. It passed in 296 s
(make ci).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 114 s
   figures: bench_tile_cycles=8704 bench_solve_cycles=2306
   PASS  exceptions   3 of 3 items passed, 34 s
   PASS  constrained  26 of 26 items passed, 34 s
   PASS  sdc          33 of 33 items passed, 35 s
   66 passed, 0 failed

The mutant draw caught 26 of 30 over all modules and 15 of 20 in control
logic. The survivors named by the run are register resets and terms that no
port can tell apart (collar expected_q, the status request, one of three
clear_busy terms, the input beat counter) and three collar fault paths that
show only with a faulty macro, since a fault-free macro returns signature
0x0000 whatever the collar does.

Placed setup miss
=================

The legal placement of that clone missed setup by one path:

.. code-block:: text

   u_solver.u_sequencer.inconsistent_reg/D (sg13g2_sdfrbpq_1)    7.70    8.43   -0.73 (VIOLATED)
   ...
     6    0.07    0.94    0.89    5.08 ^ _51375_/Y (sg13g2_xnor2_1)
     1    0.03    0.69    0.89    5.96 v _54768_/Y (sg13g2_nand4_1)
     1    0.04    1.03    1.09    7.05 ^ _54770_/Y (sg13g2_nor4_1)

The zero-erasure check reduced the 128-bit XOR lane to one bit in the same
cycle as the XOR. Commit 83ab9f3 registers a 16-bit partial reduction and sets
the inconsistent flag one cycle later. The flag is read only when the tile's
output finishes, long after the last check word, so no figure moved: the
twelve bench runs and the solver unit bench (tests/solver/run, all 1,374 model
cases cycle for cycle) pass unchanged. Run r05 gives the placement after the
fix.
