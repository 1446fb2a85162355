=====================================================
Run r02: first whole bench, a refused BIST start
=====================================================

The first bench run on the integrated RTL (commit 19e7943, signoff
``--only lock,design,bench``) passed eleven of the twelve runs. test=mbist
failed:

.. code-block:: text

   ERROR 75313.654 ns (core cycle 9038): tile 1 accepted over 8708 cycles, a gap-free tile of 4352 beats takes 8702
   mbist: in_ready back 10547 cycles after BIST_START
   ERROR 386184.552 ns (core cycle 46344): tile 3 accepted over 8708 cycles, a gap-free tile of 4352 beats takes 8702
   BENCH FAIL (2 errors)

Diagnosis
=========

The bench sends BIST_START while a tile is partly accepted, which the
specification says is ignored. The BIST controller armed on every start,
raised bist_active for its seven arming cycles and only then found the block
busy. bist_active holds in_ready low, so three slots of the tile were lost.

Fix
===

gentian_mbist now takes a start only when the block is idle in the cycle of
the command, and drops it at once otherwise (commit 5304808). The seven-cycle
arming window still covers a beat accepted in the same cycle as the command.

Result
======

The table below gives the bench before and after the fix.

=========================  ===========  ===========
Figure                     19e7943      5304808
=========================  ===========  ===========
bench runs passed          11 of 12     12 of 12
tile accepted (cycles)     8,708        8,702
bench_max_tile_cycles      8,704        8,704
bench_max_solve_cycles     2,306        2,306
=========================  ===========  ===========
