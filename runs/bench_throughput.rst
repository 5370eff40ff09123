==========================================
Sustained throughput of the first full RTL
==========================================

Runs ``bench-1`` to ``bench-3``: the top-level testbench's sustained run
(``+test=sustained``) on the first complete RTL, Verilator 5.046.

First result
============

All eleven runs passed, but the sustained figure was 13.944 G LLR/s against
15.7. The testbench counted 699 cycles with ``llr_valid`` high and
``llr_ready`` low, in 82 stalls, most of them 6 to 11 cycles long and 16 beats
apart during the first block (BG1, Zc 384, Qm 8, E 24576, every stream in
slice 2).

A cycle trace of slice 2 showed the combine engine granting a read only every
second or third cycle. The decoder was reading half 0, which the first block
was combining into: before any block had finished, the testbench's reader
fell back to half 0 instead of the other half. That is the bank-conflict
workload, not the sustained one, so the testbench was corrected to read the
half that no block is combining. The engine then took one packet a cycle.

Second result
=============

The figure rose to 15.235 G LLR/s, with a 2-cycle stall at every word
boundary of the aligned block::

  150 bc_beat=1 free2=0    8 slots opened at the boundary
  156 pv=1                 first closed packet leaves the reorder bank
  157 .. 164 cred=1        credits at the reorder bank
  160 .. 167 free2=1..8    credits reach the top's count
  166 rdy=0                the next boundary waits 2 cycles

The eight slots that close at a boundary come back 19 cycles after the top
released that beat, and the next boundary follows 16 beats later, so 16 slots
could not hide the loop. The pool was enlarged to 20 slots (review case D2)
and the reorder bank raises its credit in the cycle in which the engine takes
the packet instead of one cycle later.

The sustained case also gained a short warm-up block, so that the figure
leaves out the first descriptor's setup, which no later block sees.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sustained (G LLR/s)
     - Cycles for the window
     - smallzc (LLRs per cycle)
   * - bench-1
     - first complete RTL
     - 13.944
     - 5618 for 4981 beats
     - 13.89
   * - bench-2
     - decoder reads the other half
     - 15.235
     - 5206 for 5045 beats
     - 13.86
   * - bench-3
     - 20 slots, credit at the take
     - 15.724
     - 4981 for 4981 beats
     - 15.00

Not checked here: the conflict workload's throughput, which has no target.
