.. ===========================================================================
.. bench-rates-1.rst : testbench rate checks held to their targets
.. ===========================================================================

=============================================================================
Run bench-rates-1: grant and egress rate checks at one grant per cycle
=============================================================================

1. Cause
========

The bench eased its rate checks. ``burst`` passed its two-port burst and
its one-port pattern at 0.95 grants per cycle, measured from the first to
the last grant with the drain included, and its deep backlog at 333
grants in 350 cycles. ``workload`` passed at 3.995 egress beats per cycle,
869.7 Gb/s, while the sign-off goal ``egress_gbps`` (beats per cycle x 256
/ ``period_ns``) asks for 870, and figures were printed with two decimals.
No run loaded one request port with deep flows, where the scheduler's
macro read port limits the grant rate, so the scheduler RTL of commit
826754a, which sustained less than one grant per cycle there, passed every
rate check.

The scheduler's refill posting rule has also changed with commit b53844e:
a grant posts a refill only when it leaves the flow's local count at 0
(it was 1 or less). The bench's request counter estimate, which drives the ``refill``
run's traffic, still followed the old rule.

2. Change
=========

All in ``tb/rob_tb.sv``, commits fc0008f to 9b3dfb7:

* Non-whole figures are printed with four decimals.
* ``burst``: each of its three patterns counts the grants on the pins over
  a steady window and fails unless every cycle of it holds a grant. The
  windows are the 100 cycles from the first grant of the two-port burst,
  the 300 cycles from the first grant of the 300 one-port requests (one a
  cycle), and 350 cycles from the 50th of the 400 cycles of deep backlog.
* ``workload``: the bar is 870 x ``period_ns`` / 256 beats per cycle
  (3.99656 at 1.176 ns), over the same 2,000-cycle window, and the run
  prints the grants in that window.
* Three one-port loads, run by ``burst`` after its other phases (its
  watchdog goes from 20,000 to 45,000 cycles) and each alone by
  ``+test=one_port_deep``, ``+test=one_port_mixed`` and
  ``+test=one_port_spread``. ``THROTTLE`` 16; 32 credits a queue, then one
  for each cell that leaves; ``egr_ready`` high; one request on port 0 in
  every cycle; a backlog of 800 cycles at ``SLOT_CAP`` 0, then
  ``SLOT_CAP`` 32; a window of 3,000 cycles from 300 cycles after the
  ``SLOT_CAP`` write, which must hold a grant in every cycle. The egress
  rate over the window is printed too.

  * ``one_port_deep``: sources 0 to 15 of port 0, local queue 0 of each
    slice, a flow at 60 ungranted requests skipped.
  * ``one_port_mixed``: every other request to those deep flows, the
    others single requests to the other seven queues of the deep flows'
    counter rows ``{source, queue[5:3]}``.
  * ``one_port_spread``: every queue, a flow at 8 skipped.

  Each cell is sent with a good CRC in the 8th cycle after its grant was on
  the grant pins. Where a cell of the same slice is still on the link
  groups then, it goes in the first cycle after that cell, so that no two
  link groups address one slice, and the run prints how many went late.
* Request counter estimate: a grant posts a refill only when it leaves the
  local count at 0. With that rule alone the ``refill`` run's
  ``refill_queue_peak_estimate`` fell to 3 (4 on port 1), so the run no
  longer filled the eight-entry refill queue. Its fill now also gives one
  request to every other flow of the 64 deep flows' counter rows (448 a
  port). Each grant of those flows empties a flow in a flagged row and
  posts a refill while the chased requests spill, and the cancel requests
  go to the flow of the oldest refill in flight, whatever its queue.

The design files still list twelve runs. The sign-off design check allows
at most twelve (item ``bench/runs``), so the one-port loads run inside
``burst`` and their own names serve runs outside sign-off only.

3. Results
==========

The bench of commit 9b3dfb7 was built outside sign-off with the Verilator
command that sign-off logs, in copies of the tree with the RTL of commit
826754a (before) or b53844e (after) and ``QUEUES_PER_SLICE`` 8 or 16, and
run with seeds 1 to 5. The following table gives the range of grants per
cycle over the five seeds.

.. list-table::
   :header-rows: 1

   * - Load (run)
     - Queues per slice
     - Before (826754a)
     - After (b53844e)
   * - ``one_port_deep`` (alone)
     - 8
     - 0.9873 to 0.9930, 5 of 5 fail
     - 1.0000, 5 of 5 pass
   * - ``one_port_deep`` (alone)
     - 16
     - 0.9777 to 0.9930, 5 of 5 fail
     - 1.0000, 5 of 5 pass
   * - ``one_port_deep`` (in ``burst``)
     - 8
     - 0.9823 to 0.9917
     - 1.0000
   * - ``one_port_deep`` (in ``burst``)
     - 16
     - 0.9777 to 0.9927
     - 1.0000
   * - ``one_port_mixed`` (alone)
     - 8
     - 0.8647 to 0.8950, 5 of 5 fail
     - 0.9757 to 0.9793, 5 of 5 fail
   * - ``one_port_mixed`` (alone)
     - 16
     - 0.8740 to 0.8903, 5 of 5 fail
     - 0.9753 to 0.9820, 5 of 5 fail
   * - ``one_port_mixed`` (in ``burst``)
     - 8
     - 0.8587 to 0.9097
     - 0.9787 to 0.9850
   * - ``one_port_mixed`` (in ``burst``)
     - 16
     - 0.8750 to 0.9027
     - 0.9763 to 0.9857
   * - ``one_port_spread`` (alone)
     - 8 and 16
     - 1.0000
     - 1.0000
   * - ``one_port_spread`` (in ``burst``)
     - 8
     - 1.0000, and 0.9993 at seed 5
     - 1.0000
   * - ``one_port_spread`` (in ``burst``)
     - 16
     - 1.0000
     - 1.0000
   * - ``burst``, ``one_port`` and ``deep_backlog`` patterns
     - 8 and 16
     - 1.0000
     - 1.0000

The egress rate of ``one_port_deep`` alone over its window was 3.9493 to
3.9720 beats per cycle before and 4.0000 after at 8 queues per slice
(3.9053 to 3.9720 and 4.0000 at 16). After, alone: ``one_port_mixed``
3.8373 to 3.8617 at 8 and 3.8360 to 3.8747 at 16, ``one_port_spread``
3.9920 to 4.0000 at 8 and 3.9800 to 3.9953 at 16. Every ``burst`` run failed, on
``one_port_mixed`` after and also on ``one_port_deep`` before.

The following table gives ``workload``'s egress rate over its window, in
beats per cycle, with the bar of 3.99656. The block granted in every
cycle of the window in all twenty runs.

.. list-table::
   :header-rows: 1

   * - Queues per slice
     - Before (826754a)
     - After (b53844e)
   * - 8
     - 3.9990 to 4.0000, 5 of 5 pass
     - 3.9980 to 3.9990, 5 of 5 pass
   * - 16
     - 3.9930 to 3.9990, seeds 1 to 4 fail
     - 3.9950 to 4.0000, seed 3 fails (3.9950)

The ``refill`` run on b53844e with the new estimate and traffic gave
``refill_queue_peak_estimate`` 8 to 9 and
``refill_cancels_in_flight_estimate`` 123 to 138 at 8 queues per slice
(124 to 144 at 16), with port 1 at 8 to 9. With the old estimate and
traffic, the sign-off run of the bench on b53844e (seed 1) gave 43 and 88;
with the new estimate on the old traffic, seed 1 gave 3 and 36.

The ``burst``, ``one_port`` and ``deep_backlog`` windows pass on both
RTLs. A scratch copy of the bench that writes ``THROTTLE`` 1 before them
(b53844e, 8 queues per slice, seed 1) failed all three: 0.9000, 0.5100
and 0.5086 grants per cycle. ``workload``'s bar failed on the RTL of
826754a at 16 queues per slice.

``signoff run signoff/rob_top.toml --only design,bench -j 6`` on
9b3dfb7 (8 queues per slice, seed 1): ``design`` passed (12 runs).
``bench`` failed on ``burst`` (``one_port_mixed`` 0.9823 grants per
cycle) and on ``core_reset``, ``short_reset`` and ``ring_reset``, which
fail on b53844e without this change (reset timing). ``workload`` gave
3.9980 beats per cycle (870.3 Gb/s). Wall times in Verilator: ``burst``
4.7 s, ``ingress_errors`` 3.5 s, every other run under 1.6 s, 18.7 s for
the twelve. Runs alone outside sign-off: the one-port loads 0.5 to 1.1 s,
``burst`` 2.3 to 3.2 s at 8 and 4.5 to 5.5 s at 16 queues per slice
(five runs at a time), at most 34,740 of its 45,000 watchdog cycles (on
826754a at 16 queues per slice).

The same run with ``coverage,mutants`` added stops with an error in both
checks, because ``core_reset`` fails with no mutant. Both were therefore
run in copies of the tree whose design files leave out the three reset
runs, once with the bench of b53844e and once with that of 9b3dfb7 less
``one_port_mixed`` (which fails with no mutant). Both gave coverage
99.8% of lines and 99.7% of branches, and mutants 28 of 30 and 19 of 20,
with the same verdict for every drawn mutant and the same three
survivors: ``request_counter.sv:161`` stuck at 0 in port 0,
``ready_control.sv:50`` bit 4 of ``quiet_count + 1`` and
``egress_port.sv:132`` ``!egr_valid`` stuck at 0. The first survives
``one_port_deep``, ``one_port_mixed``, ``one_port_spread`` and
``refill`` alone too (seed 1).

4. Misses
=========

* ``one_port_mixed`` misses one grant per cycle on b53844e: 0.9753 to
  0.9857 over seeds 1 to 5 at 8 and 16 queues per slice, 0.9823 in the
  sign-off ``burst`` run (seed 1). A scratch copy of the bench printed,
  for each of the 73 cycles of the window without a grant
  (``one_port_mixed`` alone, seed 1, 8 queues per slice), the queues with
  a flow that the model held ungranted, unthrottled, under ``SLOT_CAP``
  and in a slice with a free slot: 16 to 32 in each. This is the case
  that the Gerenuk-ROB scheduler RTL, section 6.4, leaves open: each
  grant that empties a single-request flow in a flagged row posts a
  refill that finds ``M`` = 0. The check stays and ``burst`` fails with
  it.
* ``workload`` at 16 queues per slice, seed 3, on b53844e: 3.9950 beats
  per cycle with 2,000 grants in 2,000 cycles. A scratch copy of the bench
  counted the beats per slice: 2,000, 2,000, 1,998 and 1,992. The idle
  cycles of slices 2 and 3 were not traced to a cause.
* Not every cell went in the 8th cycle after its grant. Of the about
  3,300 cells granted from the ``SLOT_CAP`` write to the end of the
  window, on b53844e with seed 1, 2,001 to 2,056 went later in
  ``one_port_mixed``, and 0 and 287 (8 queues per slice, alone and in
  ``burst``) and 1,837 and 1,026 (16) in ``one_port_spread``. The queue
  round-robin skips queues with no eligible flow, and so gives one slice
  two grants less than four cycles apart, whose cells cannot both start
  on time. The cells of ``one_port_deep`` all went in the 8th cycle.
* ``one_port_spread`` and the ``burst``, ``one_port`` and ``deep_backlog``
  windows do not tell the RTL of 826754a from that of b53844e.

5. Not run
==========

Seeds beyond 5, 12 queues per slice, gate-level runs, coverage and
mutants at 16 queues per slice, and coverage and mutants of the committed
design files, which stop on the failing runs. The Gerenuk-ROB
verification plan, sections 3 and 4, still gives the old bars and is not
changed here. No row was added to the pending list.

5. After the field maps
=======================

Commit fb59b4a gives each macro row a map of its nonzero fields in flops,
and a grant posts a refill only when its own field's bit is high or a
spill of the flow is in flight, so the single-request flows of a flagged
row post no refill. The bench of this record was built as above on the
RTL of fb59b4a, seeds 1 to 5.

.. list-table::
   :header-rows: 1

   * - Load (run alone)
     - Queues per slice
     - Grants per cycle
   * - ``one_port_deep``
     - 8 and 16
     - 1.0000, 10 of 10 pass
   * - ``one_port_mixed``
     - 8 and 16
     - 1.0000, 10 of 10 pass
   * - ``one_port_spread``
     - 8 and 16
     - 1.0000, 10 of 10 pass

``workload`` gave 3.9980 to 3.9990 beats per cycle at 8 queues per slice
(5 of 5 pass) and 3.9950 to 4.0000 at 16, where seed 3 still fails at
3.9950 (869.66 Gb/s) with the same per-slice shortfall as on b53844e. At
seed 1 and 8 queues per slice the other runs (``burst`` with its three
one-port loads, ``refill``, ``full_slice``, ``credit_starve``,
``egress_stall``, ``slot_rewrite``, ``crc_burst``, ``ingress_errors``)
pass. The reset runs were not part of this build. Mutants were not run
on fb59b4a here.
