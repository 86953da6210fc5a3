.. ===========================================================================
.. bench-q16-1.rst : testbench at 12 and 16 queues per slice
.. ===========================================================================

=============================================================================
Run bench-q16-1: the queue-number range check at 16 queues per slice
=============================================================================

1. Cause
========

At 16 queues per slice every run of the testbench failed: no grant, and
``REQUEST_OVERFLOWS`` counted every request (``workload``: 1,536 requests
presented, 0 granted; ``ingress_errors``: 805 and 0). The scheduler's
range check compared the request's queue number with
``QUEUE_BITS'(QUEUES)``, and at 16 queues per slice ``QUEUES`` is 64, which
the 6-bit cast makes 0. No other cast of ``QUEUES``, ``QUEUES_PER_SLICE``
or a constant derived from them truncates at 12 or 16.

2. Change
=========

``rob_scheduler``'s range check compares one bit wider than the queue
field. The comment sits on the line that was blank, so that the source
line numbers in the netlist's attributes stay as they were.

``make -C flow synth-rob_scheduler NUM_CORES=1`` at 8 queues per slice
in a copy of the tree with the change gives a ``1_2_yosys.v`` identical,
byte for byte (``cmp``), to that of the tree before it and to the one
that ``make signoff`` had synthesized for run scheduler-14. A plain
``synth -top rob_scheduler`` of both trees gave identical netlists too.
The built design is therefore unchanged.

3. Results
==========

``signoff run signoff/rob_top.toml --only design,bench -j 1`` in copies
of the tree with ``QUEUES_PER_SLICE`` changed, seed 1:

.. list-table::
   :header-rows: 1

   * - Queues per slice
     - Before
     - After
   * - 8
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - 12
     - 12 of 12 runs pass
     - 12 of 12 runs pass
   * - 16
     - 0 of 12 runs pass
     - 11 of 12 runs pass (``credit_starve`` fails, 57 errors)

``credit_starve`` at 16 queues per slice asks for nine cells in each
queue with no credit, 144 cells for a slice of 128 slots, and allows 200
cycles for 64 cells of four beats; both are faults of the run, which is
kept as a miss. With seeds 2 and 3 (not in the bench's list) ``workload``
at 16 measured 3.994 and 3.993 beats per cycle against its bar of 3.995;
at 12, seeds 2 and 3 passed every run. Not run: seeds beyond 3, gate-level
benches at 12 or 16, any layout at 12 or 16.

4. The credit_starve run
========================

The run was then sized from the package (``tb/rob_tb.sv``): each queue
fills to the lesser of nine cells and its share of the slice's 128 slots,
gets the rest before the step that needs it, and the wait of each credit
step, the drain time and the watchdog scale with ``QUEUES_PER_SLICE``
(200, 264 and 328 cycles of wait at 8, 12 and 16). At 8 queues per slice
every port of ``rob_top`` was traced at every clock edge in scratch
copies of the bench before and after the change: the traces match in all
twelve runs (seed 1) and in ``credit_starve`` at seeds 2 and 3, and the
printed lines and figures are identical (``bench_cycles`` 4,694).

.. list-table::
   :header-rows: 1

   * - Queues per slice
     - Runs passed (seed 1)
     - ``credit_starve`` cycles
   * - 8
     - 12 of 12
     - 6,258
   * - 12
     - 12 of 12
     - 8,146
   * - 16
     - 12 of 12
     - 10,268 (seeds 2 and 3 pass too)

Mutants at 8 (``--only lock,design,bench,coverage,mutants -j 1`` on the
top's configuration): 30 of 30 and 19 of 20 with both benches, the same
51 mutants drawn with the same verdicts. Still missed: ``workload`` at 16
with seeds 2 and 3 (3.994 and 3.993 beats per cycle against 3.995). Not
run: ``workload`` at 12 with the new bench, mutants at 12 or 16, gate-level
runs at 12 or 16.
