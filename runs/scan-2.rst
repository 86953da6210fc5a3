.. ===========================================================================
.. scan-2.rst : scan shift on the signed-off partitions
.. ===========================================================================

=====================================================================
Run scan-2: scan shift through every chain, partitions and the top
=====================================================================

1. What was run
===============

``make scan-sim LEVEL=rob_slice`` and ``make scan-sim LEVEL=rob_scheduler``
at commit 724f7e4, each on its level's final database
(``base/6_final.odb``): run slice-16's ECO result for the slice, run
scheduler-12's for the scheduler; then ``make scan-sim LEVEL=rob_top`` on
run rob_top-12's final database with those two partitions. The simulation writes the netlist from
the database, traces each chain from its scan input, shifts a pattern
through every chain in each phase and compares what comes out with the
traced length and inversions.

2. Results
==========

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Lengths
     - Mismatches
     - Runtime
   * - ``rob_slice``
     - 3,424
     - 8
     - 428 each
     - 0
     - 94 s
   * - ``rob_scheduler``
     - 4,018
     - 8
     - 502 (six), 503 (two, one inversion each)
     - 0
     - 194 s
   * - ``rob_top``
     - 2,019 of its own
     - 13
     - 0 to 7: 2,214 or 2,215; 8 to 12: 386 to 409
     - 0
     - 485 s

All three end in ``SCAN PASS``; no scan flop is off a chain. The slice shifted
468 cycles a phase (1,872 in all), the scheduler 543 (2,172), the top
2,270 (9,080). The top's chains 0 to 7 run through the partitions as the
RTL wires them; 8 to 12 hold its own flops (12 on ring_clk).

3. Not checked
==============

The shift
runs at zero delay and says nothing about shift-mode timing, which
sign-off judges.
