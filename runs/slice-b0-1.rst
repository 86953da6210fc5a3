.. ===========================================================================
.. slice-b0-1.rst : the first B0 ECO of rob_slice
.. ===========================================================================

==============================================
Run slice-b0-1: B0 ECO of rob_slice
==============================================

1. What was run
===============

``make -C flow b0-rob_slice`` at 7 threads on the signed-off A0 database
of run slice-15 (``base/6_final.odb``). The ECO stage ran with the B0
margins (hold uncertainty 10 ps, signal transition limit 100 ps), a hold
margin of 4 ps, a setup margin of 3 ps and a slew margin of 20%, no clock
split, and its registers, clock cells and macros kept.

2. Attempts
===========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Tool lines
     - Cause
     - Fix
   * - ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin
       'u_cell_writer/beat_valid$_SDFF_PN0_/QN'``, after
       ``insertBufferBeforeLoads: no loads specified``
     - Every cell was held as dont_touch, and a hold buffer goes in front
       of load pins, which were all on held registers.
     - Registers and macros that a repair resizes get their masters back
       after each repair; setup repair may only swap Vt, size up and
       buffer.

3. Result of the ECO
====================

The second try repaired hold from -2.4 ps (68 buffers), found 392 slew
violations on placement estimates (177 cells resized, 413 buffers on 223
nets, and 37 registers that slew repair had sized up given their masters
back), repaired hold once more (11 buffers), and touched 631 of 22,342
instances (2.8%). Global route had no overflow, and detailed route was
clean after 7 passes in 51 minutes.

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 11.2 ps, hold -2.4 ps
   [INFO FLW-0980] After the repairs, before routing: setup -74.0 ps, hold 4.0 ps
   [INFO FLW-0980] After, extracted: setup -49.8 ps, hold -2.8 ps
   [INFO FLW-0987] ECO hold round: 20 cells new or changed, 40 nets routed again

The setup figures are the flow SDC's, which leaves ``scan_en`` free. A
timing session on the routed database before the hold round, with the B0
SDC at SS and the ECO's extraction, read setup +3.8 ps and 120 pins over
the 100 ps limit, up to 144.7 ps. The worst are the loads of the release
arbiter's 63-load net that run slice-11 had already met at 157.6 ps, and
the scan enable's SE pins at 100 to 103 ps. Slew repaired on placement
estimates does not hold once that net is routed, and restoring the
registers that slew repair had sized up leaves their nets slower.

The hold round repaired 21 endpoints with 20 buffers, but was stopped in
its first routing pass to leave time for sign-off, so the stage used the
routed database without it (its fallback).

``signoff run signoff/rob_slice_b0.toml -j 14`` (out folder
``build/signoff/rob_slice_b0.full``) ended ``SIGNOFF FAIL rob_slice_b0:
26 passed; failed: frozen, slack, electrical, record``:

.. code-block:: text

   fail slew/func/SS: 120 pins over; worst u_release_arbiter/_3992_/A1 0.1447 ns (at most 0.1)
   fail hold/func/FF: -0.002786 ns (at least 0), u_cell_writer/beat_data[175]$_DFF_P_/QN
        to u_cell_writer/hold_data[129]$_DFF_P_/SI; 1 of 7464 endpoints miss
   fail placement: 71 changes: _0885_ (was 72.684 115.02 R0, is 72.576 115.02 R0), ...

Setup (+8.3 ps at SS), equivalence with the A0 netlist and the RTL, LVS,
DRC, routing, clocks (skew 53.6 ps), IR drop (0.99%) and power (57.2 mW)
passed. ``make touched LEVEL=rob_slice`` read 492 added, 0 removed, 139
resized and 71 moved cells, 702 of 20,499 A0 instances or 3.42%, under
the 5% limit. The misses are rows of ``signoff/pending``.

4. Next
=======

A slew round on the final route, as the hold round does for hold (repair
on the extracted wires, incremental route of the changed nets), a split of
the release arbiter's 63-load net before the route, and a legalization
that keeps resized cells in place (or lists them under ``[frozen]``
except with their reason). None was run.
