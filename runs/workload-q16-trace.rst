.. ===========================================================================
.. workload-q16-trace.rst : workload miss at 16 queues, refill estimate
.. ===========================================================================

=============================================================================
Run workload-q16-trace: idle egress cycles of workload at 16 queues per slice
=============================================================================

1. Runs
=======

The bench has no plusarg for the queue count. ``QUEUES_PER_SLICE`` is a
localparam of ``rob_pkg`` from which the bench derives every queue number,
and the sign-off design check does not let a bench override parameters. The
runs were therefore built in copies of the tree under the build folder with
the package set to 16, using the Verilator 5.046 command line that sign-off
logs (``make -j 2``, about 12 minutes a build at 16). A run is chosen by
``+test=NAME`` and its random sequence by ``+seed=N`` (1 by default). The
RTL is that of commit fb59b4a, unchanged.

``workload`` with ``+seed=3`` gave the figure of the verification plan
(section 7.5) on both the bench before and after the estimate change of
section 5, which does not touch ``workload``:

.. code-block:: text

   workload: 2000 grants in the 2000-cycle window
   FIGURE egress_beats_per_cycle 3.9950
   BENCH FAIL cycle 4303: egress rate 3.9950 beats per cycle (869.66 Gb/s), 3.99656 (870 Gb/s) required

A scratch copy of the bench then printed, in every cycle from cycle 2,000,
the grant, each cell's start on the link groups with its fabric delay, each
slice's egress beat, the reference model's queues, and the slices'
``head_ready``, ``write_phase`` and ``pick_valid`` and the scheduler's
queue requests, read inside ``dut``. The window ran from cycle 2,304 to
4,303. Slices 0 to 3 got 501, 501, 499 and 499 grants in it.

2. Cause
========

At one grant per cycle each slice gets a cell every four cycles on
average, which fills both its cell pins (one link group per slice in a
cycle, Gerenuk-ROB interface, section 4.2) and its egress stream (one beat
a cycle). The slices held 5 to 10 slots each in the window, so no backlog
stood behind the egress. The fabric model starts a slice's cell when the
slice's pins are free and the cell's random delay of 0 to 16 cycles has
passed. In a cycle where no cell of the slice is due, its cell pins idle,
and since nothing later runs faster than one cell in four cycles the beat
is lost for good. Such gaps end once the cells waiting in the fabric for each
slice cover the spread of the delay. At seed 3 the last idle cycle of the
window was cycle 2,648, and the four slices then sent a beat in every
cycle to the end of the window.

Every idle egress burst of the window follows a gap at the slice's cell
pins. The release arbiter picks only in write-phase cycles (every other
cycle), so a cell's beat 3 to beat 0 takes 9 or 10 cycles, and a gap of
one cycle at the pins costs two egress beats. That is within the 14 cycles
of the interface (section 5.1). ``credit_available`` was all ones and
``egr_ready`` high in every cycle of the window.

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 38

   * - Slice
     - Gap at the cell pins
     - Idle egress cycles
     - Late cell (grant, delay, beat 3)
   * - 3
     - 2393
     - 2405, 2406
     - queue 52: 2374, 12, 2397
   * - 3
     - 2398 to 2401
     - 2411 to 2414
     - queue 53: 2378, 16, 2405
   * - 3
     - 2594, 2595
     - 2607, 2608
     - queue 54: 2573, 15, 2599
   * - 2
     - 2635
     - 2647, 2648
     - queue 32: 2612, 16, 2639

Seven gap cycles at the pins of slice 3 and one at slice 2 gave 10 idle
egress cycles, 3.9950 beats per cycle.

3. First idle cycles, slice 3
=============================

Grants to slice 3 came every four cycles from cycle 2,358 to 2,478, so the
order of grants on the slices played no part in these bursts. The cycles
are those of the bench's falling-edge samples.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Cell pins of slice 3
     - Release and egress
   * - 2389 to 2392
     - queue 51, beats 0 to 3
     - queue 48 leaving. 2389: write phase, queue 50 picked
   * - 2393
     - idle, queue 52 not due until 2394
     - queue 50 beat 0. Write phase, queue 49 picked
   * - 2394 to 2397
     - queue 52, beats 0 to 3
     - 2397: queue 49 beat 0. Write phase, queue 51 picked
   * - 2398 to 2401
     - idle, queue 53 due at 2402 (delay 16)
     - 2401: queue 51 beat 0. Write phase, ``head_ready`` 0, no pick
   * - 2402
     - queue 53, beat 0
     - ``head_ready`` of queue 52 rises
   * - 2403
     -
     - write phase, queue 52 picked
   * - 2405, 2406
     - 2405: queue 53, beat 3
     - idle (queue 51 beat 3 at 2404)
   * - 2407, 2409
     -
     - 2407: queue 52 beat 0. Write phase, ``head_ready`` 0, no pick
   * - 2410
     -
     - queue 52 beat 3. ``head_ready`` of queue 53 rises
   * - 2411 to 2414
     -
     - idle. 2411: write phase, queue 53 picked
   * - 2415
     -
     - queue 53 beat 0

4. Load experiments
===================

The scratch copy also took plusargs for the fabric's largest delay, the
cycles from the start of the sustained traffic to the window, and the
window's length. The following table gives ``egress_beats_per_cycle`` at
16 queues per slice (bar 3.99656).

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Seed
     - As run
     - Fixed delay (8 cycles)
     - Window from 1,200
     - 8,000-cycle window
   * - 1
     - 4.0000
     - 4.0000
     - 4.0000
     - 4.0000
   * - 2
     - 3.9970
     - 4.0000
     - 4.0000
     - 3.9992
   * - 3
     - 3.9950, fails
     - 4.0000
     - 4.0000
     - 3.9987
   * - 4
     - 3.9980
     - 4.0000
     - 3.9980
     - 3.9995
   * - 5
     - 4.0000
     - 4.0000
     - 4.0000
     - 4.0000
   * - 6
     - 3.9970
     - 3.9980
     - 4.0000
     - 3.9992
   * - 7
     - 3.9960, fails
     - 4.0000
     - 4.0000
     - 3.9990
   * - 8
     - 3.9980
     - 4.0000
     - 4.0000
     - 3.9995

The 8,000-cycle window at seed 3 lost about 10 beats (3.9987), as the
2,000-cycle one did, so the loss lies in the start of the window alone.
With a fixed delay, seed 6 lost 4 beats at the window's first cycles:
slice 2 got no grant from cycle 2,283 to 2,290, because its queue 33 had
no request at the pins.
In the window of seed 3, a queue that the queue arbiter could not pick had
no request at the pins in 259 of 274 queue-cycles. In the other 15 it had
no flow with a local count above 0 (requests still in the scheduler's
request stages, or excess awaiting a refill).

The cause lies in the bench's load and the window's start, at a rate that
the interface leaves no margin for (four beats per cycle is the ceiling,
and 870 Gb/s is 99.91% of it). The RTL adds the rounding to write-phase
picks. The proposal, not made, is to open the window 1,200 cycles after
the sustained traffic starts. That adds 800 cycles to the run (6,246 at
seed 3, inside its watchdog of 9,000), and the watchdog itself was not
tried with it, because the experiments ran with a larger one. Until the bench is changed,
``workload`` at 16 queues per slice stays a listed miss at seeds 3 and 7.

5. Refill estimate
==================

The bench's request counter estimate, which steers the ``refill`` run,
posted a refill for any grant that left a flow's local count at 0 in a row
with its flag high. It now posts only when the flow's own excess is
nonzero, which is the scheduler's field-map rule. The estimate applies a
spill at its request, so a spill in flight counts, as in the scheduler.
The row flags were dropped, because a row's flag is the OR of its map and
the whole-row write of a spill into an unflagged row changes no excess.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure (seeds 1 to 3)
     - Queues per slice
     - Before (row flag)
     - After (own excess)
   * - ``refill_queue_peak_estimate``
     - 8
     - 61, 68, 53
     - 2, 2, 2
   * - ``refill_queue_peak_estimate``
     - 16
     - 52, 61, 54
     - 2, 2, 2
   * - ``refill_cancels_in_flight_estimate``
     - 8
     - 132, 116, 148
     - 0, 0, 0
   * - ``refill_cancels_in_flight_estimate``
     - 16
     - 142, 133, 139
     - 0, 0, 0
   * - Port 1 peak after its patterns
     - 8
     - 65, 64, 60
     - 2, 2, 2
   * - Port 1 peak after its patterns
     - 16
     - 64, 61, 61
     - 2, 2, 2

``refill`` passed in all twelve runs. The figure before exceeded the eight
entries of the scheduler's refill queue, which its G1 mask never lets it
pass. A scratch copy of the new bench at 16 queues per slice read the
scheduler's queues inside ``dut``:

.. code-block:: text

   TRACER port 0: RTL refill queue peak 1, 0 cycles full, 330 posted, 0 reads found M=0; estimate peak 2
   TRACER port 1: RTL refill queue peak 6, 0 cycles full, 954 posted, 0 reads found M=0; estimate peak 6

Seeds 2 and 3 gave port 0 peaks of 1 and port 1 peaks of 5. The patterns
of ``refill`` were built for the row-flag rule, and under the field-map
rule they neither fill a refill queue nor, by the estimate, cancel a
refill in flight. That is listed in the verification plan (section 7.5).

``signoff run signoff/rob_scheduler.toml --only lock,design,bench -j 2``
passed lock, design and bench (15 of 15 items) before and after the
change. ``bench_refill_queue_peak_estimate`` went from 61 to 2 and
``bench_refill_cancels_in_flight_estimate`` from 132 to 0, and every
other figure was unchanged.

6. Not checked
==============

* Seeds beyond 8 and 12 queues per slice for ``workload``, and traces at
  8 queues per slice, where seeds 1 to 5 passed at 3.9980 to 3.9990 (run
  bench-rates-1).
* Cancellation of refills in the RTL. The scratch copy counted the
  queue's entries, posts and empty reads, not cancels.
* A stimulus for ``refill`` that fills a refill queue under the field-map
  rule. None was written.
* The scratch copies read inside ``dut`` and are not part of the project.
  Coverage, mutants and gate-level runs were not run on the changed bench.
