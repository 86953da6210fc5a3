.. ===========================================================================
.. slice-b0-3_5.rst : rob_slice B0 with frozen placement held
.. ===========================================================================

======================================================================
Runs slice-b0-3 to slice-b0-5: rob_slice B0, A0 cells held in place
======================================================================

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

3. Run slice-b0-5: a touch-up round on the final route
=====================================================

The 64 signal pins of run slice-b0-4: the ECO repairs slew on placement
estimates, and the new route read up to 109.6 ps. The round on the final
route (``eco_hold.tcl``) now repairs slew on the extracted parasitics (to
90 ps), then setup, then hold, each only where it misses, and the first
repair aims at 90 ps instead of 80 ps. Run at 7 threads:

.. code-block:: text

   [INFO FLW-0983] ECO: 0 clock nets split, 386 cells new, moved or resized
   [INFO FLW-0990] ECO: 660 nets routed again
   [INFO FLW-0980] After, extracted: setup -4.7 ps, hold 2.7 ps
   [INFO FLW-0985] ECO touch-up round: 18 slew misses, setup missed, hold met
   [INFO FLW-0987] ECO touch-up round: 32 cells new or changed, 51 nets routed again

The first route came clean in four passes, the touch-up route in six.
B0 sign-off (whole run, 7 threads): SIGNOFF FAIL, with setup +39.1 ps at
SS, hold +8.7 / +6.8 / +2.9 ps at SS / TT / FF, frozen placement met (0
A0 cells moved) and 378 added and 37 resized: 415 of 20,499 A0 instances
touched (2.02%, ``make touched LEVEL=rob_slice``). What fails is slew (12
pins at SS, 6 at TT and FF) and two pending rows that nothing fails under
any more (frozen placement and setup, now removed). The 12 pins at SS:

.. code-block:: text

   clkbuf_leaf_41..46_core_clk_regs/A         106.7 to 113.2 ps  (clock tree)
   macro_clock_buffer_4/A, macro_clock_buffer_5/A  101.4, 101.8 ps (clock tree)
   egr_data[132]                              105.9 ps   output port
   u_payload_buffer.u_sram/place4440/Y        103.3 ps
   u_cell_writer/_2356_/B                     101.5 ps
   u_cell_writer/hold7945/Y                   101.5 ps

4. What remains
===============

- The 4 signal pins: the touch-up round aimed at 90 ps on its estimates
  and the route read 101.5 to 105.9 ps. Six registers that its slew repair
  resized got their masters back (registers are frozen), which leaves
  their nets as they were.
- The 6 leaf-buffer inputs belong to the clock tree, which B0 keeps:
  sign-off's ``clock_tree`` item finds no change and their wires are
  A0's, so the A0 layout has the same nets, where the signal limit is
  150 ps and sign-off checks clock slew at the registers' clock pins
  only (A0 was not timed for them here). They exceed the specification's
  80 ps for clock nets, so the fix is in A0's tree step, and the slice's
  A0 has not been rebuilt with one.
- The reset path: its A0 buffer tree takes 8 stages from the input pin,
  and the B0 hold repair put a buffer on the input that costs it 32 ps.
