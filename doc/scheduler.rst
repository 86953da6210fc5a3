.. ===========================================================================
.. scheduler.rst : rob_scheduler units and pipelines
.. ===========================================================================

==========================
Gerenuk-ROB scheduler RTL
==========================

1. Design
=========

``rob_scheduler`` counts the requests of the 1,024 flows, issues at most one
grant per cycle and reserves a slot for every grant. Its ports are those of
the Gerenuk-ROB interface, section 8.1, and its function is that of the
Gerenuk-ROB design specification, section 3. Requests pass through two
independent port pipelines, one per request port, and grants through a
two-stage pipeline (G1, G2) that ends in the grant register. Each port owns
one ``fakeregfile_128x64`` behind the ``sram_regfile`` wrapper, with a map
of its nonzero fields per macro row in flops beside it. All state is in the
``core_clk`` domain and is reset synchronously by ``core_rst_n``. Sizes
below are for 8 queues per slice (32 queues).

1.1 Units
---------

The following table lists the units. Every unit is one module in one file
under ``rtl/scheduler``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Module
     - Count
     - Function
   * - ``rob_scheduler``
     - 1
     - Partition top: input registers, request stage C0, G1 masks, G2
       registers, grant register, ``REQUEST_OVERFLOWS``.
   * - ``pending_map``
     - 1
     - ``L`` of every flow in 64 clock-gated rows, the eligible bits for
       G1 and the lookups of the request and grant flows.
   * - ``request_counter``
     - 2
     - Counter macro pipeline of one port: row flags, the eight-entry
       spill and refill queues, cancel compare, refill posting and
       forwarding.
   * - ``source_arbiter``
     - 32
     - Round-robin pick over the 32 sources of one queue.
   * - ``queue_arbiter``
     - 1
     - Round-robin pick over the 32 queues, slices interleaved.
   * - ``slot_allocator``
     - 1
     - 4 x 128 free bits, first free slot, free counts, slot counts per
       queue against ``SLOT_CAP``.
   * - ``grant_throttle``
     - 1
     - Outstanding grants per source against ``THROTTLE``.

2. Request path
===============

2.1 Request stages
------------------

A request is registered at the pins and takes effect on ``L`` one cycle
later. The following table gives the stages of one port, counted from the
cycle in which the request is on ``req_valid``.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Cycle
     - Stage
     - Action
   * - 0
     - R0
     - The request is registered if ``cfg_ready`` is high in this cycle.
   * - 1
     - C0
     - A queue of 32 or more is discarded and counted. Otherwise the row of
       the flow is read, ``L`` is updated at the end of the cycle, and a
       spill joins or enters the spill queue when ``L`` was 3. The request
       cancels every refill of its flow that waits or is in flight.
   * - 2
     - S1
     - The head of the refill queue takes the macro read port, or the
       oldest spill entry where section 2.3 says so. The macro row is read
       only if its flag is high.
   * - 3
     - S2
     - The macro returns the row, taken as zero where the flag was low. The
       field of the flow and the map of the row's nonzero fields are
       registered, with S4 applied where it holds a write to the same row.
   * - 4
     - S3
     - S4 is applied again where it holds a write to the row. The new
       ``M`` is written, the row's map is updated, and a refill loads ``k``
       into ``L`` in the pending map.
   * - 5
     - S4
     - The last write is kept for forwarding, as its field, value and map.

A flow is eligible for G1 from cycle 2, so the earliest grant of a request
leaves ``gnt_valid`` in cycle 4.

2.2 Pending map
---------------

Row (port, queue) holds ``L`` of the 16 flows of one port and queue, 32
flops behind one clock gate. A row is written whole from one bus, so no
flop needs a hold path. Five buses read a row each. The request bus of each
port carries the row of its C0 request, the refill bus of each port the row
of its S3 refill, and one grant bus the row of the G2 grant, which lies in
one port only. When two events fall in one row, the first bus in the order
request, refill, grant carries both, and the other bus is not used for that
row. Reset opens every row gate with no bus selected, which loads zero.

The following table gives the effect of each event on ``L`` of its flow.
Where two events meet one flow, the earlier row of the table wins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - ``L``
   * - Refill
     - Loaded with ``k`` from S3. ``L`` is 0 from the post until then,
       because the flow is not eligible and a request cancels the refill.
   * - Request
     - ``L + 1``, or 2 when ``L`` was 3.
   * - Grant
     - ``L - 1``.

A request and a grant of one flow in one cycle leave ``L`` as it was, so
``rob_scheduler`` removes both from the map and the request still cancels
refills. A refill of a flow that meets a request of that flow is dropped
before it reaches the map.

2.3 Counter macro, field maps and row flags
-------------------------------------------

Row ``{source within the port, queue[5:3]}`` of the port's macro holds the
``M`` fields of eight queues, field ``queue[2:0]``. With 32 queues, rows of
``queue[5:3]`` from 4 to 7 are never addressed, so each port keeps 64 row
maps of eight bits in flops. A map bit is high while its field is nonzero
in the row as last written, and the row's flag is the OR of its map. At
reset every map is clear, so every row is written whole before it is read,
and the macros are never cleared. The following table lists the operations that
pass S1 to S3.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Operation
     - Read
     - Write in S3
   * - Spill of ``n`` pairs, flag low
     - no
     - Whole row, ``M = 2n`` in the flow's field and zero in the others.
       The flag is raised.
   * - Spill of ``n`` pairs, flag high
     - yes
     - Field only, through the bit mask. Each pair in turn: ``M + 2`` up to
       ``M`` = 252, at 253 and 254 ``M + 1`` and one overflow, at 255
       ``M`` unchanged and two overflows. For the sum ``S = M + 2n`` that
       gives ``S`` up to 254, 254 for 255 and 255 above, with the rest of
       ``S`` as overflows (up to six).
   * - Refill, flag high
     - yes
     - Field only, ``M - k`` with ``k = min(M, 2)``. The field's map bit
       falls when ``M`` is then 0, and the flag when the row is then all
       zero. A refill that finds ``M`` = 0 writes
       nothing and leaves ``L`` alone, and one whose flow has had a
       request since its issue is dropped.

Forwarding carries each write as the written field, its value and the map
of the row's nonzero fields. That is the whole row as far as any later
access is concerned, because a write to a flagged row changes one field
only and a whole-row write leaves the other fields zero. A whole-row write
is always a spill into a zero row, which writes 2, 4 or 6, so only bits 1
and 2 of the other fields are driven low.

Each row map has its own clock gate, enabled whenever S3 holds an access
to the row. S3 stores the new map, or the old one where it writes nothing,
so the maps need no hold multiplexers.

Spills wait in an eight-entry spill queue. An entry holds a flow and the
number of pairs spilled (1 to 3). A spill joins the entry of its own flow
where one waits with fewer than three pairs and is not being read in that
cycle, and otherwise takes the entry at the tail. The refill at the head of
the refill queue takes the read port, unless seven spill entries wait or
an entry of its own flow waits, and the oldest spill entry takes it
otherwise. So the spill queue never fills, the tail entry is always free,
and it takes the flow of every request on its own clock gate. With the
read budget of the design specification (section 3.1) used up by spills
and refills together, refills first keeps the flows being granted from
running dry while the spills that refills push aside fit the queue, and
joined spills need fewer reads than they carry pairs. A run of spills to
more flows than that, each taking requests in turn without being granted,
outlasts the queue, and the refills then wait until the run ends (section
6.4).

The refill queue holds eight entries in order of posting, and each entry
keeps its flow. A request compares its flow with every entry and with the
refills in S2 and S3, and cancels any match. A cancelled head is skipped
without a read.

2.4 Refill posting
------------------

A grant in G2 posts a refill when the map bit of the granted flow's field
is high, no refill of the flow waits or is in flight, and the grant leaves
``L`` at 0, or at 1 while the port's refill queue holds fewer than four
entries (``room_early``, registered with the queue's other counts).
Posting by the flow's own bit rather than its row's flag keeps the
shallow flows of a row that a deep flow keeps flagged from posting
refills that would read an empty field.

A refill posted at ``L`` = 0 brings two requests into an empty ``L``, but
the flow has no eligible request for the five cycles until it writes. The
early refill at ``L`` = 1 covers a flow granted more often than that, as
when a few deep flows take the grants in turn. The queue entry keeps a
level bit, set when the post leaves ``L`` at 1 and cleared by any grant of
the flow while the refill waits or is in flight (``entry_level``,
``read_level``, ``update_level``), and the refill writes ``L`` = level +
``k`` with ``k = min(M, 2)``, so ``L`` never exceeds 3. The pending map
takes that value as it stands, because a grant of the flow in the write
cycle is already counted out of the level. Early refills stop while four
or more entries wait, because a refill that leaves ``L`` at 3 brings the
flow's next spill forward, and the read port is then kept for spills and
the refills that empty flows need.

The map bit is taken from its flop, or as high when a spill of the granted
flow waits in the spill queue or is in S2 or S3. A spill raises the bit only at its write in S3,
and a flow spilled at ``L`` = 3 can be granted twice before then. Without
that term, those two grants would leave ``L`` at 0 with the spilled
requests in the macro, and the flow would get no grant until its next
request.

3. Grant path
=============

3.1 Grant stages
----------------

The following table gives the grant stages.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Action
   * - G1
     - Each of the 32 source arbiters picks from its queue's eligible,
       unthrottled sources. The queue arbiter picks among the queues that
       have a source pick, hold fewer slots than ``SLOT_CAP`` and lie in a
       slice with a free slot, and the queue's source pick travels with
       it. Queue, position and source are registered for G2.
   * - G2
     - With ``cfg_ready`` registered high, the grant is issued: the first
       free slot of the slice is found and marked, the free count, slot
       count and throttle count change, ``L`` falls, a refill is posted
       as section 2.4 says, both arbiter pointers move, and the grant
       register loads.
   * - Output
     - ``gnt_*`` come from the grant register, one cycle after G2.

3.2 G1 masks
------------

G1 reads state registered a cycle earlier, so each mask also removes what
G2 takes in the same cycle. The following table lists the masks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Resource
     - G1 treats it as taken when
   * - Flow
     - its ``L`` is 0, or 1 and G2 grants it
   * - Source
     - its count is at ``THROTTLE`` or above, or one below and G2 grants it
   * - Queue
     - its slot count is at ``SLOT_CAP`` or above, or one below and G2
       grants it
   * - Slice
     - its free count is 0, or 1 and G2 grants into it
   * - Refill queue of a port
     - it is full, or has one free entry and G2 grants a flow of that port

With these masks, G2 always finds a free slot, the refill queue never
overflows and the flow always holds a request, so G2 has no refusal path.
The source and queue masks compare the count with ``THROTTLE - 1`` and
``SLOT_CAP - 1`` for equality, which is the same test below the limit.
``SLOT_CAP - 1`` is registered beside ``SLOT_CAP`` from ``cfg_slot_cap``,
so that no subtraction lies in G1.

3.3 Arbiters
------------

The queue arbiter serves positions 0 to 31 in order, where position ``p``
is local queue ``p / 4`` of slice ``p % 4``. Its pointer starts at
position 0. The source arbiter of queue ``q`` starts at source ``q``. At
each grant the pointer of the queue arbiter moves to the position after
the granted queue, and the pointer of that queue's source arbiter moves to
the source after the granted source. No other event moves a pointer. Both
arbiters use the pointer after the grant in G2, so back-to-back grants
follow the round-robin order exactly.

3.4 Slots, caps and throttle
----------------------------

``free_*`` and ``arr_*`` are registered at the inputs and applied one cycle
later. The following table gives the cycle in which each input is first
seen by G1, counted from the cycle in which it is on the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Input
     - G1 cycle
     - Effect
   * - ``free_valid``
     - 2
     - free bit and free count of the slice, slot count of the queue
   * - ``arr_valid``
     - 2
     - throttle count of the source, up to four in a cycle
   * - ``cfg_slot_cap``
     - 1
     - slot-count comparison
   * - ``cfg_throttle``
     - 2
     - throttle flags, which are registered from the next count
   * - ``cfg_ready`` falling
     - 1
     - no pick, no grant. ``gnt_valid`` is low from cycle 2.

``REQUEST_OVERFLOWS`` counts events a cycle after they are registered and
stops at 0xFFFF. A bad queue number shows in cycle 3 and a full flow in
cycle 6 after its request.

4. Clock gates and resets
=========================

Every clock gate is the ``clock_gate`` wrapper with ``scan_en`` on its test
enable. The following table lists them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Bank
     - Bits
     - Enable
   * - Request data
     - 20
     - a request on either port with ``cfg_ready`` high
   * - ``free_slot``, ``free_queue``
     - 44
     - any ``free_valid``
   * - ``arr_source``
     - 20
     - any ``arr_valid``
   * - Pending map row (64)
     - 32
     - a bus selects the row, or reset
   * - Refill queue entry flow (8 per port)
     - 10
     - a refill is posted into the entry
   * - Grant register data
     - 20
     - a grant, or reset
   * - ``REQUEST_OVERFLOWS``
     - 16
     - an overflow event, or reset

Control state, the row flags and every output register are reset. The data
registers of the input banks, the refill queue, the macro pipeline and the
macros themselves are not. Each is qualified by a reset valid bit or by a
row flag. ``scan_out`` is tied low and ``scan_in`` is not read, because
chains are stitched after synthesis.

5. Decisions on the specification
=================================

The following table lists the points where the design specification or
the interface was unclear or incomplete, and the choice made in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Decision
   * - The design specification, section 3.1, says that a spill sets the
       row flag and that a grant posts a refill when the flag is high, but
       not from which cycle a spill counts.
     - The flag flop changes at the write in S3. Refill posting also counts
       a spill of the granted flow in the spill queue, S2 or S3 as a raised
       flag (section 2.4), because without it a flow granted twice right after its spill
       keeps its excess with no refill until its next request.
   * - A refill that finds ``M`` = 0 "changes nothing".
     - No macro write, no pending map write, and the flag keeps its value.
       Because refills are posted by the flow's own map bit, the pipeline
       model checks that no refill finds its field empty (Gerenuk-ROB
       Murphi models, section 3).
   * - The design specification, section 3.2, asks for reads to be
       forwarded "whole".
     - Forwarding carries the written field and the row's map of nonzero
       fields, which is all of the row that a later access reads or that
       the flag depends on (section 2.3).
   * - The design specification, section 1.1, derives the counter storage
       as 16 sources by 8 queue groups.
     - With 32 queues only 4 queue groups exist, so 64 rows of each macro
       are used and flagged. The other 64 are never addressed.
   * - The interface, section 9, refers to section 10 of the design
       specification, which does not exist.
     - The rule is taken from the design specification, sections 3.1 and
       3.2.
   * - "G1 masks the flow itself" does not say whether a flow with more
       than one request in ``L`` is masked.
     - The flow is masked only when G2 grants it with ``L`` = 1, so a
       deeper flow can be granted in back-to-back cycles. The mask ignores
       a request of the same flow in that cycle, which leaves ``L`` at 1
       and delays the flow by one cycle, so that no request path reaches
       G1.
   * - "A source skipped because it is throttled does not move the
       pointer" does not say where the pointer goes at a grant.
     - The pointer moves only at a grant, to the source after the granted
       one, which passes any throttled source in between.
   * - "If G2 still finds no free slot, no grant is issued" has no case in
       which it can happen, given the masks of section 3.2.
     - There is no such path. The search returns slot 127 when no lower
       slot is free, so synthesis removes the free bit of slot 127 of each
       slice.
   * - "The last free refill entry of a port (counting the entry that G2
       posts)" does not say whether every grant posts.
     - G1 counts one entry for every G2 grant of that port, whether or not
       it posts.
   * - A spill into a row whose flag is low needs no read, yet it occupies
       S1.
     - No refill is issued in that cycle.
   * - The interface lets a freed slot be granted from the next cycle and
       says nothing of the arrival latency.
     - ``free_*`` and ``arr_*`` are registered first, so both take effect a
       cycle later than the earliest the interface allows.
   * - "No grant is issued while ``cfg_ready`` is low" cannot hold in the
       cycle after a fall, because ``gnt_valid`` comes from a register.
     - G1 and G2 use ``cfg_ready`` registered. A grant already in G2 leaves
       in the cycle after the fall and none after that. The block lowers
       ``rob_ready`` only with a core reset, which clears the grant
       register.

6. Size, timing and verification
================================

6.1 Size
--------

The ORFS synthesis of ``flow/rob_scheduler/config.mk`` (Yosys 0.69, slang
front end, hierarchical, ABC at 1,176 ps, the flow's don't-use list) was
run on this RTL and on the RTL with a flag per flow. The sign-off size
check read each netlist. The following table gives the logic cells,
buffers and ties aside, per module of the synthesized hierarchy, where
``rob_scheduler`` includes the 32 source arbiters.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Module
     - Flag per flow
     - Flag per row
   * - ``pending_map``
     - 17,844
     - 12,856
   * - ``rob_scheduler``
     - 9,091
     - 8,934
   * - ``slot_allocator``
     - 6,779
     - 6,677
   * - ``grant_throttle``
     - 3,523
     - 2,675
   * - ``request_counter`` (two)
     - 2,582
     - 3,583
   * - ``queue_arbiter``
     - 836
     - 836
   * - Total, as the size check counts it
     - 40,655
     - 35,561

The size limit was 40,050 cells when these figures were taken, 1.5 times
the setting that followed the first estimate of 20,000 cells. At RTL freeze
the planned size was corrected to this RTL, 40,000 cells, and the limit is
now 60,000 (Gerenuk-ROB design specification, section 1.2). With buffers
and ties the netlist holds 39,750 cells, of which 4,018 are registers
(45,801 and 4,922 with a flag per flow). Besides the flags, the throttle
and slot counts now step through a single adder with a signed step, and
the masks of section 3.2 use an equality with the limit less one in place
of an incrementer and a comparison. Those changes are the whole of the difference in
``grant_throttle`` and ``slot_allocator``.

The table is of the RTL with a flag per row. The present RTL keeps a map
bit per flow (section 2.3), posts early refills and queues spills, and the
same synthesis gives 43,647 cells and 6,131.5 um2 with the two macros,
of which each ``request_counter`` takes 617.5 or 594.6 um2 with 810
registers (run held-queue-1).

6.2 Timing
----------

The flow's timing report script was run at SS on both synthesized
databases, before placement and without wire estimates, so slews of
unbuffered nets weigh on every path. The worst path in both is G1, from
the G2 registers through the flow mask, a source arbiter and the queue
arbiter back to the G2 registers. It has 27 cells in the old netlist and
26 in the new one, buffers aside. The following table compares the path
groups that the changes touch.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Path group
     - Flag per flow
     - Flag per row
   * - G1, G2 registers to G2 registers
     - -92.0 ps
     - -63.9 ps
   * - ``SLOT_CAP`` register to G2 registers
     - 83.8 ps
     - 230.9 ps
   * - G2 to refill queue counts
     - 22.0 ps
     - 196.0 ps
   * - Setup TNS
     - -257.4 ps
     - -140.5 ps

Refill posting settles late in G2, because it waits for the pending map
lookup and the row flag. The refill queue counts therefore select between
two precomputed results with it.

Both versions were then taken through the ORFS floorplan and placement
stages with ``flow/rob_scheduler/config.mk`` (die 124.74 um by 116.1 um)
and reported by the same script with placement parasitics. The following
table gives the results of the placed databases.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Flag per flow
     - Flag per row
   * - Setup worst slack
     - -1.1 ps
     - 0.7 ps
   * - Setup violations
     - 1
     - 0
   * - Slew violations
     - 8
     - 0
   * - Cells, with buffers
     - 51,117
     - 45,595
   * - Cell area
     - 6,868.2 um2
     - 5,918.8 um2
   * - Utilization
     - 51.7 %
     - 44.6 %

At placement G1 meets 1,176 ps with the new RTL and misses it by 1.1 ps
with the old one. Clock tree, routing and hold repair have not been run on
this RTL.

6.3 Verification
----------------

``verilator --lint-only -Wall`` on ``rob_scheduler`` gives no warning of
this RTL, only the unused parameters of the package. The scheduler is
verified inside ``rob_top`` by the project testbench, which checks every
grant and every count against the reference model (Gerenuk-ROB
verification plan, section 2). The following table gives the runs that
check the grant rate and the counter pipeline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Run
   * - Grant rate with spread requests on both ports, with all requests
       on port 0 and with two requests per cycle to deep flows
     - ``burst``
   * - Grant rate with every request on one port to deep flows
     - the testbench's one-port deep-flow run
   * - Grant rate with deep and shallow flows mixed in the rows of one
       port
     - the testbench's mixed-row run
   * - Grant rate with four deep flows, one queue in each slice, taking
       the grants in turn, while the backlog drains and with requests on
       half the cycles
     - the testbench's few-deep-flow runs
   * - Grant rate with four deep flows granted in turn while every
       request of their port spills into the flows of a queue held at its
       cap, in turn and at random (refills and spills share the read port
       at its budget)
     - the testbench's held-queue runs
   * - Grant rate with four deep flows granted in turn while every
       request of their port goes to 4 to 32 flows of two held queues, in
       turn and at random
     - the testbench's held-row runs, ``make held-rows`` (outside the
       regular runs: the in-turn runs with 22, 30 and 32 flows fail,
       section 6.4)
   * - Exact grants and overflows of flows given 255 to 260 requests on
       each port, and of a spill onto ``M`` = 253
     - ``refill``
   * - Spills, refills, cancellation in flight, a full refill queue and
       flows taken to and past their limit
     - ``refill``
   * - Deep flows in the macros across a two-cycle core reset
     - ``short_reset``

The four-state check of the verification plan, section 9.2, covers the
scheduler inside ``rob_top``, and the sign-off mutant check of the
partition is given in section 7.4 of that plan.

6.4 Open points
---------------

The read budget of the design specification (section 3.1) bounds the
spills and the refills that write into an empty ``L``. Early refills are
bounded only by the queue fill at which they stop. Refills read ahead of
spills while fewer than seven spill entries wait, and spills of a flow
join one entry.

Runs of spills longer than the spill queue hold back refills. ``N`` flows
that take a port's requests in turn and are never granted reach ``L`` = 3
in the same round, and in every other round each of them spills once, one
spill a cycle, so no spill joins another. At the one-port peak the refills
of the flows being granted need every other read, so about ``N`` / 2 of a
run's spills wait at its end, each of a different flow, less what the
granted flows' ``L`` covers. The queue keeps seven before spills take
every read. The in-turn held-row loads at 8 queues per slice give 0.9525,
0.8925 and 0.7875 grants per cycle with 22, 30 and 32 flows, and a grant
in every cycle with 4 to 20 and 24 to 28 (run held-rows-1). ``N`` is
bounded only by the port's 512 flows (1,024 at 16 queues per slice), so
no queue of fixed depth covers every load, and a deeper queue only moves
the count at which refills wait. Keeping a waiting pair for any number of flows takes a bit
beside each flow's ``L`` and the logic to find a marked flow again: the
two ports' 1,024 bits at 8 queues per slice, as scan flops of 0.3645 um2,
are 373 um2, about 3 points of the scheduler's utilization, which stands
at 58.79% against the required 52% in a fixed outline (run measure-6). At
16 queues per slice every row of both macros is in use, so the pairs
cannot wait in the macros either. This mend is not made, and the in-turn
held-row loads stay a listed miss.

No bound is derived on a refill's wait under other loads. The grant rate
is checked by the testbench's rate runs at 8 and 16 queues per slice, not
by a proof. The pipeline model (Gerenuk-ROB Murphi models, section 3)
checks the counts and the spill queue's order of reads at a reduced size,
with flow 0 held at seven requests.
