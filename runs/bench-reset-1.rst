.. ===========================================================================
.. bench-reset-1.rst : reset runs on the edge-aligned reset synchronizer
.. ===========================================================================

=============================================================================
Run bench-reset-1: reset runs on the edge-aligned reset synchronizer
=============================================================================

1. Cause
========

Commit b53844e gave ``reset_sync`` three capture stages cleared by the pin
and two plain stages, so that the distributed reset is asserted and
released on clock edges. Counted from the first rising edge after a pin
transition (edge 1), the logic is in reset from edge 3 after the pin falls
to edge 5 after it rises, and a pulse between two edges resets it on
edges 3, 4 and 5. On that commit ``signoff run signoff/rob_top.toml
--only design,bench -j 6`` failed three runs (seed 1):

.. code-block:: text

   fail run/test=core_reset: BENCH FAIL cycle 1331: rob_ready high during core reset
   fail run/test=short_reset: BENCH FAIL cycle 692: rob_ready high during core reset
   fail run/test=ring_reset: BENCH FAIL cycle 3082: ring: 1 frames did not return

The first two checked the old timing, in which ``rob_ready`` was low from
edge 1. The third was a fault of the bench as well. It held its first
frame back two ``ring_clk`` cycles after ``ring_rst_n`` rose, so the
header was taken on edge 3, while the ring logic was still in reset. Node
0 cleared its flit valid on edges 3 and 4 and the frame was lost. The
design behaves as its new timing requires.

2. Change
=========

The bench now counts edges from each transition of ``core_rst_n``.
``rob_ready`` must stay high on edges 1 and 2 after the fall and be low
from edge 3 (edge 4 is accepted as the late case of the synchronizer,
which RTL cannot show). The model is reset at edge 3, so traffic taken on
edges 1 and 2 is dropped as in the block. Inputs are driven while the pin
is low, and not-ready arrivals are counted from the first edge after the
pin rises. ``core_reset`` and ``short_reset`` send requests, a granted
cell and credits while the pin is low, and a request and a beat on the
last edge with the pin low and on edges 1, 5 and 6 after it rises.
``core_reset`` reads every status register exactly after its first drain
(16 not-ready arrivals). ``ring_reset`` sends its frame on edge 6.

Two runs were added. ``reset_counters`` places a ``core_rst_n`` pulse
after each status counter's event (between two edges, over one edge or
over three) and reads every status register once ``rob_ready`` is high
and two ring transfers have passed. Its cell with a bad CRC must be
offered while ``egr_ready`` is low, because ``egr_valid`` may not wait
for it. ``reset_sweep`` applies 12 pulses within a cycle and 4 resets of
two to six cycles against traffic. After each one a round of requests
over all queues must be granted in the exact order of the grant order
model, from the source pointers' reset positions, and then every source
and every queue must be granted again. The sign-off bench holds twelve runs
at most, so both are extra benches of every level's configuration, where
coverage and mutants run them and need them to pass with no mutant.

``make reset-skew`` runs ``reset_sweep`` with ``tests/cases/reset_skew.sv``,
which forces the ``core_rst_n`` pins of ``u_scheduler`` and ``u_slice0``
to ``u_slice3`` to a transport-delayed copy of ``core_rst_sync_n`` and
leaves the top's own registers on the net. The sign-off bench may not
reach inside the design, so this target builds its own Verilator model
and is part of ``make test``. ``make reset-skew-test`` runs it on the RTL
of 826754a, where it must fail.

The following table gives the reset edges that the checks use, each
measured on b53844e.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured
     - Source
   * - ``rob_ready`` low after ``core_rst_n`` falls
     - Edge 3, in each of the 1,024 resets of the reset-skew runs and in
       every reset of the twelve runs and ``reset_counters``
     - bench line ``core reset: rob_ready low from edge 3``
   * - Core logic in reset
     - Edge 3 after the fall to edge 5 after the rise, running from edge
       6; edges 3, 4 and 5 for a pulse between two edges
     - ``core_rst_sync_n`` as sampled at each edge, scratch build with a
       probe
   * - Ring logic in reset
     - Edge 3 after the fall to edge 5 after the rise, first frame taken on
       edge 6
     - ``ring_rst_sync_n`` and ``ring_in_valid``, same probe
   * - ``NOT_READY_DISCARDS``
     - Counts arrivals from edge 1 after the rise, not those on the last
       edge with the pin low
     - ``core_reset`` and ``reset_counters`` exact reads
   * - ``rob_ready`` rise after the pin rises
     - ``QUIET_TIME`` + 10 to + 33 cycles (``QUIET_TIME`` 40, 1,024 resets).
       324 cycles at 300 (321 on 826754a), 158 cycles at 128 after a
       two-cycle reset (154)
     - bench lines ``rob_ready rose``. The check stays at more than
       ``QUIET_TIME`` and at most ``QUIET_TIME`` + 200

3. Results
==========

The twelve runs were run by ``signoff run signoff/rob_top.toml --only
design,bench -j 6``, the added runs from the model that ``make
reset-skew`` builds, on commit e2c5325 (``reset_counters`` on 9749faf,
whose run is the same). The 826754a column comes from ``make
reset-skew-test``, the RTL of 826754a with the new bench.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Run
     - Seeds
     - b53844e, bench before
     - b53844e, bench after
     - 826754a, bench after
   * - ``core_reset``
     - 1
     - FAIL, cycle 1331
     - PASS
     - FAIL, ``rob_ready`` fell on edge 1
   * - ``short_reset``
     - 1
     - FAIL, cycle 692
     - PASS
     - FAIL, ``rob_ready`` fell on edge 1
   * - ``ring_reset``
     - 1
     - FAIL, cycle 3082
     - PASS
     - PASS
   * - the nine other runs
     - 1
     - PASS
     - PASS, logs identical but for line numbers
     -
   * - ``reset_counters``
     - 1 to 4
     -
     - PASS
     - FAIL, ``INGRESS_COLLISIONS`` reads 1
   * - ``reset_sweep``, no delay
     - 1 to 16
     -
     - 16 of 16 pass
     - 0 of 16, ``rob_ready`` fell on edge 1 only
   * - ``reset_sweep``, 0.60 / 1.10 / 1.17 ns
     - 1 to 16
     -
     - 48 of 48 pass
     - 0 of 48

On 826754a ``INGRESS_COLLISIONS`` read 1 after a collision on the edge
before a pulse between two edges, on the edge after it, and on the edge
that a pulse spans, and 0 after a pulse over three edges. On b53844e
every status register read as modelled in every placement, so no counter
still counts. The following table gives the seeds of 16 whose
``reset_sweep`` on 826754a showed each fault, by delay. On commit fdf6484
the sweep had no order rounds, and its runs reached further before the
error limit.

.. list-table::
   :header-rows: 1

   * - Fault
     - 0.60 ns
     - 1.10 ns
     - 1.17 ns
     - Same, fdf6484
   * - Grant and egress beat while ``rob_ready`` is low
     - 16
     - 16
     - 16
     - 16 / 16 / 16
   * - Grant order wrong after the reset
     - 10
     - 12
     - 13
     - not checked
   * - A slot granted again while reserved
     - 4
     - 7
     - 7
     - 6 / 11 / 13
   * - A source or queue never granted again
     - 2
     - 2
     - 0
     - 6 / 12 / 13

``make reset-skew`` with seeds 1 to 16 took 410 s for 64 runs (the build
about 300 s of it, each run 1.3 to 2.3 s). With its default seeds 1 to 8,
as ``make test`` runs it, 32 of 32 passed in 45 s on the model already
built.

``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j
6`` on commit e2c5325 passed every check at every level, with 100% of
lines and branches covered. The following table gives the mutants caught.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time
   * - ``rob_top``
     - 29 of 30
     - 20 of 20
     - 8 min 43 s
   * - ``rob_slice``
     - 29 of 30
     - 18 of 20
     - 5 min 29 s
   * - ``rob_scheduler``
     - 29 of 30
     - 19 of 20
     - 4 min 57 s

Two survivors were answered by the added runs. The top's mutant 102
(``egress_port.sv:132``, ``!egr_valid`` stuck at 0 in ``u_slice2``'s
``output_load``) made a slice wait for ``egr_ready`` before it offered a
beat, and ``reset_counters`` catches it with the offer above. The
scheduler's mutant 22 (``source_arbiter.sv:52``, ``!first[b] || mask[i]``
stuck at 0 in queue 15) was caught by ``burst`` on 826754a but not on
b53844e, whose grants differ, and the order rounds of ``reset_sweep``
catch it.

4. Misses and what was not run
==============================

* Runs on 826754a stop at the bench's limit of 31 errors, in 41 of the 48
  delayed runs (29 on fdf6484) and in every ``reset_counters`` run (one
  edge-1 failure a reset), so the counts above are lower bounds and the
  CRC part of ``reset_counters`` was not reached there.
* The late cases of the synchronizer (``rob_ready`` falling on edge 4, an
  arrival on edge 1 after the rise not counted) cannot occur in RTL or in
  gate simulation without delays. The checks accept the first and no run
  produced either.
* Survivors with no run written for them. The top's mutant 2
  (``request_counter.sv:161``, ``read_valid && read_refill`` stuck at 0 in
  ``pending``) and the scheduler's mutant 18 (``request_counter.sv:255``,
  ``read_flag`` stuck at 1 in ``read_map``) lie in the request counter's
  refill and macro bookkeeping. Neither was drawn on 826754a, and whether
  any input reaches them was not worked out. The scheduler's mutant 91
  (``pending_map.sv:251``, ``grant_queue == QUEUE_BITS'(q)`` stuck at 1)
  was caught by ``slot_rewrite`` on 826754a. It masks the source just
  granted in every queue, so a single source with requests in several
  queues would be granted every other cycle. That is a grant-rate case
  and was left to the rate runs. The slice's three survivors are those of
  the verification plan, section 7.2.
* ``REQUEST_OVERFLOWS`` was tested across a pulse only with bad queue
  numbers, not with a flow past 256 requests.
* Delays of a core period or more and gate-level runs of the added runs
  were not run.
* The integration notes (section 6.1) and the verification plan
  (sections 2, 3 and 5) still give the release on the second edge and
  ``rob_ready`` low from the first, and the plan does not list the added
  runs. They were not changed here.
