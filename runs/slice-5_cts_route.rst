.. ===========================================================================
.. slice-5_cts_route.rst : first clock tree and global route of rob_slice
.. ===========================================================================

==============================================================
Run slice-5: rob_slice clock tree and global route (stopped)
==============================================================

1. What was run
===============

rob_slice was taken from its slice-4 placement (die 101.466 x 116.10 um)
through the clock tree and global route with ``make -C flow grt-rob_slice``
at 6 threads. The tree step takes the macro clock pins off the clock net
before the tree is built (``cts_pre.tcl``), hangs each macro on a buffer of
its own fed like the nearest register leaf, measures the latency window at
SS, sources the functional SDC again and repairs setup and hold
(``cts_post.tcl``).

2. What failed, and why
=======================

Three attempts were made in this run. Their failures and fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Tool lines
     - Cause
     - Fix
   * - ``[ERROR RSZ-0060] Max buffer count reached``, hold WNS stuck at
       -81.8 ps on ``u_slot_table/u_descriptors/u_ram/raddr_in[3]``
     - The regfile's clock pins had been put on the nearest register leaf,
       whose driver stood 47 um away, so the macro was clocked late. The
       macros' inputs need 50 ps of hold at every corner, and 2,684
       endpoints failed hold (TNS -32.2 ns).
     - A buffer of its own beside each macro's clock pins. Hold repair may
       use the kit's HB delay cells and up to 60% more buffers.
   * - ``[ERROR DPL-0036] Detailed placement failed`` on 135 cells
     - 3,313 hold buffers in the pin columns and the north strip.
     - Legalization without padding and with a larger displacement.
   * - ``[INFO GRT-0101] Running extra iterations to remove overflow``,
       still overflowing at iteration 18 of 30 (stopped)
     - The congestion reports place every overflow in the north strip
       (y from 67 to 113 um): 512 read-data nets, the egress registers and
       the credit counters, in a strip 15 um high.
     - Slice 7.56 um taller (die 101.466 x 123.66 um), three fifths of the
       spare rows north of the banks. Hold margin 6 ps instead of 10.

3. Figures
==========

The tree itself landed in the partition window at the first attempt, as
the following table gives (``cts_window.txt``, SS, placement parasitics).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - 3,424 registers
     - 236.5
     - 258.9
     - 280.0
   * - 8 macro clock pins
     - 246.0
     - 264.5
     - 278.8

Hold repair after the tree inserted 3,313 buffers (2,112 of them named
``hold*`` were HB4xp67, 216 um2, 6.9% of the 3,115 um2 of cells). With all
3,313 counted the share is near the 10% limit, so the margin was lowered.
The run did not reach a routed database, and timing after global route was
not read.
