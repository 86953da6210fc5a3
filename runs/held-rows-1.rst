.. ===========================================================================
.. held-rows-1.rst : held-row rate loads on the spill-queue RTL
.. ===========================================================================

=====================================================================
Run held-rows-1: runs of spills longer than the spill queue
=====================================================================

1. Load
=======

The held-row loads (Gerenuk-ROB verification plan, section 3.3) are the
held-queue load with 32 held flows in two held queues in other slices than
those of the deep flows' source: queues 23 and 9 at 8 queues per slice
(39 and 17 at 16), sources 12, 13, 5, 9, 3, 11, 0, 2, 10, 7, 4, 8, 15,
6, 1 and 14, each to the first held queue and then the second, and
source 7's four deep flows (queues 7, 12, 19 and 28 at 8 queues per
slice). ``+test=held_rows`` requests the held flows in turn,
``+test=held_rows_random`` draws them. ``+held_row_flows=N`` keeps the
first N held flows of that order.

2. What was run
===============

``make held-rows`` (``scripts/held_rows.sh``: a copy of the tree with
``QUEUES_PER_SLICE`` set in ``rob_pkg``, built by Verilator with the
ASAP7 cell models, RTL of commit c76b2f6), and the 8-queue binary of that
target run by hand with ``+held_row_flows`` from 4 to 32, seed 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Queues per slice
     - Seeds
     - Grants per cycle
   * - ``held_rows``
     - 8
     - 1, 2, 3
     - 0.7875 each (FAIL)
   * - ``held_rows_random``
     - 8
     - 1 to 4
     - 1.0000 each
   * - ``held_rows``
     - 16
     - 1, 2
     - 0.7875 each (FAIL)
   * - ``held_rows_random``
     - 16
     - 1, 2
     - 1.0000 each
   * - ``held_rows``, ``+held_row_flows`` 4 to 20 and 24 to 28 (even)
     - 8
     - 1
     - 1.0000 each
   * - ``held_rows``, ``+held_row_flows`` 22, 30, 32
     - 8
     - 1
     - 0.9525, 0.8925, 0.7875 (FAIL)
   * - ``held_rows_random``, ``+held_row_flows`` 4 to 32 (even)
     - 8
     - 1
     - 1.0000 each
   * - ``held_queue``, ``held_queue_random``, ``burst``
     - 8
     - 1
     - 1.0000 each, BENCH PASS (the held-queue load's window now shared
       with the held-row load, ``held_window``)

``+held_row_flows=3`` stops the bench with ``BENCH FAIL cycle 0`` (odd
count), and ``+held_row_flows=2`` ran into the watchdog before the
argument check required 4 or more: one flow a queue with 30 requests
cannot bring a held queue to its 32 slots.

At 32 flows in turn the window of seed 1 at 8 queues per slice printed
315 grants in 400 cycles and 3.3575 egress beats per cycle, the figure
that the fault report gives (0.7875).

3. Reading
==========

The held flows taken in turn reach ``L`` = 3 together and spill in runs of
one spill a cycle, one to each flow, so no spill joins another. With the
four deep flows' refills needing every other read, about half of a run's
spills wait, and at seven waiting entries spills take every read until the
run ends, while the deep flows run dry. The figure is not monotonic in the
number of flows (22 fails, 24 to 28 pass), so it depends on more than the
run length alone; that dependence was not traced. Drawn at random, the
held flows' counts drift apart and their spills spread out, and every
count passes.

A mend for any number of such flows needs a waiting pair kept for each
flow that can be held, about a flop per flow (scheduler document, section
6.4), which the scheduler's outline and utilization do not allow. No RTL
change was made; ``make held-rows`` stays outside CI and fails.
