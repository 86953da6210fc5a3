.. ===========================================================================
.. slice-b0-3_4.rst : rob_slice B0 with frozen placement held
.. ===========================================================================

=====================================================================
Runs slice-b0-3 and slice-b0-4: rob_slice B0, A0 cells held in place
=====================================================================

1. Cause
========

Run slice-b0-2 touched 1,158 of the 20,499 A0 instances (5.65%, limit
5%) and moved 128 of them: the ECO's repairs resized A0 cells, a wider
cell overlapped its neighbours, and legalization moved it. ASAP7's
libraries give no cell footprints, so the resizer cannot be told to keep
a cell's width, and a ``dont_touch`` on the A0 cells stops the slew
repair outright:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_credit_counter/_0745_/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_credit_counter/net3966

2. Tries
========

Both runs: ``make -C flow b0-rob_slice`` on the A0 layout of run
slice-15, then ``make signoff-rob_slice_b0`` (whole run); slice-b0-3 at 4
threads, slice-b0-4 at 7.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Change
     - Result
   * - slice-b0-3
     - every logic size wider than its function's narrowest barred
       (117 sizes; buffers, inverters and delay cells keep every size);
       any A0 cell that still grew got its old master back; setup
       repaired again after the slew repair
     - 847 added, 72 resized, 23 moved (4.60%); the 23 were resized A0
       hold buffers that legalization pushed aside for new cells. Setup
       -8.2 ps on 3 endpoints, 53 pins over 100 ps at SS (worst
       148.4 ps on ``u_cell_writer/_3955_/A``): 152 A0 cells lost their
       slew repair when their old masters came back
   * - slice-b0-4
     - no size barred; an A0 cell that grew keeps its new master where
       the wider cell fits at its old origin without overlapping another
       cell or leaving its row, and gets its old master back otherwise
       (174 grew, 88 did not fit); in a frozen revision every A0 cell at
       its old place is held through legalization, resized ones too
     - 790 added, 154 resized, 0 moved: 944 of 20,499 (4.61%); frozen
       placement passes. Setup -0.96 ps on 1 endpoint (``core_rst_n`` to
       ``u_slot_table/slot_reserved[108]``); 70 pins over 100 ps at SS,
       of which 64 are signal pins at 100.1 to 109.6 ps and 6 the inputs
       of the register tree's leaf buffers (112.0 ps)

Every other check of both sign-offs passed but ``record`` (no B0 row in
``runs/signoff.csv``): routing, DRC, LVS, equivalence and RTL, clocks,
power, IR, hold at SS, TT and FF (+2.2 ps at FF in slice-b0-4), gate
simulation, bench and mutants.

3. What remains
===============

- The 64 signal pins: the ECO repairs slew to 80 ps on placement
  estimates, and the new route reads up to 109.6 ps. The round on the
  final route (``eco_hold.tcl``) now repairs slew on the extracted
  parasitics (to 90 ps) and setup as well as hold, and the first repair
  aims at 90 ps, so that the two rounds together stay under the 5%
  touched limit (run slice-b0-5).
- The 6 leaf-buffer inputs belong to the clock tree, which B0 keeps. They
  read 107.5 to 112.0 ps in the A0 layout too, where the signal limit is
  150 ps and sign-off checks clock slew at the registers' clock pins
  only. They exceed the specification's 80 ps for clock nets in A0
  already; the fix is in A0's tree step, and the slice's A0 has not been
  rebuilt with one.
- The reset path: its A0 buffer tree takes 8 stages from the input pin,
  and the B0 hold repair put a buffer on the input that costs it 32 ps.
