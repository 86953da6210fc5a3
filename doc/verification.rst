.. ===========================================================================
.. verification.rst : test plan of the top-level testbench
.. ===========================================================================

=============================
Gerenuk-ROB verification plan
=============================

1. Testbench
============

The testbench ``rob_tb`` holds one ``rob_top`` as ``dut`` and drives only
its ports. It was written from the Gerenuk-ROB interface document and the
Gerenuk-ROB design specification, with no use of the RTL beyond the port
list of ``rob_top``. Around the block it models the ingress sources, the
last stage of the fabric, the four egress receivers and the master of the
register ring, and a reference model checks every output against what
these models sent.

The bench takes its sizes from ``rob_pkg`` and derives every queue number
that it uses from ``QUEUES_PER_SLICE``, so the same runs serve any value
from 8 to 16 that the interface document allows. A bad queue number is any
number from ``QUEUES`` to 63, and a bad local queue any number from
``QUEUES_PER_SLICE`` to 15. Where the value leaves none (16 queues per
slice), the runs send none.

``core_clk`` runs at the period given by ``+period_ns`` (1.176 ns) and
``ring_clk`` at 5.0 ns, asynchronous to it. Inputs change at the falling
edge of their clock and outputs are sampled there, so every value seen at
the falling edge belongs to the cycle that it ends. A run is chosen by
``+test=NAME``, and ``+seed=N`` selects another random sequence (1 by
default). A run prints ``BENCH FAIL`` with the cycle and the cause of each
failure, and its last line is ``BENCH PASS`` only if no check failed. Each
run has a watchdog of 7,000 to 45,000 core cycles and a time limit on every
wait.

1.1 Models around the block
---------------------------

The following table describes the models that drive the block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Model
     - Behaviour
   * - Sources
     - At most one request per request port per cycle, only while
       ``rob_ready`` is high, and never more than 256 ungranted requests
       for one flow except where a run tests the limit. After a core reset
       the sources request again for every ungranted request and every
       granted cell not yet sent.
   * - Fabric
     - Each granted cell is sent as four consecutive beats on a randomly
       chosen link group. Beat 0 follows the grant by 8 cycles plus a
       random delay (0 to 16 cycles unless a run changes it), so the cells
       of one queue arrive out of grant order. At most one link group
       carries a beat for a slice in any cycle. The payload is random and
       ``cell_crc`` carries its CRC-32, with one bit inverted where a run
       injects CRC errors. Idle link groups carry random data with
       ``cell_valid`` low.
   * - Egress receiver
     - ``egr_ready`` is held high, driven at random, or held low, per
       slice. Each queue has 16 places unless a run sets fewer. When
       ``rob_ready`` rises the receiver returns one credit for every
       place, and it returns one more for every cell it takes, at most one
       credit per slice per cycle. A partial cell is dropped when
       ``rob_ready`` falls.
   * - Ring master
     - Frames of two flits are sent on ``ring_clk``, and every returned
       frame is checked in order against the frame sent.

1.2 Reference model
-------------------

The reference model is an untimed SystemVerilog class fed with the
transfers seen at the ports. It keeps the ungranted requests of every flow,
each queue's granted cells in grant order, the payload and CRC outcome of
each cell as the ingress rules accept it, the credit count of every queue
and the ring registers. It counts every status event (collisions,
discarded beats, CRC errors, requests discarded while not ready or for a
bad queue number) as the interface document defines them, and it predicts
the outcome of every ring frame.

The pins do not show which request of a flow past its limit was discarded,
so the model holds two bounds on the count of each flow in the block. The
lower bound rises by one with every request up to 256 and falls with every
grant. It is the number of requests that the block must still grant,
because a request that finds 255 or fewer is counted, and a discard never
takes a count below 256 (a counted request goes with a discard only at
258). The upper bound rises by one with every request up to 260 and falls
with every grant. A grant that finds it at zero fails. The limit is the
258 requests that a flow can hold, plus two grants that may have taken
effect inside the block before they reach the pins. Every request above
the lower bound may have been discarded, which bounds ``REQUEST_OVERFLOWS``
from above while traffic runs. Once every flow's lower bound is zero and
no grant has followed for 64 cycles, the discards are exactly the requests
presented less the grants.

The pins show the release of a cell only when its beat 0 is offered, and a
slice may pick a cell and free its slot earlier. A slot granted again while
its old cell has not been offered is therefore accepted only where that
cell could already have been released: it and every earlier cell of its
queue have arrived, and the queue has a credit for each of them. The slots
that a queue holds for certain (granted, and not releasable by this rule)
bound the ``SLOT_CAP`` check. A cell counts as arrived for the ``THROTTLE``
check when its beat 3 is on the cell pins, which is before the block learns
of it, so both limits are checked as necessary conditions.

1.3 Grant order model
---------------------

The bench keeps the round-robin state of section 3.2 of the interface
document from the grants at the pins. Each queue's source pointer is set
to ``q mod 32`` at every core reset and moves past the granted source at
every grant. The queue round-robin runs over positions ``0`` to
``QUEUES - 1``, where position ``i`` is local queue ``i / 4`` of slice
``i mod 4``, and the position of the last grant is kept.

In a directed phase the bench also knows every request that the block
holds, because all of them are presented before the block may grant any
(``SLOT_CAP`` is 0 while they are loaded) and no flow holds more than
three, so the counter macro is never used. Each grant must then be exactly
the one the interface document fixes. The queue is the first position
after the last grant whose queue holds fewer slots than ``SLOT_CAP``, whose
slice has a free slot and which has a directed request from a source below
``THROTTLE``. The source is the first such source at or after that queue's
pointer, so a throttled source is passed over and its pointer does not
move. The throttle and cap counts used here are exact only where no cell
of the phase arrives unasked (cells held in the fabric) and no credit is
returned, and the directed phases are built that way wherever a limit
binds.

2. Checks in every run
======================

The following table lists the checks made in every run. Sections refer to
the Gerenuk-ROB interface document.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Check
     - Rule
     - Section
   * - Grant legality
     - A grant names a flow with an ungranted request whose upper bound
       (section 1.2) is above zero, a queue below ``QUEUES`` and a slot in
       the queue's slice that is not reserved. The queue holds fewer slots
       than ``SLOT_CAP`` and the source has fewer than ``THROTTLE`` cells
       outstanding. After a ring write or ring reset the larger of the old
       and new setting applies for 150 cycles.
     - 3.1, 3.2
   * - Order, loss, duplication
     - Each queue's cells leave in grant order, each exactly once, and
       only after they arrived whole.
     - 5.1
   * - Payload and marking
     - Every egress beat carries the payload of its cell, and
       ``egr_error`` on beat 3 equals the model's CRC-32 check of the
       bytes sent.
     - 4.1, 4.2
   * - Egress stream
     - ``egr_first`` on beat 0 only, ``egr_last`` on beat 3 only, four
       beats per cell with no other cell of the slice between them,
       ``egr_queue`` on every beat and in the slice's range.
     - 5.1
   * - Valid and ready
     - An offered beat and its side band stay unchanged until taken.
       ``egr_valid`` is sampled again after ``egr_ready`` is applied in the
       same cycle and must not change.
     - 5.1
   * - Credits
     - No queue releases more cells than the credits returned in earlier
       cycles while ``rob_ready`` was high. Credits returned while not
       ready, and returns for bad local queues, are not counted.
     - 5.2
   * - Release latency
     - Beat 0 of a cell leaves within 14 cycles of its beat 3 where, at
       arrival, the cell heads its queue, the queue has a credit, the
       slice's stream is idle, no other queue of the slice can go, and
       ``egr_ready`` stays high. Another cell of the slice leaving first
       ends the check without a verdict.
     - 5.1
   * - Block ready
     - ``rob_ready`` is low from the cycle after ``core_rst_n`` falls, no
       grant or egress beat is issued while it is low, it rises more than
       ``QUIET_TIME`` and at most ``QUIET_TIME`` + 200 cycles after the
       core reset ends, and it never falls without a core reset.
     - 6
   * - Register ring
     - Every frame returns after the same number of ``ring_clk`` cycles,
       with ``done`` and ``error`` as the model predicts, settings read
       back as written, and other frames untouched. Status registers read
       at most the model's count while traffic runs and exactly the count
       once it has stopped.
     - 7
   * - Drain
     - At the end every request that the block must hold is granted,
       every cell has left, the fabric and the egress streams are idle,
       nothing is issued for 64 more cycles, and every status register
       equals the model's count. ``REQUEST_OVERFLOWS`` then equals the
       requests presented less the grants, and a request discarded while
       its flow held 255 or fewer leaves a request ungranted.
     - 3.1, 3.2, 6

3. Runs
=======

The following table lists the runs, what each drives and checks beyond
section 2, and the findings of the design review table that each covers.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Run
     - Stimulus and specific checks
     - Findings
   * - ``workload``
     - One isolated cell per queue, the slices in turn, for the release
       latency (at least half must meet its conditions). Then sustained
       traffic on every queue from both ports with 1% CRC errors. The
       egress rate over a steady window of 2,000 cycles must be 4.00 beats
       per cycle.
     - throughput
   * - ``core_reset``
     - ``QUIET_TIME`` 300, ``SLOT_CAP`` 20 and ``THROTTLE`` 10 are written,
       then a 10-cycle core reset in mid-traffic. While ``rob_ready`` is
       low, two requests, two stale cells and credits are sent (10
       discards counted, credits ignored). In the first ready cycle a
       request, a cell into an unreserved slot (4 slot discards) and the
       first credits are sent. Local queue 0 of each slice has one place,
       so a lost or extra credit stalls or overdraws it. The settings are
       read back after the reset and the quiet time is measured. Then
       ``QUIET_TIME`` 11,200 and a 4-cycle core reset, after which both
       request ports and all four link groups (one per slice) present an
       access in every cycle until ``rob_ready`` rises.
       ``NOT_READY_DISCARDS`` must then read 0xFFFF.
     - R6, C3, C4
   * - ``short_reset``
     - With ``SLOT_CAP`` 0, eight flows are filled 40 deep, then a 2-cycle
       core reset. From ``QUIET_TIME`` - 10 cycles after the reset until
       ``rob_ready`` rises, a request and beat 0 of a cell are sent in
       every cycle, so that both also fall in the last cycle before the
       rise. The cell's other three beats follow in the first ready
       cycles and continue no cell (3 slot discards in slice 1). New
       requests (1 to 5 deep) go to the same flows and a request and a
       cell are sent in the first ready cycle. After ``SLOT_CAP`` returns
       to 32 exactly the new requests must be granted, then random
       traffic follows.
     - R7
   * - ``ring_reset``
     - ``SLOT_CAP`` 12, ``THROTTLE`` 5 and ``QUIET_TIME`` 90 are written
       and two stray beats counted. A 4-cycle ring reset in mid-traffic
       must leave ``rob_ready`` high and the traffic checked. A frame in
       the first ``ring_clk`` cycle after the ring reset has ended must
       read the default ``SLOT_CAP``, every setting must read its default
       and the status count must survive.
     - ring reset alone
   * - ``full_slice``
     - Slice 1 gets no credit, so it must come to hold all 128 slots while
       slices 0, 2 and 3 each keep at least 0.95 beats per cycle over 400
       cycles. Its credits then return and everything drains.
     - full slice
   * - ``credit_starve``
     - No queue gets a credit at first. With ``SLOT_CAP`` 3, each queue in
       turn gets five requests and must then hold exactly three slots with
       two requests left. With ``SLOT_CAP`` back at 32 every queue fills to
       nine cells, or to its share of the slice's 128 slots where that is
       less (eight at 16 queues per slice, topped up before the step that
       needs more). Every slice is then stalled while each queue gets
       exactly two credits, and once ``egr_ready`` is high again every
       queue must release exactly two cells within 200 cycles at 8 queues
       per slice (16 beats a queue, plus 72 cycles). The same follows with
       three and with four credits. Then queue 5 keeps no
       credit and gets a third of the requests. It must hold exactly
       ``SLOT_CAP`` (32) slots, the block must keep 3.8 beats per cycle
       over 1,000 cycles, slice 0 must keep 95% of its share (see below),
       and every other queue of slice 0 must release cells.
     - R3
   * - ``egress_stall``
     - ``egr_ready`` random at 60% with credits returned at half rate,
       then low on every slice for 600 cycles while requests continue,
       then high. The cells waiting per slice are printed.
     - long ``egr_ready`` low
   * - ``burst``
     - Two requests per cycle for 100 cycles to random flows, then idle.
       300 requests on port 0 alone. Two requests per cycle for 400 cycles
       to 16 deep flows. Each grant rate must be at least 0.95 per cycle
       and is printed. Then eight directed rounds (section 1.3) with every
       grant checked for its exact order: from all queues, 4 queues, 8
       queues, 2 queues and one queue, with 2 to 32 sources a queue and 1
       to 3 requests a flow. Four rounds place the pointer's own source
       and the source just before it in each queue. Last, every one of the
       1,024 flows gets one request on its own, which must be granted
       exactly once before the next is sent.
     - R1, C2, L1
   * - ``refill``
     - With ``SLOT_CAP`` 0, 64 flows of port 0 (local queues 2 to 5 of
       slices 0 to 3) are filled six deep. On port 1 one flow gets 259
       requests, another flow of the same queue exactly 256, and two
       requests go to bad queue numbers. Grants resume while port 0
       requests flows that the specification's counter rules put at a
       local count of three (so that each request spills), then flows
       whose refill is in flight. Then one flow of port 1 gets 420
       requests at one per cycle while its queue drains at one cell in
       four cycles, so it passes its limit while it is granted. The flow
       given 256 must be granted 256 times, the flow given 259 from 256
       to 258 times, and ``REQUEST_OVERFLOWS`` must equal the requests
       presented less the grants. The spill and cancel patterns are then
       repeated on port 1, with 64 flows of port 1 filled six deep in the
       same queues. Last, twelve flows of port 1 are filled 20 deep with
       ``SLOT_CAP`` 0, and while they are granted port 1 requests another
       flow in each of 400 cycles. Those requests may cancel no other
       flow's refill, so the twelve flows must be granted in full before
       the 400 requests have been sent.
     - R2, L1, L2
   * - ``slot_rewrite``
     - 24 single cells to queue 3, each after the previous one left, with
       every reused slot written with the complement of its last payload.
       Then ``THROTTLE`` 3 with sources 0 to 7 delayed 40 to 60 cycles in
       the fabric, so sources reach the throttle (the peak must be exactly
       3), with half of the reused slots complemented. Then, with every
       granted cell held in the fabric until the bench lets it go,
       ``THROTTLE`` 1 for each source in turn: two requests to queues at
       consecutive round-robin positions, exactly one grant, and the
       second only after the first cell is sent. Last, two directed
       rounds (section 1.3) at ``THROTTLE`` 2 and 1 among eight sources.
       Whenever the grants stop for 32 cycles, no directed request may be
       eligible, and the cells of one source are then let go, so that
       grants resume for that source alone.
     - R4
   * - ``crc_burst``
     - Requests to slice 2 only, with 25% CRC errors. The slice first
       takes a grant in every cycle while cells arrive every fourth cycle.
       ``CRC_ERRORS`` of slice 2 must equal the model's count. Then every
       slice is filled twice to 128 slots with ``egr_ready`` low, with
       each slot's cells alternately bad and good, so every slot of every
       slice must carry both.
     - R5
   * - ``ingress_errors``
     - Before the first rise of ``rob_ready``, three requests, one cell and
       three credits (7 not-ready discards). Ring frames to unimplemented
       addresses, a read-only register, node 9, ``op`` 00 and 11, and a
       write with ``done`` set. Requests for the first bad queue number and
       for 63, credits for the first two bad local queues and for 15.
       Scripted beats: a collision of two cells on one slice (4
       collisions), a stray beat, a cell with a gap and one with a beat of
       another slot (5 slot discards in slice 2), a cell
       into a slot never granted (4 in slice 3), a cell sent again after it
       arrived (4 in slice 1) and a cell with a bad CRC. Every status
       register must then read the model's count. Last, both request ports
       send a bad queue number and all four link groups a beat for one
       slice in every cycle (two overflows and three collisions) until
       the model has counted 0xFFFF of each. ``INGRESS_COLLISIONS`` and
       ``REQUEST_OVERFLOWS`` must read 0xFFFF while this goes on, and every
       register its count once it has stopped.
     - C1, R6
   * - every run
     - Slots are reused throughout (the figure is printed at the end of
       each run).
     - R4

4. Figures
==========

Every run prints ``FIGURE cycles`` and, where the release latency was
checked, ``FIGURE release_latency_max``. The following table lists the
other figures and their bars.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Figure
     - Bar
   * - ``workload``
     - ``egress_beats_per_cycle``
     - 4.00 (four slices at one beat per cycle)
   * - ``full_slice``
     - ``slice_slots_peak``, ``other_slices_beats_per_cycle``
     - 128, and 0.95 for each other slice
   * - ``credit_starve``
     - ``starved_queue_slots_peak``, ``other_queues_beats_per_cycle``,
       ``slice0_beats_per_cycle``
     - ``SLOT_CAP``, 3.8, and 95% of slice 0's share
   * - ``egress_stall``
     - ``stalled_slice0_cells`` to ``stalled_slice3_cells``
     - none
   * - ``burst``
     - ``burst_grants_per_cycle``, ``one_port_grants_per_cycle``,
       ``deep_backlog_grants_per_cycle``
     - 0.95 each
   * - ``refill``
     - ``refill_queue_peak_estimate``,
       ``refill_cancels_in_flight_estimate``
     - none (see below)
   * - ``slot_rewrite``
     - ``slot_rewrites``, ``throttle_peak``
     - at least 1, and exactly 3
   * - ``crc_burst``
     - ``slice2_grant_burst``, ``crc_errors``
     - at least 64 cycles, and at least 1

While queue 5 is starved and the block grants once per cycle, the queue
round-robin serves the other ``QUEUES`` - 1 queues alike, so slice 0
releases 4 x (``QUEUES_PER_SLICE`` - 1) / (``QUEUES`` - 1) beats per
cycle. That share is 0.903 at 8 queues per slice and 0.936 at 12, and the
bar is 95% of it (0.858 and 0.889).

The two ``refill`` figures are estimates. They come from the counter rules
of the design specification (section 3.1, with the flag kept per macro row
of eight queues) run on the requests and grants at the pins, with a refill
read taking the read port in a cycle without a spill and writing back two
cycles later. With seed 1 they show that the pattern drives the refill
queue of port 0 past its eight entries and cancels refills in flight, but
they are not observed inside the RTL.

5. Readings of the specification
================================

Where the interface document leaves a point open, the bench takes the
reading that a user of the block would expect. The following table lists
these readings.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Reading taken
   * - Beats of a cell taken before its sequence breaks
     - Not counted in ``SLOT_DISCARDS``. Only the beats listed in section
       4.2 are counted: a beat that does not continue a cell, and the
       remaining beats of a broken cell.
   * - ``egr_error`` on beats 0 to 2
     - Not checked. It is defined on beat 3 only.
   * - Release of a slot
     - A cell releases its slot when the slice picks it, which the pins
       show at the latest when beat 0 is offered (section 1.2).
   * - A frame after a ring reset
     - The ring reset ends when its synchronizer has released, two
       ``ring_clk`` edges after ``ring_rst_n`` rises. The frame is sent so
       that its header is taken at the next edge, and it must be carried
       out.
   * - Status counters and the ring reset
     - They count in the core domain and keep their counts through a ring
       reset alone.
   * - Data flit of a write
     - Returned unchanged. The data flit of a frame with ``error`` set is
       not checked.
   * - Core reset and ``rob_ready``
     - ``rob_ready`` is low from the first ``core_clk`` edge after
       ``core_rst_n`` falls.
   * - Where the count's storage is full
     - At 258 requests, as in the counter rules of the design
       specification (section 3.1). A discard therefore never takes a
       flow's count below 256, and a flow given 259 requests with no grant
       between them is granted 256 to 258 times.
   * - Grants inside the block that the pins do not yet show
     - At most two. A request is registered before it is applied, and the
       grant register drives the grant pins.
   * - Queue round-robin after a grant
     - The search starts at the position after the queue granted last. The
       position after a core reset is not given, so the first grant after
       a reset may go to any queue with an eligible flow.
   * - Time from a cell's arrival to the end of its source's throttling
     - Not given by the interface document. The directed throttle phases
       allow 32 cycles without a grant before they judge that the grants
       have stopped.
   * - Service of flows that live on refills
     - Not bounded in time by the interface document. The twelve deep
       flows of the ``refill`` run (240 requests) must be granted in full
       while 400 requests of another flow are sent. That needs 240 grants
       in 400 cycles, and on the way no queue reaches ``SLOT_CAP`` and no
       slice holds more than 92 slots.

6. Not covered
==============

The following points are not checked by any run:

* a first beat that arrives while a cell is in progress on the same slice,
  and a cell whose beats change link group (the slice cannot see the link
  group),
* a beat sent less than 8 cycles after its grant, whose outcome section
  4.2 leaves free,
* ``CRC_ERRORS`` and ``SLOT_DISCARDS`` stopping at 0xFFFF, and more than
  255 credits outstanding,
* writes of more than eight bits to ``SLOT_CAP`` or ``THROTTLE``,
* unknown values, because the bench runs in a two-state simulator,
* scan, since ``scan_en`` is held low,
* values of ``QUEUES_PER_SLICE`` other than 8, 12 and 16 (section 7),
* the exact cycle in which grants resume after a throttled source's cell
  arrives, which the interface document does not give (section 5).

The refill queue and the cancellation of refills in flight are driven only
through patterns at the ports, and the RTL's internal state is not
observed. Outside the directed phases of ``credit_starve`` and
``slot_rewrite`` the ``SLOT_CAP`` and ``THROTTLE`` checks are necessary
conditions (section 1.2), so a block that stays a few cycles over a limit
inside its own arrival delay is caught only there. The exact grant order
is checked only in the directed phases, because elsewhere the pins do not
show when a request takes effect or when the block learns of an arrival.
In random traffic only the legality of each grant is checked.

The pins do not show which request of a flow past its limit was
discarded. A request wrongly discarded while its flow held 255 or fewer is
caught only where the flow's later requests cannot make up for it. A block
that discards such a request and then counts one more of the requests
beyond 256 gives the same grants and the same ``REQUEST_OVERFLOWS`` as a
correct one, and no run tells them apart. The upper bound of section 1.2
leaves room for two grants in flight, so a block that holds 259 or 260
requests of a flow while it is being granted is not caught. The limit of
258 is checked exactly only for the flow that the ``refill`` run fills
with no grant.

7. Results
==========

7.1 Runs
--------

The runs were made with ``signoff run signoff/rob_top.toml --only
design,bench -j 4``, with seed 1, at 8 queues per slice in the working
tree, whose scheduler RTL held uncommitted changes. The ``design`` check
passed and the ``bench`` check failed on ``short_reset`` alone (section
7.3). The following table gives the outcome of each run, its wall time in
Verilator and the figures that it printed.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Run
     - Result
     - Time (s)
     - Figures and counts
   * - ``workload``
     - pass
     - 0.63
     - ``egress_beats_per_cycle`` 4.00, ``cycles`` 4694,
       ``release_latency_max`` 10
   * - ``core_reset``
     - pass
     - 0.38
     - ``rob_ready`` rose 321 cycles after the reset with ``QUIET_TIME``
       300, ``cycles`` 3571
   * - ``short_reset``
     - fail
     - 0.30
     - ``NOT_READY_DISCARDS`` read 72, 74 expected (section 7.3),
       ``cycles`` 2700
   * - ``ring_reset``
     - pass
     - 0.31
     - ``cycles`` 3269
   * - ``full_slice``
     - pass
     - 0.39
     - ``slice_slots_peak`` 128, ``other_slices_beats_per_cycle`` 1.00
   * - ``credit_starve``
     - pass
     - 0.71
     - ``starved_queue_slots_peak`` 32, ``other_queues_beats_per_cycle``
       3.91, ``slice0_beats_per_cycle`` 0.91, ``cycles`` 6258
   * - ``egress_stall``
     - pass
     - 0.41
     - 129 cells waiting in every slice
   * - ``burst``
     - pass
     - 1.24
     - 1.00 grant per cycle in each of the three patterns, 2,149 grants
       checked for their exact order, ``cycles`` 11866
   * - ``refill``
     - pass
     - 0.97
     - ``refill_queue_peak_estimate`` 10,
       ``refill_cancels_in_flight_estimate`` 95, and 9 and 104 for the
       same estimates on port 1, ``cycles`` 8214
   * - ``slot_rewrite``
     - pass
     - 0.93
     - ``slot_rewrites`` 23, ``throttle_peak`` 3, 111 grants checked for
       their exact order, ``cycles`` 9592
   * - ``crc_burst``
     - pass
     - 0.77
     - ``slice2_grant_burst`` 158, ``crc_errors`` 89, 512 of 512 slots
       carried a bad and a good cell, ``cycles`` 5472
   * - ``ingress_errors``
     - pass
     - 0.21
     - ``cycles`` 2007

The twelve runs took 7.2 s together. The following table gives the flows
that the ``refill`` run takes to and past their limit, as the same run
printed them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Flow given 259 requests with no grant, granted
     - 258
   * - Flow given 256 requests with no grant, granted
     - 256
   * - Flow given 420 requests while granted, granted
     - 319
   * - The same flow, most requests ungranted at the pins
     - 359
   * - Requests presented, all flows and bad queue numbers
     - 3,345
   * - Grants
     - 3,136
   * - ``REQUEST_OVERFLOWS``
     - 209

The bench was also run outside sign-off at 12 and 16 queues per slice, in
copies of the tree with ``QUEUES_PER_SLICE`` changed in ``rob_pkg`` (the
bench and design groups of ``signoff run`` on the top's configuration,
seed 1). At 12 queues per slice all twelve runs pass. At 16 the first try
failed every run: the block issued no grant and ``REQUEST_OVERFLOWS``
counted every request (805 in ``ingress_errors``, 1,536 in ``workload``).
The scheduler compared the request's queue number with ``QUEUES`` cast to
the queue field's width, and 64 does not fit in 6 bits, so no queue number
was in range. The comparison is now one bit wider. At 8 queues per slice
the flow's synthesis of ``rob_scheduler`` gives a netlist identical, byte
for byte, to the one before the change, so the built design is unchanged.

The following table gives the runs with the corrected comparison.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Queues per slice
     - 8
     - 12
     - 16
   * - Runs passed (seed 1), corrected ``credit_starve``
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``workload`` grants
     - all
     - all
     - 3,996 of 3,996

The first runs at 16 also failed ``credit_starve``, a fault of the run
rather than of the block. It gave every queue nine cells with no credit,
144 cells for a slice of 128 slots, while the interface grants only while
the slice has a free slot, and it allowed 200 cycles for the four-credit
step, which at 16 queues needs 256. The run now fills each queue to its
share of the slots, tops it up before the step that needs more, and
scales its wait, drain time and watchdog with ``QUEUES_PER_SLICE``. At 8
queues per slice its stimulus is unchanged: every port of ``rob_top`` was
traced at every clock edge in all twelve runs before and after the
change, and the traces match. With it, all twelve runs pass at 8, 12 and
16 queues per slice, and ``credit_starve`` at 16 also with seeds 2 and 3.

With seeds 2 and 3, which are not in the bench's list, ``workload`` at 16
queues per slice measured 3.994 and 3.993 beats per cycle against its bar
of 3.995, while the block granted in every cycle of the window. These two
stay listed as misses. At 12 queues per slice, seeds 2 and 3 passed every
run (before the change to ``credit_starve``). At 16 queues per slice
``burst`` uses 17,649 and ``core_reset`` 15,263 of their 20,000-cycle
watchdogs.

The bench was also run against a behavioural stand-in of the block (kept
out of the repository, with 12 queues per slice only) with 23 deliberate
faults: cells released out of order, corrupted payload, wrong
``egr_error``, a release without credit, ``SLOT_CAP`` and ``THROTTLE``
exceeded by one, a slot granted twice, a late release, data changed while
stalled, a miscounted status register, a missing ring ``error`` bit, an
early ``rob_ready``, counts kept through a core reset, ``egr_valid``
depending on ``egr_ready``, requests and credits taken while not ready,
settings lost at a core reset or kept at a ring reset, a missing
``egr_first``, a lost cell, a credit of queue 12 counted for queue 0, a
request lost in the first ready cycle and a discarded request left out of
``REQUEST_OVERFLOWS``. Every fault failed at least one run. The following
table gives the stand-in's variants of the overflow rule and the outcome
of the ``refill`` run on each. The other eleven runs passed on every
variant.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Variant
     - ``refill``
   * - Discards from 255 requests
     - fail (flow of 256 granted 255 times)
   * - Holds 259 requests
     - fail (flow of 259 granted 259 times)
   * - Holds any number of requests
     - fail (grant beyond 258 in the flow granted while flooded)
   * - Discards from 256, and a counted request with it
     - fail (a counted request never granted)
   * - Discards while requests less grants reach 256
     - fail (counted requests of the flooded flow never granted)
   * - Holds 256 requests
     - pass, as allowed
   * - Holds 258 requests, and drops a counted one with a discard at 258
     - pass, as allowed

7.2 Mutants
-----------

The mutant check was run with ``signoff run signoff/LEVEL.toml --only
design,bench,mutants`` for ``rob_scheduler`` and ``rob_slice`` on the
working tree's RTL. Because ``short_reset`` fails on that RTL (section
7.3) and the check needs every run to pass with no mutant, the runs with
the directed phases were made in a copy of the tree in the build folder
whose bench differs only in that ``short_reset`` sends no accesses across
the rise of ``rob_ready``. The following table gives the mutants caught.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Draw
     - Bench without the directed phases
     - Bench with them
   * - ``rob_scheduler``
     - 30 over all modules
     - 26 (bar 26)
     - 30
   * - ``rob_scheduler``
     - 20 in control logic
     - 18 (bar 14)
     - 20
   * - ``rob_slice``
     - 30 over all modules
     - not run
     - 29
   * - ``rob_slice``
     - 20 in control logic
     - not run
     - 18, and 2 proved equivalent

Of the scheduler mutants that the earlier bench left, the grant order
rounds of ``burst`` caught two in the source round-robin tree and one in
its pointer update, the throttle phases of ``slot_rewrite`` caught the
mask of a source that reaches ``THROTTLE`` and one in the grant
bookkeeping, and the port 1 phases of ``refill`` caught a refill cancelled by
another flow's request. In the slice, the credit steps of
``credit_starve`` caught a credit count of two read as zero and a release
that took no credit, and the CRC pattern of ``crc_burst`` caught a lost
CRC status in the slot table.

Three slice mutants survive. Each is named by the line it changes:

* ``cell_writer`` line 93, ``beat_taken`` stuck at 1 where a cell starts.
  The accesses of ``short_reset`` across the rise of ``rob_ready`` were
  aimed at it. In a trial outside sign-off, with this change made by hand
  in every slice, that run gave the same counts as the unchanged RTL, so
  no other class of input at the pins is known that shows it.
* ``crc32_check`` line 91, the CRC remainder updated in every cycle. A
  cell's four beats are consecutive on the slice, so only a beat that is
  discarded in the middle of a cell could reach the remainder, and such a
  cell is not written. No run tells this change apart at the pins.
* ``release_arbiter`` line 127, ``read_last`` with ``pick_valid``
  inverted. No input that shows it has been found.

7.3 Fault found
---------------

In ``short_reset`` a request and beat 0 of a cell are sent in every cycle
from ``QUIET_TIME`` - 10 cycles after the core reset until ``rob_ready``
rises. ``NOT_READY_DISCARDS`` then read 72 at cycle 2623, and the model
expected 74. A trace of the discard flags showed that the two accesses not
counted were not those of the last cycle before the rise, as first
thought, but a request and a beat presented in the first cycle after
``core_rst_n`` rose, while the block's synchronized reset still held the
discard flags clear. The interface document (section 6) now states that
accesses are counted from the first cycle after ``core_rst_n`` rises, and
the flags no longer have a reset. With that change every run passes,
``short_reset`` included, and the mutant check runs on the tree as it
stands.

7.4 Mutants on the tree
-----------------------

After the fix of section 7.3 the mutant check was run on every level of
the tree at commit 0b66bb2 (``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants -j 6``). The following table gives the scores.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - ``rob_scheduler``
     - 30 of 30
     - 20 of 20
     - none
   * - ``rob_slice``
     - 29 of 30 (1 set aside)
     - 18 of 20 (2 proved equivalent)
     - ``cell_writer`` line 93, ``release_arbiter`` line 127,
       ``crc32_check`` line 91 (section 7.2)
   * - ``rob_top``
     - 30 of 30 (1 proved equivalent)
     - 19 of 20
     - ``egress_port`` line 128, ``!egr_valid`` stuck at 0 in the output
       load of slice 2

8. Coverage
===========

The coverage check of sign-off counts the RTL lines and branches of a
level that the twelve runs reach together, with the instances of a module
counted as one. A level passes at 90% of its lines and 90% of its
branches. The partitions are measured where they stand in ``rob_top``, as
``dut.u_scheduler`` and the four slices. Every figure below comes from
``signoff run signoff/LEVEL.toml --only design,bench,coverage -j 4 --out
build/signoff/cov_LEVEL``, and the points not reached are listed in
``coverage/uncovered.txt`` of that folder.

8.1 Points added to the runs
----------------------------

The first runs, on the bench before the phases below, passed on every
level. The points that they did not reach were the scan arm of the reset
synchronizer in every level, and the arms that hold ``REQUEST_OVERFLOWS``,
``INGRESS_COLLISIONS`` and ``NOT_READY_DISCARDS`` at 0xFFFF. The interface
document (section 7.2) says that status counters stop at 0xFFFF, so two
runs now drive three of them to that value (section 3):

* ``core_reset`` ends with ``QUIET_TIME`` 11,200 and a core reset, after
  which six accesses are presented in every cycle until ``rob_ready``
  rises, more than 67,000 in all.
* ``ingress_errors`` ends with two bad requests and four beats for one
  slice in every cycle, so it counts two overflows and three collisions
  per cycle. It takes about 32,800 cycles to reach 0xFFFF in
  ``REQUEST_OVERFLOWS``, and the counters are read while the events go
  on.

With these phases ``core_reset`` ran 15,268 cycles and ``ingress_errors``
35,259, and the twelve runs took 10.6 s of Verilator wall time together
(``cov_rob_top``, four runs at a time). The phases were also run, outside
sign-off, on a copy of the RTL in the build folder in which the three
counters wrap instead of stopping. ``core_reset`` failed because
``NOT_READY_DISCARDS`` read 1,676, and ``ingress_errors`` because
``INGRESS_COLLISIONS`` read 33,174 and ``REQUEST_OVERFLOWS`` 322, where
65,535 was expected in each.

8.2 Exclusions
--------------

One point is excluded, in the ``[[coverage.exclude]]`` tables of the three
sign-off configurations. The following table gives it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Module
     - Point
     - Reason
   * - ``reset_sync``
     - ``scan_en ? scan_rst_n : release_stage``, the scan arm
     - The arm is taken only while ``scan_en`` is high. No functional run
       raises ``scan_en``, because the flow swaps in scan flops after
       synthesis, so in shift the RTL and the netlist differ, and the
       interface document gives the block no function in shift.

8.3 Results
-----------

The following table gives the figures of each level before the phases of
section 8.1 were added and with them.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Level
     - Lines
     - Branches
     - Run
   * - ``rob_scheduler``
     - 100% (380 of 380)
     - 98.2% (109 of 111)
     - first run
   * - ``rob_scheduler``
     - 100% (379 of 379)
     - 100% (109 of 109)
     - ``cov_rob_scheduler``
   * - ``rob_slice``
     - 100% (317 of 317)
     - 99.2% (132 of 133)
     - first run
   * - ``rob_slice``
     - 100% (316 of 316)
     - 100% (131 of 131)
     - ``cov_rob_slice``
   * - ``rob_top``
     - 99.5% (839 of 843)
     - 98.6% (291 of 295)
     - first run
   * - ``rob_top``
     - 100% (842 of 842)
     - 100% (293 of 293)
     - ``cov_rob_top``

The first runs used the same command and folders on the bench without the
phases of section 8.1, and the runs named in the table have since replaced
them. The exclusion takes one line and two branches out of each count.
Sign-off also leaves out 10 points in constant functions, or in code that
constants switch off, in ``rob_slice`` and ``rob_top``.

8.4 Mutants with the added phases
---------------------------------

The mutant check was run again on the bench with the added phases
(``signoff run signoff/LEVEL.toml --only design,bench,mutants -j 6 --out
build/signoff/cov_LEVEL_mut``). The following table gives the scores,
which equal those of section 7.4 with the same survivors.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``rob_scheduler``
     - 30 of 30
     - 20 of 20
   * - ``rob_slice``
     - 29 of 30 (1 set aside)
     - 18 of 20 (2 proved equivalent)
   * - ``rob_top``
     - 30 of 30 (1 proved equivalent)
     - 19 of 20

9. Scan shift and four-state checks
===================================

9.1 Scan shift simulation
-------------------------

The sign-off command does not trace scan chains, so every level's chains
are shifted in simulation with ``make scan-sim LEVEL=NAME``. The script
reads the level's database (``SCAN_DB``, by default the level's
``6_final.odb``), writes its netlist with OpenROAD and traces each chain
from ``scan_in[n]`` through SI and QN to ``scan_out[n]``, across buffers
and inverters. At ``rob_top`` the trace enters a partition at its
``scan_in[n]`` pin and adds the partition's chain n, which is traced from
the partition's own database (``SCAN_SLICE_DB``, ``SCAN_SCHEDULER_DB``).
Every SDFH flop inverts, because it has only QN, so the trace also gives
the parity of each chain. A chain with no single successor at some point,
or a scan flop on no chain, fails the run.

The netlist is simulated in Verilator. The standard cells are modelled
from the ASAP7 SS Liberty (LVT, RVT and SLVT) read by Yosys, the clock
gates by a latch that is open while CLK is low followed by an AND, and the
macros by the project's own models. The testbench holds both resets
inactive and ``scan_en`` high, and runs ``core_clk`` and, at the top,
``ring_clk`` from one source. Four patterns are shifted into every
``scan_in``, each for the longest chain plus 40 cycles: zeros, a walking
one, alternating ones and zeros, and random bits. The walking one enters
chain n 3n cycles into its phase and the random bits differ from chain to
chain, so two chains crossed in the netlist cannot pass. From the
end of the first chain length on, every ``scan_out`` sample must equal
the bit shifted in exactly one chain length earlier, inverted where the
chain inverts. The length measured from the walking one must equal the
traced length.

The following table gives the chains of the placed databases of runs
slice-4, scheduler-4 and rob_top-4, from ``make scan-sim`` on copies of
them. Every chain passed with no mismatch.

.. list-table::
   :header-rows: 1
   :widths: 18 32 32 18

   * - Level
     - Chains and length (flops)
     - Inverting chains
     - Wall time
   * - ``rob_slice``
     - 0 to 7: 428
     - none
     - 70 s
   * - ``rob_scheduler``
     - 0, 1, 2, 4, 5, 6: 502. 3, 7: 503
     - 3, 7
     - 127 s
   * - ``rob_top``
     - 0, 3: 2,419. 1, 2, 4, 5, 6: 2,418. 7: 2,805
     - 0, 3, 7
     - 324 s

The routed databases of runs slice-10, scheduler-6 and rob_top-6 gave the
same chains and passed with no mismatch (``make scan-sim`` for each
level: 59 s, 113 s and 301 s).

In those runs a top chain held 204 or 205 of the top's own flops (590 on
chain 7), then the scheduler's chain and the four slices' chains. The top's
chains have since been split: chains 0 to 7 run through the partitions only,
as the RTL wires them, and the top's own flops form chains 8 to 12 (chain 12
for ring_clk). The simulation traces both arrangements, and fails on a chain
that mixes clocks or puts a top flop ahead of a partition. Most of the wall
time is the Verilator build, which runs on four threads.

``make scan-sim-test`` opens the SI pin of the hundredth flop of chain 2
in a copy of the ``rob_slice`` database (``tests/cases/scan_break_chain.tcl``).
The following table gives the outcome of its three runs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Outcome
   * - Good database
     - Pass
   * - Broken copy, its own trace
     - Fails. The trace reports chain 2 open after 99 flops, and the
       shift fails chain 2.
   * - Broken copy, lengths of the good trace
     - Fails on chain 2 alone, with no walking one seen and 1,186
       mismatches. The other seven chains pass.

9.2 Four-state check
--------------------

``make xcheck`` runs ``rob_xcheck_tb`` on the RTL of ``rob_top`` in Icarus
(``iverilog -g2012``), with the macro models and the clock gate model of
section 9.1. Every input starts unknown except the clocks, the resets and
``scan_en``, which is a static test pin and is held low. ``scan_in`` stays
unknown throughout, because only shift reads it. Both resets are asserted
from time zero. Two core cycles before ``core_rst_n`` is released after 32
cycles, the valids of the link groups, requests and credits are driven
low and ``egr_ready`` high. The fields that these valids qualify stay
unknown while their valid is low. ``ring_in_valid`` is driven low after 8
``ring_clk`` cycles and ``ring_rst_n`` is released one cycle later.

After the release every output is sampled at each falling edge of its
clock for 800 core cycles. Once ``rob_ready`` is high the bench returns 16
credits for every local queue, sends 48 requests on port 0, sends each
granted cell on link group 0 ten cycles after its grant, and makes three
ring reads. The check fails on any unknown or floating sample, if
``rob_ready`` never rises, and if no grant, egress beat or ring flit is
seen.

``make xcheck-gate`` runs the same bench on the synthesized netlists of
the three levels with the cell models of section 9.1. These netlists carry
plain flops, because scan flops are put in after the floorplan.

The following table gives the outputs checked and the outcome on the RTL
of this tree and on the netlists of runs rob_top-4, slice-4 and
scheduler-4. ``rob_ready`` rose 163 cycles after the release in both, and
48 grants, 192 egress beats and 6 ring flits were seen. The RTL run took
10 s and the gate run 75 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Output
     - When checked
     - Samples
     - Unknown (RTL, gates)
   * - ``rob_ready``, ``gnt_valid``
     - every cycle
     - 800 each
     - 0, 0
   * - ``egr_valid``
     - every cycle
     - 3,200
     - 0, 0
   * - ``ring_out_valid``
     - every ``ring_clk`` cycle
     - 186
     - 0, 0
   * - ``scan_out``
     - every cycle
     - 800
     - 0, 0
   * - ``gnt_source``, ``gnt_queue``, ``gnt_slot``
     - ``gnt_valid`` high
     - 48
     - 0, 0
   * - ``egr_first``, ``egr_last``, ``egr_error``, ``egr_queue``,
       ``egr_data``
     - ``egr_valid`` high
     - 192 each
     - 0, 0
   * - ``ring_out_data``
     - ``ring_out_valid`` high
     - 6
     - 0, 0

``make xcheck-test`` runs two cases from ``tests/cases`` beside the bench.
The following table gives their outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Case
     - Fault
     - Outcome
   * - ``xcheck_slice_reset_off``
     - ``u_slice0`` never sees ``core_rst_n``
     - RTL fails (800 unknown samples of ``rob_ready``). Gates fail
       (4,728 unknown samples).
   * - ``xcheck_request_x``
     - ``req_valid[1]`` unknown from 10 cycles after ``rob_ready``
       rises
     - Gates fail (3,084 unknown samples on ``gnt_valid``, ``egr_valid``
       and the grant fields). RTL passes, a listed miss.

The RTL miss comes from the simulator's semantics. An ``if`` whose
condition is unknown takes the ``else`` branch, so an unknown valid is
read as low and never reaches an output. The gate run shows such
unknowns, so it must be run on every netlist that is released.

Icarus 13 is on the path of the development machines. A CI image without
it needs the Debian or Ubuntu package ``iverilog``.

9.3 Limits of these checks
--------------------------

The following points are not checked:

* unknowns during shift, because Verilator has two states. An open SI pin
  reads as 0 and shows as mismatches, as in section 9.1.
* shift with a reset asserted, and capture cycles with ``scan_en`` low.
* hold on the shift paths. The simulation has no delays, and the two
  clocks run from one source. No chain changes clock since the top's own
  flops were given chains of their own.
* more than one reset sequence and one traffic pattern in the four-state
  check, and the gate netlists after scan insertion and repair.


10. B0 revision checks
======================

B0 is made by ECO on the routed A0 database of each level. Its limits are
those of A0 with the two changes in the following table. Clock nets and
the setup uncertainty of 35 ps stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Limit
     - A0
     - B0
   * - Hold uncertainty, every clock and mode
     - 5 ps
     - 10 ps
   * - Max transition, signal nets
     - 150 ps
     - 100 ps

A configuration cannot include the locked limits file of its level and
tighten a key that the file sets, so each level has a B0 limits file
(``signoff/LEVEL_b0.limits.toml``) that restates the locked one with the
two changes. Sign-off times hold with the uncertainty that the SDC sets,
and holds the SDC's uncertainty and transition limit to the limits file.
The B0 constraints (``constraints/LEVEL_b0_func.sdc`` and
``constraints/LEVEL_b0_shift.sdc``) therefore source the A0 files and set
both values again. The B0 configurations (``signoff/LEVEL_b0.toml``) keep
the clock tree, pins, pin order, outline, logic and placement of the
routed A0 database under ``[frozen]``.

10.1 Limits files
-----------------

``make check-b0-limits`` runs ``scripts/check_b0_limits.py``, which reads
each B0 limits file and its locked file with ``tomllib``, applies the two
changes to the locked values and compares the result with the B0 file key
by key. Clock and port entries are compared in order, because the first
entry that matches a clock or port binds. The script prints a ``FAIL``
line for each difference and exits in error on any difference other than
the two changes, on a change that is missing, on a locked value other than
the A0 value of the table above, and on a file that is missing or cannot
be parsed. The target runs in CI as the first step of ``make test`` after
the lock check, and passes only if the three B0 files pass and both bad
inputs fail, each with exactly one ``FAIL`` line.

The following table gives the bad inputs, which are kept in
``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Case
     - Fault
     - Expected ``FAIL`` line
   * - ``b0_limits_changed_period.toml``
     - ``rob_slice`` B0 limits with ``core_clk`` at 1.250 ns
     - ``timing.clock[0].period_ns``
   * - ``b0_limits_hold_unchanged.toml``
     - ``rob_scheduler`` B0 limits with the shift clock's hold
       uncertainty left at 5 ps
     - ``timing.clock[1].uncertainty_ns[0]``

10.2 Instances touched by the ECO
---------------------------------

The ECO may touch at most 5% of the instances of the A0 database.
``make touched LEVEL=NAME`` runs ``scripts/count_touched.py`` on the B0
sign-off run (``build/signoff/NAME_b0.full``) and the A0 run
(``build/signoff/NAME.full``). The touched count is the sum of the
``frozen`` check's figures ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` in the B0 run's ``report.json``. A
resized cell that also moved counts twice, so the sum is an upper bound.
The A0 count is the figure ``placed_cells`` of the A0 run's
``report.json``, which leaves out fill, decap and tap cells. The script
takes that figure only if the A0 run judged the database that the B0
configuration names as its ``[frozen]`` start, by the digests that both
reports list among their inputs. It fails on a share over 5%, on a
``frozen`` check that is missing or judged nothing, and on a figure that
is missing or is not a count.

``make test-touched`` runs the script on three small fabricated reports
in ``tests/cases`` against a fabricated A0 report of 20,000 placed cells
(``touched_a0.json``). The following table gives the cases and their
outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Case
     - Figures
     - Outcome
   * - ``touched_within_limit.json``
     - 301 added, 0 removed, 92 resized, 50 moved
     - passes, 2.21%
   * - ``touched_over_limit.json``
     - 700 added, 12 removed, 240 resized, 90 moved
     - fails, 5.21%
   * - ``touched_missing_figure.json``
     - no ``cells_moved``
     - fails

No B0 database and no B0 sign-off run exist yet, so neither the touched
count nor the B0 configurations have been run on B0 layout.
