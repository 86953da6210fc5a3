.. ===========================================================================
.. slice-b0-6.rst : rob_slice B0 on the A0 of run slice-16, stopped
.. ===========================================================================

=================================================================
Run slice-b0-6: rob_slice B0 on run slice-16, stopped by the router
=================================================================

1. What was run
===============

``make -C flow b0-rob_slice NUM_CORES=4`` (flow of commit 5270401) on the
A0 layout of run slice-16, whose clock nets the ECO stage had split so
that none reads over 80 ps. The B0 ECO's lines:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 22.7 ps, hold -1.6 ps
   [INFO RSZ-0032] Inserted 94 hold buffers.
   [INFO RSZ-0034] Found 219 slew violations.
   [INFO RSZ-0038] Inserted 297 buffers in 184 nets.
   [INFO FLW-0993] ECO: 25 A0 cells grew wider, 15 of them overlapped and got their masters back
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
   [INFO FLW-0980] After the repairs, before routing: setup -17.0 ps, hold 4.1 ps
   [INFO FLW-0983] ECO: 0 clock buffers added, 428 cells new, moved or resized
   [INFO FLW-0990] ECO: 735 nets routed again

The slew repair found 219 pins over 90 ps on placement estimates, against
the leaf-buffer inputs and 4 signal pins that failed in run slice-b0-5.
Setup before routing read -17.0 ps (the touch-up round on the final route
repairs setup on the extracted wires, as it did from -4.7 ps in run
slice-b0-5).

2. What stopped it
==================

The incremental detailed route ran 2,689 and 228 violations after its
first two passes and stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress_port/g_entry\[0\].g_quarter\[0\].quarter_data\[110\]$_DFF_P_/D does not have access point
   Error: eco_partition.tcl, 175 DRT-1231

The pin belongs to a frozen A0 register (SDFHx1 at (20.790, 33.480) um,
unmoved). A second run of the same B0 ECO up to the route, with the
database written before ``detailed_route`` (a copy of the script outside
the project, 7 threads), repeated the lines above. Against the A0
database, the only new cells within 2 um of the register are two BUFx2
(``wire9221`` and ``u_payload_buffer.u_sram/wire9079``), one and two rows
above it at x = 20.088 to 20.358 um, 0.43 um to its left; none abuts it,
and its row neighbours are A0 cells in their A0 places. So a new cell
blocking the pin is not shown; the cause is open. The router stopped on
this pin once before in an incremental route (run slice-11).

3. State
========

No B0 database of the slice exists for run slice-16's A0; run
slice-b0-5's B0 (on run slice-15) was removed by this run. The pending
rows of ``rob_slice_b0`` keep run slice-b0-5's figures. Next: the
router's pin access for this register on the database before routing
(which nets changed at its pins, and whether the register's access points
are computed again in the incremental route).
