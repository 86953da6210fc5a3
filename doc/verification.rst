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
run has a watchdog of 7,000 to 60,000 core cycles and a time limit on every
wait.

The rising edges of a clock are numbered from each transition of its reset
pin, edge 1 being the first rising edge after the transition, as in the
Gerenuk-ROB interface document (section 6). The bench counts them for
``core_rst_n`` and ``ring_rst_n`` and can place a ``core_rst_n`` pulse
anywhere within a cycle, so that it falls and rises between two edges or
spans one or more of them.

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
       ``rob_ready`` is high except where a run sends requests while it is
       low, and never more than 256 ungranted requests for one flow except
       where a run tests the limit. After a core reset the sources request
       again for every ungranted request and every granted cell not yet
       sent, except in ``short_reset`` and ``reset_sweep``.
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
the outcome of every ring frame. The model is reset on edge 3 after
``core_rst_n`` falls, so traffic taken on edges 1 and 2 is dropped as in
the block. Requests and beats sampled while ``rob_ready`` is low are
counted as not-ready discards from edge 1 after ``core_rst_n`` rises, and
not those on the last edge with the pin low.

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
     - ``rob_ready`` stays high on edges 1 and 2 after ``core_rst_n``
       falls and is low from edge 3. Edge 4 is accepted as the late case
       of the synchronizer, which simulation without delays cannot show.
       No grant or egress beat is issued while it is low. It rises more
       than ``QUIET_TIME`` and at most ``QUIET_TIME`` + 200 cycles after
       ``core_rst_n`` rises, and it never falls without a core reset.
       Counted in edges from the last reset edge (edge 5 after the pin
       rises, whether the pin rises in a bench cycle or within one), it
       rises no sooner than ``QUIET_TIME`` + 5 and no later than the last
       edge within ``QUIET_TIME`` + 4 ``core_clk`` cycles plus 6
       ``ring_clk`` cycles (``QUIET_TIME`` + 7 where ``core_clk`` is less
       than four times as fast as ``ring_clk``). A rise after a reset
       that a ring reset overlaps, or around which ``QUIET_TIME`` was
       written, is held to the wide bounds alone and the run prints that
       the window was not checked. The power-on reset is always such a
       case, because ``ring_rst_n`` rises after ``core_rst_n``.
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

The design file lists twelve runs, and the bench check of sign-off runs
them with seed 1. Its design check allows at most twelve runs in that list,
so ``reset_counters``, ``reset_sweep`` and ``reset_rows`` are extra benches
(``[[extra_bench]]``) in the sign-off configurations of all three levels
(section 3.4). The coverage and mutant checks run them with the twelve and
need them to pass with no mutant, and the bench check runs the twelve
alone. Extra benches do not count at a release. CI runs the lock, design,
bench, coverage and mutant checks of every level, and so every run of this
section. The one-port loads of section 3.1, the few-deep loads of section
3.2 and the held-queue loads of section 3.3 run inside ``burst``.

The following table lists the runs of the design file, what each drives
and checks beyond section 2, and the findings of the design review table
that each covers.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Run
     - Stimulus and specific checks
     - Findings
   * - ``workload``
     - One isolated cell per queue, the slices in turn, for the release
       latency (at least half must meet its conditions). Then sustained
       traffic on every queue from both ports with 1% CRC errors. Over a
       window of 2,000 cycles from 400 cycles after the sustained traffic
       starts, the egress rate must reach 870 Gb/s, which is 870 x
       ``period_ns`` / 256 beats per cycle (3.99656 at 1.176 ns). The
       grants in the window are printed.
     - throughput
   * - ``core_reset``
     - ``QUIET_TIME`` 300, ``SLOT_CAP`` 20 and ``THROTTLE`` 10 are written,
       then a 10-cycle core reset in mid-traffic with the reset accesses
       described below. While ``rob_ready`` is low after the pin has
       risen, two requests, two stale cells and credits are sent (credits
       ignored). In the first ready cycle a request, a cell into an
       unreserved slot (4 slot discards) and the first credits are sent.
       Local queue 0 of each slice has one place, so a lost or extra
       credit stalls or overdraws it. The settings are read back after the
       reset and the quiet time is measured. After the first drain every
       status register must read the model's count exactly, with 16
       not-ready discards. Then ``QUIET_TIME`` 11,200 and a 4-cycle core
       reset, after which both request ports and all four link groups (one
       per slice) present an access in every cycle until ``rob_ready``
       rises. ``NOT_READY_DISCARDS`` must then read 0xFFFF.
     - R6, C3, C4
   * - ``short_reset``
     - With ``SLOT_CAP`` 0, eight flows are filled 40 deep, then a 2-cycle
       core reset with the reset accesses described below. From ``QUIET_TIME`` - 10 cycles after the reset until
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
       must leave ``rob_ready`` high and the traffic checked. A frame
       whose header is taken on edge 6 of ``ring_clk`` after ``ring_rst_n``
       rises, the first edge on which the ring logic runs, must read the
       default ``SLOT_CAP``. Every setting must then read its default and
       the status count must survive.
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
     - Three rate patterns follow one another. Two requests per cycle go
       to random flows for 100 cycles, then 300 requests go to port 0
       alone at one a cycle, and then two requests per cycle go to 16 deep
       flows for 400 cycles. Each pattern must hold a grant in every cycle
       of its window (section 4). Then eight directed rounds (section 1.3)
       with every grant checked for its exact order: from all queues, 4
       queues, 8 queues, 2 queues and one queue, with 2 to 32 sources a
       queue and 1 to 3 requests a flow. Four rounds place the pointer's
       own source and the source just before it in each queue. Then every
       one of the 1,024 flows gets one request on its own, which must be
       granted exactly once before the next is sent. Then the three
       one-port loads of section 3.1, the six few-deep loads of
       section 3.2 and the two held-queue loads of section 3.3 run in
       turn. Last, with ``THROTTLE``
       255, two directed rounds give every queue two requests from one
       source and then one from each of two adjacent sources. The lone
       source must be granted in every cycle of its round, and in the
       second round the pointers often put one source first in consecutive
       queues.
     - R1, C2, L1
   * - ``refill``
     - With ``SLOT_CAP`` 0, 64 flows of port 0 (every source in local
       queues 2 to 5 of slices 0 to 3) are filled seven deep, which leaves
       each deep flow at a local count of three with four requests in the
       macro, and the 16 flows of port 0 in queue 6 (the spill queue) three
       deep. Grants then resume, and from the first grant port 0 sends one
       request a cycle to a flow at a local count of three by the estimate
       of section 4, so that it spills. The deep
       flow that its queue's source pointer reaches next goes first, then
       the spill queue. Four refills wait, and the deep flows granted after
       them are left at a local count of one with no refill. After 45
       grants ``SLOT_CAP`` is 0 for 100 cycles, in which the requests raise
       the spill queue's flows back to three. When grants resume, the deep
       flows at one are emptied and post a refill at almost every grant
       while the raised flows spill again, so each port's refill queue
       fills and its G1 mask closes until no flow is left at three. A
       scratch probe in the scheduler (run refill-probe-1) counted, at
       seed 1, 39 and 35 cycles with eight refills waiting on ports 0
       and 1, 42 and 39 with the mask closed, and 146 and 138 with seven
       spill entries waiting. No
       request goes to a deep flow at one or to a flow with a refill
       waiting or in flight. After 200 cycles of this, half of port 0's
       requests go to the flow of the oldest refill that the estimate has
       in flight, whatever its queue, and the others to the deep flows, for
       300 cycles. Then, with ``SLOT_CAP`` 0, one flow of port 1 gets 259
       requests, another flow of the same queue exactly 256, and two
       requests go to bad queue numbers. Grants resume, and one flow of
       port 1 gets 420 requests at one per cycle while its queue drains at
       one cell in four cycles, so it passes its limit while it is
       granted. The flow given 256 must be granted 256 times, the flow
       given 259 from 256 to 258 times, and ``REQUEST_OVERFLOWS`` must
       equal the requests presented less the grants. The spill and cancel
       patterns are then repeated on port 1, with the same flows of port
       1. Last, twelve flows of port 1 are filled 20 deep with
       ``SLOT_CAP`` 0, and while they are granted port 1 requests another
       flow in each of 400 cycles. Those requests may cancel no other
       flow's refill, so the twelve flows must be granted in full before
       the 400 requests have been sent. Then, with ``SLOT_CAP`` 0, six
       flows of port 1 and six of port 0 get 255 to 260 requests each,
       one flow at a time, and one flow of each port is taken to ``M`` =
       255, granted once and refilled, and spilled onto ``M`` = 253. Each
       flow's grants and its step of ``REQUEST_OVERFLOWS`` must equal
       exactly what the rule of the design specification (section 3.1)
       gives, where the reference model allows a range.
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
       collisions), a stray beat, a cell with a gap after beat 1, one with
       a beat of another slot and one with a gap right after beat 0 (8 slot
       discards in slice 2), a cell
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

The reset accesses of ``core_reset`` and ``short_reset`` are sent around
their first core reset. While ``core_rst_n`` is low from edge 3 after its
fall, a request is sent in every cycle, a granted cell is sent again and
credits are returned to local queue 0 of every slice. A request and a beat
are sent on the last edge with the pin low and on edges 1, 5 and 6 after
the pin rises. Edge 5 is the last on which the logic is in reset and edge
6 the first on which it runs. Only the accesses after the rise are counted
in ``NOT_READY_DISCARDS``.

3.1 One-port loads
------------------

The one-port loads load one request port with deep flows, where the
scheduler's counter macro read port limits the grant rate. They are run by
``burst`` after its other phases, and each also alone by ``+test=NAME``
outside sign-off. Each load writes ``THROTTLE`` 16, gives every queue 32
credits and one more for each cell that leaves, and holds ``egr_ready``
high. Port 0 sends one request in every cycle. The backlog builds for 800
cycles at ``SLOT_CAP`` 0, and ``SLOT_CAP`` is then written to 32. The
window is the 3,000 cycles from 300 cycles after that write has been
carried out, and it must hold a grant in every cycle. The egress rate over
the window is printed too. Each cell is sent with a good CRC in the 8th
cycle after its grant was on the grant pins. Where a cell of the same
slice is still on the link groups then, it is sent in the first cycle
after that cell, so that no two link groups address one slice, and the
run prints how many cells went late. The following table gives the flows
of each load, all of them flows of port 0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Load
     - Requests
   * - ``one_port_deep``
     - Sources 0 to 15 to local queue 0 of each slice. A flow that holds
       60 ungranted requests is skipped.
   * - ``one_port_mixed``
     - Every other request to the flows of ``one_port_deep``. The others
       are single requests to the other seven queues of those flows'
       counter rows (``{source, queue[5:3]}``).
   * - ``one_port_spread``
     - Every queue. A flow that holds 8 ungranted requests is skipped.

3.2 Few-deep loads
------------------

In the few-deep loads four deep flows, one queue in each slice, share the
grants in turn. Each flow is granted every fourth cycle, sooner than a
refill posted when its local count reaches 0 can write, so the grant rate
rests on the early refill of the design specification (section 3.1). The
loads are run by ``burst`` after the one-port loads, and outside sign-off
``+test=few_deep`` runs the first three loads of the table below and the
pair load, and ``+test=few_deep_half`` the other three.

Each load writes ``THROTTLE`` 255 and ``SLOT_CAP`` 0, gives every queue 32
credits and one more for each cell that leaves, and holds ``egr_ready``
high. Its four flows get 150 requests each, in turn at one request per
port and cycle, and ``SLOT_CAP`` is then written to 32. The window is the
400 cycles from 40 cycles after the first grant, and it must hold a grant
in every cycle. Cells are sent as in the one-port loads, and the egress
rate over the window and the cells sent late are printed.

The flows are of local queues 0, ``QUEUES_PER_SLICE`` - 1,
``QUEUES_PER_SLICE`` / 2 and 1 of slices 0 to 3 (queues 0, 15, 20 and 25
at 8 queues per slice, 0, 31, 40 and 49 at 16). Each therefore lies in
its own counter row, and the queue round-robin takes the four slices in
turn. The following table gives the sources of each load and the
requests sent while the backlog is granted.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Load
     - Sources
     - Requests during the grants
   * - ``few_deep``
     - Source 5 for every flow
     - none
   * - ``few_deep_sources``
     - Sources 5 to 8, one flow each
     - none
   * - ``few_deep_ports``
     - Source 5 for the flows of slices 0 and 2, source 21 (source 5 of
       port 1) for those of slices 1 and 3
     - none
   * - ``few_deep_half``
     - as ``few_deep``
     - The same flows in turn, on a random half of the cycles of each
       port, until the backlog's 600 grants are made
   * - ``few_deep_half_sources``
     - as ``few_deep_sources``
     - as ``few_deep_half``
   * - ``few_deep_half_ports``
     - as ``few_deep_ports``
     - as ``few_deep_half``

The pair load follows ``few_deep_ports`` and has no window. Source 5 of
port 0 gets 150 requests for each of the first two flows (queues 0 and
``QUEUES_PER_SLICE`` + ``QUEUES_PER_SLICE`` - 1), so the two are granted in
alternate cycles until their queues reach ``SLOT_CAP``. A grant that
empties a flow's local count then meets the early refill posted by the
flow's previous grant in the macro's read stage, and the drain checks
that every request is granted. Two slices cannot release a cell per
cycle, so the pair load has no rate check.

3.3 Held-queue loads
--------------------

In the held-queue loads the read port of port 0's counter macro is shared,
at the one-port peak of the design specification (section 3.1), by the
refills of four deep flows that take the grants in turn and by spills to
the flows of a queue that cannot be granted. They are run by ``burst``
after the few-deep loads, and outside sign-off as ``+test=held_queue``
(requests in turn) and ``+test=held_queue_random`` (requests drawn at
random).

Each load writes ``THROTTLE`` 255 and ``SLOT_CAP`` 0, gives every queue 8
credits and one more for each cell that leaves, and holds ``egr_ready``
high. The held queue, local queue 3 of slice 3 (queue 27 at 8 queues per
slice, 51 at 16), gets no credit. Port 0 builds the backlog at one request
a cycle: 250 rounds of one request to each of source 13's four deep flows,
of local queues 5, ``QUEUES_PER_SLICE`` - 1, 2 and 2 of slices 0 to 3
(queues 5, 15, 18 and 26 at 8 queues per slice, 5, 31, 34 and 50 at 16),
the first 60 rounds each followed by one request to each of the eight
held flows (sources 11, 9, 3, 1, 13, 8, 12 and 5 of the held queue).
``SLOT_CAP`` is then written to 32. The held queue is granted until it
holds 32 slots, and its cells arrive and never leave. From then on port 0
requests the eight held flows in every cycle, in turn or drawn at random,
passing over a flow that holds more than 220 ungranted requests, and never
the deep flows. The window is the 400 cycles from 40 cycles after the held
queue reached 32 slots, and it must hold a grant in every cycle. After it
each deep flow must still hold more than 40 requests. Cells are sent as in
the one-port loads, and the egress rate over the window and the cells sent
late are printed.

The held-row loads, ``+test=held_rows`` (requests in turn) and
``+test=held_rows_random`` (drawn at random), are the held-queue load with
32 held flows in two held queues, local queue 7 of slice 2 and local queue
1 of slice 1 (queues 23 and 9 at 8 queues per slice, 39 and 17 at 16).
Sources 12, 13, 5, 9, 3, 11, 0, 2, 10, 7, 4, 8, 15, 6, 1 and 14 each have
a flow to both, taken in that order, the first held queue before the
second. The deep flows are source 7's, of local queues 7, 4, 3 and 4 of
slices 0 to 3 (queues 7, 12, 19 and 28 at 8 queues per slice, 7, 20, 35
and 52 at 16), so source 7's held flows share counter rows with its deep
flows of slices 1 and 2. The backlog is 250 rounds to the deep flows, the
first 30 each followed by one request to each held flow. Both held queues
get no credit, and the window opens 40 cycles after both reached 32
slots. ``+held_row_flows=N`` (an even number from 4 to 32) keeps the
first N held flows of that order. They run outside sign-off and CI, by
``make held-rows`` on scratch builds (``scripts/held_rows.sh``) at 8 and
16 queues per slice, because the in-turn load fails on this RTL (section
7.5).

3.4 Extra benches
-----------------

``reset_counters``, ``reset_sweep`` and ``reset_rows`` are the plusargs of
the extra bench of each sign-off configuration, which builds the same
``rob_tb`` with ``rob_top``. The following table lists them in the form of the table
above.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Run
     - Stimulus and specific checks
     - Findings
   * - ``reset_counters``
     - ``QUIET_TIME`` 48 is written. A ``core_rst_n`` pulse is placed
       after each status counter's event, at distances from four edges
       before to six edges after it, falling and rising between two edges,
       over one edge or over three. The events are a collision of two
       link groups, a beat that continues no cell and a bad queue number
       on each port, then a request and a beat while ``rob_ready`` is low,
       then a released cell with a bad CRC. After each pulse, once
       ``rob_ready`` is high and two ring transfers have passed, every
       status register must read the model's count. The cell with a bad
       CRC is offered while ``egr_ready`` is low, because ``egr_valid``
       may not wait for ``egr_ready``.
     - status counters across a core reset
   * - ``reset_sweep``
     - ``QUIET_TIME`` 40 and ``SLOT_CAP`` 6 are written. Against traffic,
       12 pulses of ``core_rst_n`` within a cycle (falling at eight places
       across the cycle, some over one edge) are followed by 4 core resets
       of two to six cycles. After each, a directed round over all queues
       (section 1.3) must be granted in the exact order from the source
       pointers' reset positions, and then one request from every source
       and to every queue must be granted within 800 cycles.
     - R6, reset on clock edges
   * - ``reset_rows``
     - With ``SLOT_CAP`` 0, each request port gives two flows of one
       source in one counter row (``{source, queue[5:3]}``, two random
       fields) twelve requests each, so that each flow holds ten in the
       counter macro and the last macro read of the port is of that row.
       After a 4-cycle core reset, with no backlog sent again, the first
       flow gets four requests, so that it spills into the row while the
       row's flag is low, and the second flow gets one. With ``SLOT_CAP``
       at 32 exactly these ten requests must be granted, then random
       traffic follows.
     - counter rows across a core reset

3.4 Late partition resets
-------------------------

``make reset-skew`` builds its own Verilator model of the bench with a
case from ``tests/cases`` that forces the ``core_rst_n`` pins of
``u_scheduler`` and ``u_slice0`` to ``u_slice3`` to a transport-delayed
copy of ``core_rst_sync_n``, while the top's own registers stay on the net.
The sign-off bench may not reach inside the design, so this target is
separate. It runs ``reset_sweep`` at each delay and seed, and fails if any
run fails or if the force did not hold the partitions' pins back. The
following table gives the two targets.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - Target
     - RTL
     - Delays and seeds
     - Where and outcome
   * - ``make reset-skew``
     - this tree
     - 0, 0.60, 1.10 and 1.17 ns, seeds 1 to 8
     - CI (``make test``), must pass
   * - ``make reset-skew-test``
     - commit 826754a, whose reset was asserted between clock edges
     - as ``make reset-skew``
     - outside CI, must fail

4. Figures
==========

Every run prints ``FIGURE cycles`` and, where the release latency was
checked, ``FIGURE release_latency_max``. Figures that are not whole
numbers are printed with four decimals. The following table lists the
other figures and their bars.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - Figure
     - Bar
   * - ``workload``
     - ``egress_beats_per_cycle``
     - 870 x ``period_ns`` / 256 (3.99656 at 1.176 ns)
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
     - 1.0000 each (a grant in every cycle of the window)
   * - ``burst``
     - ``single_source_grants_per_cycle``
     - 1.0000 (a grant in every cycle of the one-source round)
   * - ``burst``, and each one-port load alone
     - ``one_port_deep_grants_per_cycle``,
       ``one_port_mixed_grants_per_cycle``,
       ``one_port_spread_grants_per_cycle``
     - 1.0000 each
   * - ``burst``, and each one-port load alone
     - ``NAME_egress_beats_per_cycle`` for each load
     - none
   * - ``burst``, ``few_deep`` and ``few_deep_half``
     - ``NAME_grants_per_cycle`` for each few-deep load
     - 1.0000 each
   * - ``burst``, ``few_deep`` and ``few_deep_half``
     - ``NAME_egress_beats_per_cycle`` for each few-deep load
     - none
   * - ``burst``, ``held_queue`` and ``held_queue_random``
     - ``NAME_grants_per_cycle`` for each held-queue load
     - 1.0000 each
   * - ``burst``, ``held_queue`` and ``held_queue_random``
     - ``NAME_egress_beats_per_cycle`` for each held-queue load
     - none
   * - ``held_rows`` and ``held_rows_random``
     - ``NAME_grants_per_cycle``
     - 1.0000
   * - ``held_rows`` and ``held_rows_random``
     - ``NAME_egress_beats_per_cycle``
     - none
   * - ``refill``
     - ``refill_queue_peak_estimate``,
       ``refill_queue_full_cycles_estimate``,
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

The following table gives the window of each grant rate of ``burst``. The
windows leave out the start of the grants and the drain, in which the last
requests may sit in a few flows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Window
   * - ``burst_grants_per_cycle``
     - The 100 cycles from the first grant of the two-port burst
   * - ``one_port_grants_per_cycle``
     - The 300 cycles from the first grant of the 300 one-port requests
   * - ``deep_backlog_grants_per_cycle``
     - The 350 cycles from the 50th of the 400 cycles of deep backlog
   * - One-port loads
     - The 3,000 cycles from 300 cycles after ``SLOT_CAP`` is written to 32
       (section 3.1)
   * - Few-deep loads
     - The 400 cycles from 40 cycles after the load's first grant (section
       3.2)
   * - Held-queue and held-row loads
     - The 400 cycles from 40 cycles after the held queue, or both held
       queues, reached 32 slots (section 3.3)
   * - ``single_source_grants_per_cycle``
     - The 2 x ``QUEUES`` cycles from the first grant of the one-source
       round, which has two grants for every queue

The three ``refill`` figures are estimates. They come from the counter rules
of the design specification (section 3.1) run on the requests and grants
at the pins, with a refill read taking the read port in a cycle without a
spill and writing back two cycles later. That order of reads is the one
the scheduler had before its spill queue, which now lets a refill read
ahead of waiting spills, so the estimate gives more waiting refills than
the scheduler holds. In the estimate a grant posts a
refill when the flow's own excess is nonzero, no refill of the flow waits
or is in flight, and the grant leaves the local count at 0, or at 1 while
fewer than four refills of the port wait at the start of the cycle. The
refill adds its amount to the local count as it stands when it writes.
That is the rule by which the scheduler posts, on the map bit of the
flow's own field (Gerenuk-ROB scheduler RTL, section 2.4). A spill raises
the excess at its request, which stands for the scheduler's count of a
spill still in flight. The estimate counts a cancelled refill out of the
queue at once, while the scheduler's queue keeps its entry until the
head passes it. ``refill_queue_peak_estimate`` counts the
refills of port 0 that wait or are in flight, and
``refill_queue_full_cycles_estimate`` the cycles in which eight of them
wait, which is a full refill queue. The estimate runs on the grants at the
pins, so it sees only the grants that the scheduler's G1 mask let through,
but it does not model the mask. The figures show what the pattern drives,
and they are not observed inside the RTL.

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
   * - Status counters and the ring reset
     - They count in the core domain and keep their counts through a ring
       reset alone.
   * - Data flit of a write
     - Returned unchanged. The data flit of a frame with ``error`` set is
       not checked.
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
* values of ``QUEUES_PER_SLICE`` other than 8, 12 and 16 (section 7.3),
* the exact cycle in which grants resume after a throttled source's cell
  arrives, which the interface document does not give (section 5),
* the late cases of the reset synchronizers (``rob_ready`` falling on edge
  4, an arrival on edge 1 after the rise not counted), which cannot occur
  in RTL or in gate simulation without delays,
* ``REQUEST_OVERFLOWS`` across a core reset pulse with a flow past 256
  requests (``reset_counters`` uses bad queue numbers only),
* partition reset delays of a core period or more, and gate-level runs of
  ``reset_counters`` and ``reset_sweep``,
* the ``rob_ready`` window after the power-on reset, after a reset that a
  ring reset overlaps and around a ``QUIET_TIME`` write (section 2), and a
  core reset with ``ring_rst_n`` held low or ``ring_clk`` stopped, after
  which the block must stay not ready,
* the late bound of the ``rob_ready`` window at seed 1: a scratch copy
  whose ``rob_ready`` rises one cycle late passes every reset run at seed
  1 and fails ``reset_counters`` at seeds 3 to 6 and ``reset_sweep`` at
  seed 3, because whether a rise falls on the last edge depends on the
  clock phases (run ready-window-1),
* status reads in the first two transfers after a core reset, which the
  integration notes let show values from before the reset; the bench
  reads status exactly only once traffic has stopped.

The refill queue, the G1 mask of a port whose refill queue is full and
the cancellation of refills in flight are driven only through patterns at
the ports. The pins show neither the queue's depth nor the mask, so the
sign-off bench prints estimates, and the RTL's queues and masks were read
only in scratch copies of the bench (section 7.1). A mask that never
closes is caught only through the refills that a full queue then loses,
whose flows the drain of ``refill`` finds ungranted (section 7.1.2). The
few-deep windows count
grants only. A flow that misses its turn while another flow takes the
cycle passes, and is seen only in the cells sent late. Outside the directed phases of
``credit_starve`` and ``slot_rewrite`` the ``SLOT_CAP`` and ``THROTTLE``
checks are necessary conditions (section 1.2), so a block that stays a few
cycles over a limit inside its own arrival delay is caught only there. The exact grant order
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

The rate checks and the reset checks were each run on the bench of their
own commit, and the records of run bench-rates-1 (grant and egress rate
checks at one grant per cycle) and run bench-reset-1 (reset runs on the
edge-aligned reset synchronizer) give them in full. This section gives
their results with the bench and the RTL of each. The scheduler RTL of
commit 826754a sustained less than one grant per cycle with deep flows
on one port, that
of commit b53844e posts a refill when a grant leaves the flow's local
count at 0 and asserts and releases the reset on clock edges, and that of
commit fb59b4a posts a refill only when the flow's own field map bit is
also high. The RTL of commit 9df723d, which this tree holds, also posts a
refill when a grant leaves the local count at 1 while fewer than four
refills of the port wait (section 7.1.1). Neither record runs the reset
runs, the coverage check or the mutant check on the RTL of commit
fb59b4a.

7.1 Rate checks
---------------

The bench of commit 9b3dfb7 was built outside sign-off with the Verilator
command that sign-off logs, in copies of the tree with each RTL and
``QUEUES_PER_SLICE`` 8 or 16, and run with seeds 1 to 5 (run
bench-rates-1, sections 3 and 5, the latter "After the field maps"). The
following table gives the grants per cycle of each one-port load run
alone, over the five seeds.

.. list-table::
   :header-rows: 1
   :widths: 19 11 26 26 18

   * - Load
     - Queues per slice
     - 826754a
     - b53844e
     - fb59b4a
   * - ``one_port_deep``
     - 8
     - 0.9873 to 0.9930, 5 of 5 fail
     - 1.0000, 5 of 5 pass
     - 1.0000, pass
   * - ``one_port_deep``
     - 16
     - 0.9777 to 0.9930, 5 of 5 fail
     - 1.0000, 5 of 5 pass
     - 1.0000, pass
   * - ``one_port_mixed``
     - 8
     - 0.8647 to 0.8950, 5 of 5 fail
     - 0.9757 to 0.9793, 5 of 5 fail
     - 1.0000, pass
   * - ``one_port_mixed``
     - 16
     - 0.8740 to 0.8903, 5 of 5 fail
     - 0.9753 to 0.9820, 5 of 5 fail
     - 1.0000, pass
   * - ``one_port_spread``
     - 8 and 16
     - 1.0000
     - 1.0000
     - 1.0000, pass

On the RTL of commit b53844e ``one_port_mixed`` misses because every grant
that empties a single-request flow in a flagged row posts a refill that
finds an empty field. The field maps of commit fb59b4a remove these
refills. ``one_port_spread`` and the ``burst``, ``one_port`` and
``deep_backlog`` windows gave 1.0000 on both earlier RTLs, so they do not
tell them apart. A copy of the bench that writes ``THROTTLE`` 1 before
those three windows (commit b53844e, 8 queues per slice, seed 1) failed
all three, at 0.9000, 0.5100 and 0.5086 grants per cycle.

The following table gives ``workload``'s egress rate over its window in
beats per cycle, over seeds 1 to 5, against the bar of 3.99656. The block
granted in every cycle of the window in all twenty runs on the two earlier
RTLs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Queues per slice
     - 826754a
     - b53844e
     - fb59b4a
   * - 8
     - 3.9990 to 4.0000, 5 of 5 pass
     - 3.9980 to 3.9990, 5 of 5 pass
     - 3.9980 to 3.9990, 5 of 5 pass
   * - 16
     - 3.9930 to 3.9990, seeds 1 to 4 fail
     - 3.9950 to 4.0000, seed 3 fails (3.9950)
     - 3.9950 to 4.0000, seed 3 fails (3.9950, 869.66 Gb/s)

On the RTL of commit fb59b4a at seed 1 and 8 queues per slice, ``burst``
with its three one-port loads, ``refill``, ``full_slice``,
``credit_starve``, ``egress_stall``, ``slot_rewrite``, ``crc_burst`` and
``ingress_errors`` passed. The reset runs were not part of that build.

The ``refill`` run on the RTL of commit b53844e gave
``refill_queue_peak_estimate`` 8 to 9 with the estimate of that time,
which posted by row flags. On the RTL of commit fb59b4a the same estimate
gave 52 to 68, more than the eight entries of a port's refill queue,
because it posted for the single-request flows of the deep flows' rows.
The estimate now posts by the flow's own excess (section 4). The following
table gives both estimates on the RTL of commit fb59b4a, seeds 1 to 3
(run workload-q16-trace, section 5).

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Figure
     - Queues per slice
     - Row flag
     - Own excess
   * - ``refill_queue_peak_estimate``
     - 8
     - 53 to 68
     - 2
   * - ``refill_queue_peak_estimate``
     - 16
     - 52 to 61
     - 2
   * - ``refill_cancels_in_flight_estimate``
     - 8
     - 116 to 148
     - 0
   * - ``refill_cancels_in_flight_estimate``
     - 16
     - 133 to 142
     - 0
   * - Port 1 peak after its spill and cancel patterns
     - 8 and 16
     - 60 to 65
     - 2

The ``refill`` run passed in all twelve runs of the table. A scratch copy
of the bench that read the scheduler's refill queues (16 queues per slice,
seeds 1 to 3) found port 0's queue at one entry at most and port 1's at
five or six over the whole run, never full, and no refill read an empty
field. The estimate put them at two and six. That pattern therefore no
longer drove a full refill queue, and at neither count did the estimate
show a refill cancelled in flight.

Run refill-queue-1 replaced the pattern with the one of section 3. Scratch
copies of the bench read, in every cycle, each port's refill queue count
(``used`` of ``request_counter``), ``port_open`` of ``rob_scheduler`` and
the refills dropped at write-back by a request of their flow, on the RTL of
commit fb59b4a. The following table gives them over seeds 1 to 3, before
and after the change. The values before at 16 queues per slice are those
of run workload-q16-trace, which did not read ``port_open`` or the drops.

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
   * - Cycles with the queue full, port 0
     - 8
     - 0
     - 4 to 5
   * - Cycles with the queue full, port 0
     - 16
     - 0
     - 4 to 6
   * - Cycles with ``port_open`` low, port 0 and port 1
     - 8
     - 0 and 0
     - 23 to 24 and 23 to 28
   * - Cycles with ``port_open`` low, port 0 and port 1
     - 16
     - not read
     - 23 to 25 and 24 to 25
   * - Refills dropped in flight by a request, port 0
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

In every cycle with ``port_open`` low, a flow of that port had a local
count above 0, so the mask held back a flow that G1 could otherwise have
picked. Port 0's queue first filled in cycle 1,202 at 8 and 1,203 at 16
queues per slice at every seed, and no refill read an empty field. At 16
queues per slice the estimate counts more full cycles than the RTL shows,
so that figure is not a measurement. ``refill`` passed at every seed and
count, in 8,728 to 8,882 cycles (9,859 to 9,949 before, at 8 queues per
slice).

A scratch copy of the RTL with ``room_one`` and ``room_two`` of
``request_counter`` held high, so that a full refill queue never closes
its port, failed ``refill`` at 8 queues per slice with seeds 1 to 3. Its
queue count passed eight (15 at most) and wrote over waiting refills. The
drain after port 0's patterns found 2 to 12 requests never granted, the
drain after port 1's found 6 to 24, and the watchdog ended each run at
12,000 cycles.

``signoff run signoff/rob_top.toml --only design,bench -j 6`` on commit
9b3dfb7 (RTL of commit b53844e, 8 queues per slice, seed 1) passed the
design check with 12 runs. The bench check failed on ``burst``
(``one_port_mixed`` at 0.9823 grants per cycle) and on the three reset
runs, which that bench still checked against the earlier reset timing.
``workload`` gave 3.9980 beats per cycle (870.3 Gb/s). In Verilator
``burst`` took 4.7 s, ``ingress_errors`` 3.5 s and every other run under
1.6 s, 18.7 s for the twelve. Run alone outside sign-off, the one-port
loads took 0.5 to 1.1 s, and ``burst`` 2.3 to 3.2 s at 8 and 4.5 to 5.5 s
at 16 queues per slice (five runs at a time). ``burst`` used at most
34,740 of its 45,000 watchdog cycles, on the RTL of commit 826754a at 16
queues per slice.

7.1.1 Few-deep loads and the early refill
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The few-deep loads of section 3.2 (commit af30653) and the early refill
in the estimate of section 4 (commit 09a9cf5) follow the early refill of
commit 9df723d. The bench of commit 09a9cf5 was built outside sign-off
with the Verilator command of ``make reset-skew`` at two jobs, in copies
of the tree with ``QUEUES_PER_SLICE`` 8 or 16. Each copy held either the
RTL of commit 9df723d or the same RTL with the ``request_counter`` of
commit be57008, which refills only at a local count of 0. The following
table gives the grants per cycle of each few-deep load over seeds 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 34 14 30 22

   * - Load
     - Queues per slice
     - be57008
     - 9df723d
   * - ``few_deep``, ``few_deep_sources``, ``few_deep_ports``
     - 8 and 16
     - 0.8900 each, 3 of 3 fail
     - 1.0000, 3 of 3 pass
   * - ``few_deep_half``
     - 8
     - 0.9850 to 0.9900, 3 of 3 fail
     - 1.0000, 3 of 3 pass
   * - ``few_deep_half``
     - 16
     - 0.9875 to 0.9950, 3 of 3 fail
     - 1.0000, 3 of 3 pass
   * - ``few_deep_half_sources``
     - 8
     - 0.9875 to 0.9975, 3 of 3 fail
     - 1.0000, 3 of 3 pass
   * - ``few_deep_half_sources``
     - 16
     - 0.9825 to 0.9925, 3 of 3 fail
     - 1.0000, 3 of 3 pass
   * - ``few_deep_half_ports``
     - 8
     - 1.0000 at seeds 1 and 2, 0.9975 at seed 3
     - 1.0000, 3 of 3 pass
   * - ``few_deep_half_ports``
     - 16
     - 0.9950 to 0.9975, 3 of 3 fail
     - 1.0000, 3 of 3 pass

Every ``few_deep`` and ``few_deep_half`` run failed on the RTL of commit
be57008 and passed on that of commit 9df723d. ``few_deep`` made 356
grants in its 400 cycles there at every seed and in each of its three
loads, because the load draws nothing at random but the payloads. Its
egress rate over the window was 3.5550 to 3.5575 beats per cycle, against
4.0000 on the RTL of commit 9df723d. In the half loads the new requests
keep the local counts up, so the miss is smaller. 420 to 519 cells of
each half load were sent after their 8th cycle there, because a slice was
granted twice within four cycles. On the RTL of commit 9df723d no
cell was late, except 262 in ``few_deep_half_ports`` at 8 queues per
slice and seed 3, where the window still held a grant in every cycle and
the egress rate was 3.9900. ``burst`` with seed 1 failed on the RTL of
commit be57008 on six of the few-deep windows at 8 queues per slice and
five at 16.

On the RTL of commit 9df723d with seed 1, the twelve runs of the design
file and the three extra benches passed at 8 and at 16 queues per slice.
``workload`` gave 3.9980 and 4.0000 beats per cycle. ``burst`` took
42,219 and 48,129 of its 60,000 watchdog cycles (5.5 and 8.8 s beside
other jobs), ``few_deep`` alone 6,088 and ``few_deep_half`` alone 7,381 to
7,466.

The early refill also changed what the ``refill`` run drove, and the run
no longer filled a refill queue. The probe of run refill-queue-1 (each
port's ``used`` and ``port_open`` read inside ``dut`` in every cycle) was
added to scratch copies of the bench on the RTL of commit 9df723d. The
following table gives the probe's counts and the estimate's figures over
seeds 1 to 3, with the estimate before and after commit 09a9cf5.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Item
     - Queues per slice
     - Estimate of commit 1790a23
     - Estimate of commit 09a9cf5
   * - Refill queue peak, port 0 and port 1
     - 8
     - 3 to 4 and 4
     - 4 to 5 and 6 to 7
   * - Refill queue peak, port 0 and port 1
     - 16
     - not run
     - 4 and 4 to 7
   * - Cycles with the queue full, port 0 and port 1
     - 8 and 16
     - 0 and 0 (8 only)
     - 0 and 0
   * - Cycles with ``port_open`` low, port 0 and port 1
     - 8
     - 0 and 0
     - 0 and 0 to 3
   * - Cycles with ``port_open`` low, port 0 and port 1
     - 16
     - not run
     - 0 and 0 to 1
   * - Early posts of all posts, port 0
     - 8
     - all but one of 283 to 310
     - 338 to 351 of 361 to 380
   * - ``refill_queue_peak_estimate``
     - 8 and 16
     - 16 to 17 (8 only)
     - 5 to 7 and 5 to 6
   * - ``refill_queue_full_cycles_estimate``
     - 8 and 16
     - 64 to 65 (8 only)
     - 0 and 0
   * - ``refill_cancels_in_flight_estimate``
     - 8 and 16
     - 43 to 62 (8 only)
     - 68 to 88 and 74 to 90
   * - Run length (cycles)
     - 8 and 16
     - 8,763 to 8,848 (8 only)
     - 9,371 to 9,405 and 9,426 to 9,481

The estimate of commit 1790a23 does not know the early refill. On this
RTL it counted up to 17 refills waiting or in flight and 64 to 65 cycles
with eight waiting, while the probe found at most 4 entries. The estimate
of commit 09a9cf5 gave peaks 0 to 3 above the probe's, which counts only
the waiting entries. In the RTL most posts of the pattern are early, and
early posts stop at four waiting refills. Port 0's queue reached 5 at
most and never filled, and port 1's reached 7, at which its mask closed
for up to 3 cycles. ``refill`` passed in every run of the table. The
pattern was then changed (section 7.1.2).

7.1.2 Refill queue fill on the early refill
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Under the early refill a grant that leaves the local count at 1 posts
only while fewer than four refills of the port wait, and beyond four
only a grant that empties the local count posts. The ``refill`` pattern
of commit b6c8dc1 filled its deep flows to a local count of two, so
their first grant left one. The spill queue's 16 flows at three gave 16
spills in a row, after which each spill needed a raise first, and the
read port then served a refill in about every second cycle. The queue
fell below four, the first grants posted early, and those refills raised
the flows to three, so their next grant emptied nothing. Port 1's two
flows at the limit also took a share of the grants in queue 7. The
queue therefore stopped at 4 to 7 entries.

Commit 1cacf50 changed the pattern as section 3 describes. The deep
flows are filled seven deep, so each is at three and can spill before
its first grant, which gives 80 flows to spill with the spill queue. The
spills start at the first grant, with the deep flow next at its queue's
source pointer first, so most deep flows reach their first grant at two
and are left at one behind four waiting refills. One pass over the deep
flows uses up every flow at three, so ``SLOT_CAP`` is 0 after 45 grants,
and for 100 cycles the requests raise the spill queue's flows. When the
grants resume, the deep flows at one post at almost every grant, the
queue reaches eight within about ten cycles, and G1 holds the port while
the raised flows spill one per cycle. Port 1's flows at the limit are
filled after port 0's spill and cancel patterns. Every check of the run
is kept, and its watchdog is 16,000 cycles (12,000 before).

The bench was built as in section 7.1.1, but with the C++ compiled at
``-O0`` to shorten the builds, and with the probe of section 7.1.1 bound
into it. The RTL is that of commit 9df723d, which this tree holds. The
following table gives the probe's counts and the estimate's figures over
seeds 1 to 3, before and after the change. Port 1's estimate is the
line that the run prints after port 1's patterns.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22 24

   * - Item
     - Queues per slice
     - Bench of commit b6c8dc1
     - Bench of commit 1cacf50
   * - Refill queue peak, port 0 and port 1
     - 8
     - 4 to 5 and 6 to 7
     - 8 and 8
   * - Refill queue peak, port 0 and port 1
     - 16
     - 4 and 4 to 7
     - 8 and 8
   * - Cycles with the queue full, port 0 and port 1
     - 8 and 16
     - 0 and 0
     - 47 and 47
   * - Cycles with ``port_open`` low, port 0 and port 1
     - 8
     - 0 and 0 to 3
     - 54 to 55 and 54 to 55
   * - Cycles with ``port_open`` low, port 0 and port 1
     - 16
     - 0 and 0 to 1
     - 54 to 55 and 53 to 54
   * - ``refill_queue_peak_estimate``
     - 8 and 16
     - 5 to 7 and 5 to 6
     - 9 and 10
   * - ``refill_queue_full_cycles_estimate``
     - 8 and 16
     - 0 and 0
     - 48 to 50 and 60 to 75
   * - ``refill_cancels_in_flight_estimate``
     - 8 and 16
     - 68 to 88 and 74 to 90
     - 112 to 120 and 108 to 117
   * - Port 1 estimate: peak, full cycles, cancels in flight
     - 8
     - 7 to 8, 0, 98 to 107
     - 10, 60 to 63, 109 to 115
   * - Port 1 estimate: peak, full cycles, cancels in flight
     - 16
     - 6 to 8, 0, 79 to 103
     - 10, 60 to 73, 100 to 113
   * - Run length (cycles)
     - 8 and 16
     - 9,371 to 9,405 and 9,426 to 9,481
     - 10,603 to 10,680 and 10,633 to 10,680

Port 0's queue first filled in cycle 1,311 at every seed and count,
because the pattern draws nothing at random before then, and port 1's in
cycles 6,566 to 6,642. Each port's queue stayed full for 47 cycles, and
``port_open`` was low in those cycles and in the cycles at seven entries
in which G2 granted a flow of the port. At seed 1 and 8 queues per slice
the probe printed these lines:

.. code-block:: text

   PROBE port 0: refill queue peak 8, 47 cycles full (first at cycle 1311), port_open low 55 cycles, 462 posts (397 early)
   PROBE port 1: refill queue peak 8, 47 cycles full (first at cycle 6591), port_open low 54 cycles, 1074 posts (984 early)

The estimate counts more full cycles than the probe, because it does not
model the mask and counts a cancelled refill out at once. ``refill``
passed at every seed and count, and ``burst`` with seed 1 passed at 8
and 16 queues per slice in 42,219 and 48,129 cycles, as before.

The bad input of run refill-queue-1 was built from the same tree with
``room_one`` and ``room_two`` of ``request_counter`` held high, so that
the mask never closes, at 8 queues per slice. The following table gives
``refill`` on it with seeds 1 to 3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Bench of commit b6c8dc1
     - Bench of commit 1cacf50
   * - Outcome
     - passes at every seed
     - fails at every seed (3 errors)
   * - Refill queue peak, port 0 and port 1
     - 4 to 5 and 6 to 8
     - 15 and 15
   * - Requests left by the drain after port 0's and port 1's patterns
     - none
     - 6 to 12 and 12 to 18

The bench of commit b6c8dc1 never took a queue past eight there, so it
lost no refill and passed. With the new bench the queue count passed
eight and ``port_open`` never fell. The drain after each port's patterns found requests that were
never granted, and the watchdog ended each run at 16,000 cycles. The bad
input was not run at 16 queues per slice. The probes and the bad input
were run only in scratch copies, and no sign-off check was run on the
bench of commit 1cacf50.

7.2 Reset checks
----------------

The twelve runs were run by ``signoff run signoff/rob_top.toml --only
design,bench -j 6`` on commit e2c5325, whose RTL is that of commit
b53844e, and the extra runs from the model that ``make reset-skew`` builds
on the same commit (``reset_counters`` on commit 9749faf, whose run is the
same). The RTL of commit 826754a was run with the same bench by ``make
reset-skew-test`` (run bench-reset-1, section 3). The following table
gives the outcomes.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 40

   * - Run
     - Seeds
     - b53844e
     - 826754a
   * - ``core_reset``
     - 1
     - pass
     - fail, ``rob_ready`` fell on edge 1
   * - ``short_reset``
     - 1
     - pass
     - fail, ``rob_ready`` fell on edge 1
   * - ``ring_reset``
     - 1
     - pass
     - pass
   * - the nine other runs
     - 1
     - pass
     - not run
   * - ``reset_counters``
     - 1 to 4
     - pass
     - fail, ``INGRESS_COLLISIONS`` reads 1
   * - ``reset_sweep``, no delay
     - 1 to 16
     - 16 of 16 pass
     - 0 of 16, ``rob_ready`` fell on edge 1 only
   * - ``reset_sweep``, 0.60, 1.10 and 1.17 ns
     - 1 to 16
     - 48 of 48 pass
     - 0 of 48

On the RTL of commit b53844e every status register read as modelled after
every pulse of ``reset_counters``. On that of commit 826754a
``INGRESS_COLLISIONS`` read 1 after a collision on the edge before a pulse
between two edges, on the edge after it and on the edge that a pulse
spans, and 0 after a pulse over three edges. The following table gives, by
delay, the number of the 16 seeds whose ``reset_sweep`` showed each fault
on the RTL of commit 826754a.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Fault
     - 0.60 ns
     - 1.10 ns
     - 1.17 ns
   * - Grant and egress beat while ``rob_ready`` is low
     - 16
     - 16
     - 16
   * - Grant order wrong after the reset
     - 10
     - 12
     - 13
   * - A slot granted again while reserved
     - 4
     - 7
     - 7
   * - A source or queue never granted again
     - 2
     - 2
     - 0

These counts are lower bounds, because 41 of the 48 delayed runs and
every ``reset_counters`` run on that RTL stopped at the bench's limit of
31 errors. The CRC part of ``reset_counters`` was not reached there.

The following table gives the reset edges that the checks use, as
measured on the RTL of commit b53844e. The logic's reset edges were read
from ``core_rst_sync_n`` and ``ring_rst_sync_n`` in a scratch build with a
probe.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Measured
   * - ``rob_ready`` low after ``core_rst_n`` falls
     - Edge 3, in each of the 1,024 resets of the reset-skew runs and in
       every reset of the twelve runs and ``reset_counters``
   * - Core logic in reset
     - Edge 3 after the fall to edge 5 after the rise, running from edge
       6. Edges 3, 4 and 5 for a pulse between two edges.
   * - Ring logic in reset
     - Edge 3 after the fall to edge 5 after the rise, first frame taken
       on edge 6
   * - ``NOT_READY_DISCARDS``
     - Counts arrivals from edge 1 after the rise, and not those on the
       last edge with the pin low
   * - ``rob_ready`` rise after ``core_rst_n`` rises
     - ``QUIET_TIME`` + 10 to + 33 cycles (``QUIET_TIME`` 40, 1,024
       resets). 324 cycles at 300 (321 on the RTL of commit 826754a), and
       158 cycles at 128 after a two-cycle reset.
   * - ``rob_ready`` rise against the window from the last reset edge
     - 522 windows checked in the twelve runs, the three reset runs and
       seeds 1 to 8 of the six reset runs, and 512 more in
       ``make reset-skew``, every rise from ``QUIET_TIME`` + 5 to + 29
       edges (13 on the earliest edge, 6 on the latest). A scratch copy
       of the RTL whose ring nodes flag their settings loaded before the
       first transfer (``ring_node`` line 155, ``complete`` inverted)
       rose on ``QUIET_TIME`` + 4 and failed ``core_reset``,
       ``short_reset``, ``reset_counters``, ``reset_sweep`` and
       ``reset_rows``, and ``make reset-skew`` 32 of 32; the bench
       before the window passed all 15 runs on it (run ready-window-1).

``make reset-skew`` with seeds 1 to 16 took 410 s for 64 runs, of which
the build took about 300 s and each run 1.3 to 2.3 s. With its default
seeds 1 to 8, as ``make test`` runs it, 32 of 32 passed in 45 s on the
model already built.

7.3 Other queue counts
----------------------

Run bench-q16-1 (the queue-number range check at 16 queues per slice) ran
the twelve runs of the bench of its time, seed 1, at 8, 12 and 16 queues
per slice, after the scheduler's queue-number range check was made one bit
wider and ``credit_starve`` was sized from the queue count. All twelve
passed at each count. Run bench-rates-1 did not run 12 queues per
slice.

7.4 Mutants
-----------

``signoff run signoff/LEVEL.toml --only design,bench,coverage,mutants -j
6`` on commit e2c5325 (RTL of commit b53844e), with the extra benches,
passed every check at every level (run bench-reset-1, section 3). The
following table gives the mutants caught and the survivors.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 40 15

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
     - Time
   * - ``rob_top``
     - 29 of 30
     - 20 of 20
     - ``request_counter`` line 161
     - 8 min 43 s
   * - ``rob_slice``
     - 29 of 30
     - 18 of 20
     - ``cell_writer`` line 93, ``crc32_check`` line 91,
       ``release_arbiter`` line 127
     - 5 min 29 s
   * - ``rob_scheduler``
     - 29 of 30
     - 19 of 20
     - ``request_counter`` line 255, ``pending_map`` line 251
     - 4 min 57 s

The added runs answered two earlier survivors. The top's ``egress_port``
line 132 (``!egr_valid`` stuck at 0 in the output load of slice 2) made a
slice wait for ``egr_ready`` before it offered a beat, and
``reset_counters`` catches it with its cell offered while ``egr_ready`` is
low. The scheduler's ``source_arbiter`` line 52 (``!first[b] ||
mask[i]`` stuck at 0 in queue 15) is caught by the order rounds of
``reset_sweep``.

The survivors of that check, and those of run slice-20 on the RTL of
commit fb59b4a, are answered below. Each mutant was applied by hand to a
copy of the RTL in a build folder, behind a plusarg of its own so that one
Verilator build served every mutant, and the bench was built on the copy
at 8 and at 16 queues per slice with ``verilator --binary --timing``.
The ``pending_map`` mutant was selected for one queue at a time, as the
mutant check draws it for one iteration of the generate loop. The line
numbers are those of the RTL of commit fb59b4a (request counter lines 161
and 255 at commit b53844e are now 172 and 267). The
following table gives the answer to each and the outcome on the copy with
seed 1. With no mutant selected every run in the table passed on the copy
at both queue counts (``burst`` at 16 with the earlier one-source round).
On the real RTL of commit fb59b4a at 8 queues per slice, ``signoff run
signoff/rob_slice.toml --only lock,design,bench -j 2`` passed the twelve
runs of this bench (``burst`` 30,042 cycles,
``single_source_grants_per_cycle`` 1.0000, ``ingress_errors`` 35,391
cycles), and ``reset_rows`` (2,266 cycles), ``reset_counters`` and
``reset_sweep`` passed on the model that it built. The real RTL was not
built at 16 queues per slice with this bench.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Survivor
     - Answer
     - Outcome with the mutant, 8 and 16 queues per slice
   * - ``cell_writer`` line 93, ``beat_taken`` stuck at 1 in
       ``cell_start``
     - ``ingress_errors``, the cell with a gap right after beat 0
     - Fails at both counts. ``SLOT_DISCARDS`` of slice 2 reads 9 after
       the script where 8 are expected, and one more than modelled after
       the flood.
   * - ``pending_map`` line 251, ``grant_queue == QUEUE_BITS'(q)`` stuck
       at 1
     - ``burst``, the one-source and two-source rounds
     - Fails for each of the 32 queues at 8 queues per slice, each mutant
       alone. Ten first fail in the new rounds, by order or by the
       one-source rate (63 grants in 64 cycles), and the others already in
       the ``one_port`` window or the older order rounds. At 16 queues per
       slice an earlier round with one request a flow caught 63 of 64, and
       queue 24, the first queue of that round, passed. On the RTL and
       bench of commit 2c07494 at 16 queues per slice, seed 1, ``burst``
       fails for each of the 64 queues, each mutant alone: 50 first by
       grant order, 12 in the ``one_port`` window (299 of 300), queue 0
       in ``few_deep_half`` and queue 49 by the one-source rate (run
       mutant-q16-1).
   * - ``request_counter`` line 267 (line 289 at commit 2c07494),
       ``read_flag`` stuck at 1 in ``read_map``
     - ``reset_rows``
     - Fails at both counts, with grants to both second flows that have
       no request (23 and 24 failures). On the RTL and bench of commit
       2c07494 at 16 queues per slice, seed 1, ``reset_rows`` fails with
       the mutant in both ports (22 failures) and in either port alone
       (12), and ``burst`` passes in all three cases (run
       mutant-q16-1).
   * - ``release_arbiter`` line 127, ``pick_valid`` inverted in the load
       of ``read_last``
     - Equivalence proof (section 7.4.1)
     - Not simulated
   * - ``crc32_check`` line 91, ``beat_valid`` stuck at 1 as the
       condition of the remainder load
     - Equivalence proof (section 7.4.1)
     - ``reset_rows`` and ``burst`` pass with it (8 queues per slice)
   * - ``request_counter`` line 176 (line 172 at commit be57008),
       ``read_valid && read_refill`` stuck at 0 in ``pending``
     - ``burst`` (the pair load of section 3.2)
     - Survived every run of the bench of commit db09105 in port 0
       (CI dry run ci-21), ``few_deep_half`` alone included; stopped by
       ``burst`` once the pair load was added (run mutant-pair-1)

The ``cell_writer`` mutant starts a cell whenever the held input register
shows a beat 0 for an open slot, also in cycles with no beat. After beat 0
and a gap it restarts the cell in the gap and accepts the three beats
that follow, which the interface document counts as discards of a broken
cell. The earlier gap of ``ingress_errors`` followed beat 1, where the
held beat is not a beat 0.

The ``pending_map`` mutant is one comparison of the generate loop over
queues, so it masks, in queue q alone, every flow holding one request of
the source just granted in any queue. A grant to that source in q must
therefore follow a grant to the same source in the cycle before. In the
one-source round every grant of the second pass does, and the mutant
either delays the grant of q by a cycle (a rate failure) or moves the
round-robin past q (an order failure). The two-source round does the
same where the queue pointers put one source first in consecutive queues.
The mutant of every queue at once also fails the older ``one_port``
window and order rounds of ``burst``.

The ``read_flag`` mutant takes a row's map of nonzero fields from the
counter macro's output register even when the row's flag is low and the
macro was not read, so the map holds the fields of the last row read. A
core reset clears the maps and leaves the macro's counts, so after a reset
a spill into a row with a low flag takes the old fields as nonzero. The
row is then written one field at a time instead of whole, the old count
of the other flow stays, and a grant that empties that flow posts a refill
that brings the old count back. Without a reset a map bit taken this way
points at a zero field and is cleared at the row's next read, which costs
a refill read and no count.

The ``request_counter`` line 176 term makes ``pending`` cover a refill in
the read stage S2. An early refill leaves its flow's local count at 1, so
a grant of the flow that empties it can meet the refill in S2 when the
flow is granted again two cycles after the grant that posted it. Without
the term that grant posts a second refill of the flow, and the counts go
wrong. The four-flow
loads grant each flow every fourth cycle, so they never meet that case,
and sign-off's mutant of port 0 passed them all. The pair load grants two
flows in alternate cycles; on a copy with the term removed in port 0
alone, ``few_deep`` and ``burst`` leave 44 requests ungranted at the
drain (8 queues per slice, seed 1), and sign-off's bench mutant check of
``rob_top`` stops the mutant with ``burst``.

7.4.1 Equivalence proofs
^^^^^^^^^^^^^^^^^^^^^^^^

``make mutant-proofs`` runs SymbiYosys on a miter of each module and its
mutated copy: ``smtbmc`` with Yices (k-induction) for the release arbiter,
and ABC's property-directed reachability (``abc pdr``) for the CRC check. The miter is in
``tests/cases``, and ``scripts/mutant_copy.sh`` makes the copy from the
RTL at each run, so that the proof follows the RTL; the copy stops the
run when the mutated line no longer matches. The miter starts from any state with the reset asserted in the first
cycle. Inputs that the slice drives from other modules are left free,
except those that the proof needs, which come from the real module. The
``unguarded`` task of each compares the mutated signal in every cycle and
must fail, to show that the miter sees the mutant. The following table
gives the proofs.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Mutant
     - Miter and property
     - Outcome
   * - ``release_arbiter`` line 127
     - Real ``payload_buffer`` for ``write_phase``, every other input
       free. Every output equal in every cycle, ``read_last`` while
       ``read_valid`` is high, which is the only time ``egress_port`` and
       the arbiter read it.
     - ``prove`` passes by k-induction at depth 8 in 2 s, with lemmas that
       both copies hold the same state and that the mutant holds
       ``read_last`` at 0 in a cycle with a pick. ``unguarded`` fails at
       step 1 on ``read_last``.
   * - ``crc32_check`` line 91
     - Real ``cell_writer`` (with the clock gate as a latch and an AND,
       ``multiclock on``) ahead of both copies, its slot inputs and pins
       free and ``scan_en`` low. ``crc_error`` equal while
       ``arrive_valid`` is high, the only time ``slot_table`` takes it.
     - ``prove`` passes with ``abc pdr`` in 8 s, ``unguarded`` fails at
       step 1 on ``crc_error`` (run crc-proof-1). With ``smtbmc`` and
       Yices, ``prove`` had not finished after 30 minutes at depth 24,
       nor its induction step after 2 minutes at depth 2. A copy that
       loads the remainder only on beats with ``beat_data[5]`` high fails
       ``prove`` at step 5 on the remainder lemma (scratch copy, not
       kept).

Picks and second reads both need ``write_phase``, which alternates, so a
pick always follows a cycle in which the mutated arbiter loads
``read_last`` with 0. For the CRC check the argument is that a cell is
written only after four valid beats in consecutive cycles, the first with
``cell_first``, so the remainder at arrival does not depend on the cycles
without a beat. The ``crc32_check`` miter states this as a lemma (equal
remainders while a cell is open). The SMT solver did not decide it over
the two copies' 256-bit parity trees; ABC works on the bit-level netlist,
where the two copies' trees over the same beat are one.

7.5 Misses
----------

The following misses stand:

* ``held_rows`` (in turn, section 3.3) gives 0.7875 grants per cycle with
  32 held flows at 8 and at 16 queues per slice, seeds 1 to 3 and 1 to 2,
  and at 8 queues per slice 0.9525 with 22 flows and 0.8925 with 30 (run
  held-rows-1). ``held_rows_random`` passes at 8 and 16 queues per slice.
  Runs of spills to flows taken in turn outlast the scheduler's spill
  queue (scheduler document, section 6.4). ``make held-rows`` fails for
  this reason and is left out of CI.
* ``workload`` at 16 queues per slice with seed 3, which is not in the
  bench's regular seeds, measures 3.9950 beats per cycle on the RTL of
  commit fb59b4a, with the same shortfall per slice as on that of commit
  b53844e. There the block made 2,000 grants in the 2,000 cycles of the
  window, and slices 0 to 3 sent 2,000, 2,000, 1,998 and 1,992 beats.
  Seed 7 misses too (3.9960). Run workload-q16-trace traced the idle
  cycles to the bench's load. At one grant per cycle each slice's cell
  pins and egress stream are both fully used, so a cycle in which the
  fabric model has no cell due for a slice is lost for good. The random
  fabric delay leaves such cycles while the fabric's backlog per slice
  builds up, which at seed 3 lasts into the first 350 cycles of the
  window. The release arbiter picks only in write-phase cycles, so a gap
  of one cycle at the cell pins costs two egress beats. Credits and
  ``egr_ready`` never held a slice back. A window opened 1,200 cycles
  after the sustained traffic starts gave 4.0000 at seeds 1 to 8 except
  seed 4 (3.9980, which passes). That change is proposed and not made.
  On the RTL of commit 3b9f8dc (early refill) the figures of seeds 1 to
  8 are 4.0000, 3.9970, 3.9950, 3.9980, 4.0000, 3.9970, 3.9960 and
  3.9980, seeds 3 and 7 failing as before (run workload-q16-2).
* sign-off's bench mutant checks of every level ran on the bench of
  commit ba3a449 (run mutant-pair-1), at 8 queues per slice only. At 16
  queues per slice only the ``pending_map`` line 251 and
  ``request_counter`` line 289 mutants were run, on scratch copies (run
  mutant-q16-1).

8. Coverage
===========

The coverage check of sign-off counts the RTL lines and branches of a
level that the twelve runs of the design file and the extra benches
(section 3.4) reach together, with the instances of a module
counted as one. A level passes at 90% of its lines and 90% of its
branches. The partitions are measured where they stand in ``rob_top``, as
``dut.u_scheduler`` and the four slices. The figures of sections 8.1 and
8.3 come from ``signoff run signoff/LEVEL.toml --only
design,bench,coverage -j 4 --out build/signoff/cov_LEVEL`` unless a commit
is named, and the points not reached are listed in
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
them. Both came before the extra benches. With them, on commit e2c5325
(RTL of commit b53844e), every level reached 100% of its lines and
branches (section 7.4). The exclusion takes one line and two branches out
of each count.
Sign-off also leaves out 10 points in constant functions, or in code that
constants switch off, in ``rob_slice`` and ``rob_top``.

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
