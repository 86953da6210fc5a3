.. ===========================================================================
.. held-queue-1.rst : spill queue behind refills, held-queue rate loads
.. ===========================================================================

=====================================================================
Run held-queue-1: refills ahead of spills on the counter read port
=====================================================================

1. Cause
========

With every request on one port, four deep flows taking the grants in turn
and the port's other requests spilling into flows of a queue held at its
cap, port 0's counter macro needs 0.5 reads per cycle for spills and 0.5
for refills, the whole read budget of the design specification (section
3.1). A spill took the read port in the cycle after its request, ahead of
any refill. The requests to the eight held flows in turn spill in runs of
eight cycles, so no refill issued during a run, and the four deep flows'
local counts all reached 0 before the first waiting refill wrote. G1 then
had no eligible flow for two cycles in every sixteen.

2. Change
=========

``request_counter`` (commit c76b2f6) holds spills in an eight-entry spill
queue per port. The refill at the head of the refill queue takes the read
port unless seven spill entries wait or a spill of its own flow waits, and
the oldest spill entry takes it otherwise. A spill joins the waiting entry
of its own flow, up to three pairs an entry, and the write adds the pairs
by the single-spill overflow rule in turn, so one port reports up to six
overflows in a cycle (``overflow_count`` is three bits). Refill posting
counts a queued spill as excess. The 64 row maps of each port now have a
clock gate each, in place of a hold multiplexer per bit, which pays for
most of the queue's area.

The testbench (commit 678c250) adds the held-queue loads of the
verification plan, section 3.3, to ``burst`` and as ``+test=held_queue``
and ``+test=held_queue_random``. The testbench was written from the fault
report, apart from the RTL change.

3. Results
==========

Scratch builds of ``rob_tb`` with Verilator, the design file's sources and
``QUEUES_PER_SLICE`` set as shown. Grants per cycle in the 400-cycle
window:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - RTL of eec63f0
     - RTL of c76b2f6
   * - ``held_queue``, 8 queues per slice
     - 0.8750 (seeds 1 to 3), FAIL
     - 1.0000 (seeds 1 to 3), PASS
   * - ``held_queue_random``, 8 queues per slice
     - 0.9725, 0.9675, 0.9500 (seeds 1 to 3), FAIL
     - 1.0000 (seeds 1 to 8), PASS
   * - ``held_queue``, 16 queues per slice
     - 0.8750 (seeds 1 to 3), FAIL
     - 1.0000 (seeds 1 and 2), PASS
   * - ``held_queue_random``, 16 queues per slice
     - 0.9600, 0.9600, 0.9675 (seeds 1 to 3), FAIL
     - 1.0000 (seeds 1 to 3), PASS
   * - ``burst``, 8 queues per slice, seed 1
     - FAIL on the two held-queue loads alone (0.8750, 0.9750)
     - PASS, every window 1.0000
   * - ``burst``, 16 queues per slice, seed 1
     - not run with the final testbench
     - PASS, every window 1.0000

On c76b2f6 at 8 queues per slice every run of the design file, the three
extra benches, the one-port and few-deep runs alone and ``workload``
seeds 2 and 3 pass. At 16 queues per slice the few-deep, one-port deep
and mixed-row runs pass. Egress over the held-queue windows is 3.9000 and
3.8975 beats per cycle (bench figures of the sign-off run below).

``signoff run signoff/rob_scheduler.toml --only
lock,design,bench,coverage,mutants -j 6`` on c76b2f6 with the new
testbench: design, bench (15 of 15), coverage (lines 100.0%, branches
99.2%) and mutants pass. One mutant of all survives:
``request_counter.sv`` line 466, the comparison that writes 254 for a
sum of 255 inverted, in port 1's counter. The bench's reference model
allows either count once a flow holds 256 requests or more, so a count
that is one off there is not seen. A directed check of the exact count at
the limit is being added to the bench; until it lands the survivor is a
listed weakness.

A copy with a spill queue of four entries (issues first at three) passed
``held_queue`` seeds 1 and 2, ``held_queue_random`` seeds 1 to 4 and
``burst`` at 8 queues per slice. Eight entries were kept, since the
loads do not show how much margin four leave.

4. Size
=======

ORFS synthesis of ``flow/rob_scheduler/config.mk`` at 2 threads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Module
     - RTL of eec63f0
     - RTL of c76b2f6
   * - ``request_counter``, port 0 / port 1
     - 571.0 / 570.0 um2, 703 flops each
     - 617.5 / 594.6 um2, 810 flops each
   * - Whole scheduler, macros included
     - 6,134.1 um2, 44,678 cells
     - 6,131.5 um2, 43,647 cells

5. Not checked
==============

The Verilator builds take the RTL only, so no gate-level simulation has
run on this RTL. The ``refill`` run's queue figures are estimates on the
previous order of reads (verification plan, section 4). A scratch copy of
``request_counter`` with counters added (run refill-probe-1, ``refill``
seed 1 at 8 queues per slice) showed both refill queues full, for 39 and
35 cycles on ports 0 and 1, the G1 mask closed for 42 and 39 cycles, and
seven spill entries waiting for 146 and 138 cycles.

The survivor at line 466 was stopped afterwards by exact counts at a
flow's limit added to ``refill`` (commit 0d35416): in a scratch bench the
mutant fails ``refill`` with 16 errors, and with 8 errors, all on port 1,
when it is applied to port 1 alone; the unmutated RTL passes ``refill``,
``burst``, the other runs and the extra benches. The CI dry run ci-22 ran
the mutant check again with the new ``refill``. Its draw of 30 mutants of
the scheduler did not hold line 466; one was set aside by the tool's rule
(scan mode) and redrawn, and the rest were caught.
