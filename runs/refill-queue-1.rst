.. ===========================================================================
.. refill-queue-1.rst : refill run fills a refill queue again
.. ===========================================================================

===========================================================================
Run refill-queue-1: a full refill queue and the port mask in ``refill``
===========================================================================

1. Cause
========

The ``refill`` run was written for the row-flag posting rule, under which
the single requests that it placed beside its deep flows posted a refill
at every grant. Under the field-map rule of commit fb59b4a those grants
post nothing, and the deep flows post one refill every two grants at most
while other queues share the grants. The chased requests also went to the
deep flows themselves, so their spills and their grants came from the
same flows. A scratch copy of the bench found port 0's refill queue at 1
entry at most and port 1's at 5 or 6 (run workload-q16-trace), so the G1
mask of a full refill queue was never exercised.

2. Change
=========

The bench's ``refill`` run keeps its flows past the limit, its race flow,
its twelve refill-fed flows and all of their checks. Its spill and cancel
patterns on each port were changed as follows:

* The 448 single requests beside the deep flows are gone. The 64 deep
  flows (every source in local queues 2 to 5 of slices 0 to 3) are still
  filled six deep at ``SLOT_CAP`` 0, a local count of two and four in the
  macro.
* The 16 flows of the port in queue 6 form a spill queue, filled three
  deep. For 200 cycles after the grants resume, the port requests only
  these flows: one at a local count of three while the bench's estimate
  has a refill waiting, so that it spills, and otherwise one below three,
  or none once all are at three.

The source round-robin grants the deep flows in turn, and every second
pass over them empties their local counts, so refills are posted at
almost one per cycle while the spills hold the macro's read port. The
cancel pattern that follows is unchanged, and it now finds refills in
flight. The estimate also counts the cycles in which eight refills wait,
printed as ``refill_queue_full_cycles_estimate``.

3. Results
==========

The bench was built with Verilator 5.046 in scratch copies of the tree
under the build folder, with ``QUEUES_PER_SLICE`` 8 or 16, and a probe
appended to the bench that read each port's ``used``, ``port_open`` and
``update_drop`` inside ``dut`` in every cycle. The RTL is that of commit
fb59b4a. The probe printed these lines at 8 queues per slice and seed 1,
before and after the change:

.. code-block:: text

   PROBE port 0: refill queue peak 1, 0 cycles full (first at cycle -1), port_open low 0 cycles (0 with a flow of the port at L > 0), 336 posts, 0 reads found M=0, 0 waiting entries cancelled
   PROBE port 1: refill queue peak 5, 0 cycles full (first at cycle -1), port_open low 0 cycles (0 with a flow of the port at L > 0), 956 posts, 0 reads found M=0, 0 waiting entries cancelled

   PROBE port 0: refill queue peak 8, 4 cycles full (first at cycle 1202), port_open low 23 cycles (23 with a flow of the port at L > 0), 232 posts, 0 reads found M=0, 2 waiting entries cancelled, 36 refills dropped in S3 by a request
   PROBE port 1: refill queue peak 8, 7 cycles full (first at cycle 5214), port_open low 28 cycles (28 with a flow of the port at L > 0), 872 posts, 0 reads found M=0, 2 waiting entries cancelled, 46 refills dropped in S3 by a request

The following table gives seeds 1 to 3. The values before the change at
16 queues per slice are those of run workload-q16-trace.

.. list-table::
   :header-rows: 1
   :widths: 40 14 20 26

   * - Item
     - Queues per slice
     - Before
     - After
   * - Refill queue peak, port 0 and port 1
     - 8
     - 1 and 5 to 6
     - 8 and 8
   * - Refill queue peak, port 0 and port 1
     - 16
     - 1 and 5 to 6
     - 8 and 8
   * - Cycles full, port 0 and port 1
     - 8
     - 0 and 0
     - 4 to 5 and 7
   * - Cycles full, port 0 and port 1
     - 16
     - 0 and 0
     - 4 to 6 and 6 to 8
   * - Cycles with ``port_open`` low, port 0 and port 1
     - 8
     - 0 and 0
     - 23 to 24 and 23 to 28
   * - Cycles with ``port_open`` low, port 0 and port 1
     - 16
     - not read
     - 23 to 25 and 24 to 25
   * - Refills dropped in flight, port 0
     - 8 and 16
     - not read
     - 36 to 45 and 39 to 49
   * - ``refill_queue_peak_estimate``
     - 8 and 16
     - 2 and 2
     - 9 and 10
   * - ``refill_queue_full_cycles_estimate``
     - 8 and 16
     - no figure
     - 5 to 6 and 12 to 41
   * - ``refill_cancels_in_flight_estimate``
     - 8 and 16
     - 0 and 0
     - 38 to 67 and 42 to 65
   * - Run length (cycles)
     - 8 and 16
     - 9,859 to 9,949 (8 only)
     - 8,728 to 8,882 and 8,737 to 8,805

``refill`` printed BENCH PASS in all six runs after the change. The
estimate's full-cycle count follows the RTL at 8 queues per slice and
overstates it at 16, so only the probe's counts are measurements.

4. Bad input
============

A scratch copy of the RTL with ``room_one`` and ``room_two`` of
``request_counter`` held high lets a full refill queue take more posts
without closing its port. With the new bench at 8 queues per slice,
``refill`` failed at seeds 1 to 3:

.. code-block:: text

   PROBE port 0: refill queue peak 15, 1 cycles full (first at cycle 1202), port_open low 0 cycles (0 with a flow of the port at L > 0), 242 posts, 1 reads found M=0, 0 waiting entries cancelled, 16 refills dropped in S3 by a request
   BENCH FAIL cycle 5999: drain: after 4000 cycles 2 requests ungranted, 0 cells in the fabric, 0 cells not released
   BENCH FAIL cycle 11130: drain: after 4000 cycles 6 requests ungranted, 0 cells in the fabric, 0 cells not released
   BENCH FAIL cycle 12000: watchdog: run not finished after 12000 cycles

Seeds 2 and 3 left 2 and 12 requests after port 0's patterns and 24 and
12 after port 1's. The bench before the change was not run on this RTL.
Its pattern took a queue to 6 entries at most.

5. Sign-off bench
=================

``signoff run signoff/rob_scheduler.toml --only lock,design,bench -j 2``
on the changed bench (8 queues per slice, seed 1) passed. Its ``refill``
run printed ``bench_refill_queue_peak_estimate`` 9,
``bench_refill_queue_full_cycles_estimate`` 5 and
``bench_refill_cancels_in_flight_estimate`` 38 (2 and 0 before, run
workload-q16-trace), in 8,882 cycles.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        15 of 15 items passed, 120 s
   SIGNOFF PARTIAL rob_scheduler (not signed off)

6. Not checked
==============

* No check at the pins sees the mask. The sign-off bench prints only
  estimates, and the probe is a scratch copy that reads inside ``dut``.
* Coverage, mutants and gate-level runs were not run on the changed
  bench. The two request counter survivors of the verification plan
  (section 7.4) were not retried.
* Seeds beyond 3, 12 queues per slice, and other bad inputs (a refill
  dropped at posting, a lost cancel) were not run.
