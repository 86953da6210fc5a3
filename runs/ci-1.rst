.. ===========================================================================
.. ci-1.rst : first clean run of the CI target
.. ===========================================================================

===============================
Run ci-1: CI from a clean build
===============================

1. What was run
===============

``make -C flow ci-slice`` from an empty ``build/flow/rob_slice``, at 8
threads: synthesis, floorplan and global placement of rob_slice, then the
constraint, macro and supply check in both modes and the floorplan check on
the global placement database.

.. code-block:: text

   ci_check func: 0 failures, 0 unconstrained endpoints, 6 macros
   ci_check shift: 0 failures, 3624 unconstrained endpoints, 6 macros
   check_floorplan rob_slice: 0 failures
   real	7m13.180s

2. Results
==========

Every check passed, in 7 minutes 13 seconds. The shift count is not
judged: OpenSTA passes no clock edge through an ICG whose test enable is
held at 1, so every register behind a clock gate shows as unconstrained.
Sign-off times them.

``make -C flow test-check-floorplan`` then fed the floorplan check its two
bad inputs. Both failed as they must:

.. code-block:: text

   FAIL: u_payload_buffer.u_sram/g_bank\[1\].u_ram is R0: a payload bank is R180 or MX
   FAIL: pin egr_valid at (50.01, 0.15) on M5 is not on its side (north)
   FAIL: chain 3 branches or breaks after 1 flops (0 links)
   FAIL: 7 chains traced, target 8
   check_floorplan rob_slice: 8 failures

   FAIL: MAX_ROUTING_LAYER is 'M7', target M6
   FAIL: SCAN_CHAINS is '4', target 8
   FAIL: MACRO_ROWS_HALO_X is '0.5', target at least 2.16 um
   check_floorplan rob_slice: 3 failures

3. Repeat
=========

Run ci-2 repeated the target from a clean build of its own
(``build/flow/ci``), with the final flow and the RTL of eight queues per
slice. Every check passed again, in 7 minutes 23 seconds, and
``test-check-floorplan`` failed on both bad inputs as before.

4. Not checked
==============

The CI check of supplies leaves standard cells out of the grid check
(``check_power_grid -floorplanning``), because they are not legal before
detailed placement. ``signoff run --early`` is not part of the target: the
partitions' design files for sign-off were not in the project when it ran.
The CI run used the outline of run slice-2 (101.466 x 123.66 um).

Run ci-3
========

``.ci/run`` on a clean clone of commit fe77034 (``env -i PATH FLOW_HOME
HOME=<empty folder>``) passed in 16 min 51 s, with the flow's CI target,
the floorplan check and its bad inputs, the early sign-off of every level
and the four-state check on RTL.
