.. ===========================================================================
.. specification.rst : Gerenuk-ROB design specification
.. ===========================================================================

================================
Gerenuk-ROB design specification
================================

1. Design
=========

Gerenuk-ROB is the egress reorder buffer of a fabric interface chip. It
schedules 32 ingress sources onto 32 output queues by request and grant,
holds each granted cell in a slot reserved at the grant, and releases each
queue's cells in grant order. The chip holds two of these blocks, one per
fabric half. The block is built in ASAP7 at 850 MHz as three hardened
levels: the scheduler partition ``rob_scheduler``, the reorder slice
``rob_slice`` placed four times, and the top ``rob_top``, which holds the
crossbar, the grant and slot-free paths and the register ring. The ports,
registers and ordering rules are given in the Gerenuk-ROB interface
document. The request-grant credit scheme, threshold grant throttling and
desynchronized round-robin follow the papers listed in "Switching Fabrics
with Small Internal Buffers" (Chrysos, Sapountzis and Katevenis, FORTH),
in particular "Scheduling in Switches with Small Internal Buffers"
(Globecom 2005) and "Preventing Buffer-Credit Accumulations in Switches
with Shared Small Output Queues" (HPSR 2006).

1.1 Main figures
----------------

The following table gives the main sizes and rates.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Core period
     - 1.176 ns
     - 850.3 MHz
   * - Cell
     - 128 bytes
     - four beats of 256 bits
   * - Egress rate
     - 870.7 Gb/s
     - 4 slices x 256 bits x 850.3 MHz
   * - Grant rate
     - one per cycle
     - four slices x one beat per cycle / four beats per cell
   * - Flows
     - 1,024
     - 32 sources x 32 queues, 512 per request port
   * - Slots
     - 512
     - 4 slices x 128
   * - Payload storage
     - 64 KiB
     - 512 slots x 128 bytes, in 16 fakeram_256x128
   * - Counter storage
     - 2 x 128 x 64 bits
     - 16 sources x 8 queue groups rows, 8 queues x 8 bits a row

The egress rate holds while every slice has an arrived cell with a credit.
A slice whose queues have no requests idles.

1.2 Size and queue count
------------------------

The number of output queues per slice (``QUEUES_PER_SLICE``) may be set
from 8 to 16 with the throughput unchanged. It was chosen from the first
synthesis of each level against the first size estimates, as the following
table shows. Counts are cells after ORFS synthesis at the slow corner.
Logic cells leave out buffers and ties, as the sign-off size check counts
them. The check's ceiling is 1.5 times the ``cells`` setting of the level's
limits, which was set at 26,700 for a first estimate of 20,000, so that the
ceiling was about twice the estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Ceiling then
     - 12 queues per slice
     - 8 queues per slice
   * - ``rob_scheduler``
     - 20,000
     - 40,050
     - 61,706 (54,408 logic)
     - 45,801 (40,655 logic) with a flag per flow
   * - ``rob_slice``
     - 20,000
     - 40,050
     - 17,036 (15,717 logic)
     - 15,191 (14,099 logic)

The scheduler's size follows the number of flows, since every flow keeps
its local count in flops and has its own source pick. At 12 queues per
slice it exceeded its ceiling by a third, so 8 queues per slice are used.
That puts the scheduler nearest its first estimate, at the cost of the
slices, which sit 30% below theirs. Keeping the excess flag per counter
row instead of per flow (section 3.1) brought the scheduler to 39,750
cells (35,561 logic). The top's own logic does not depend on the queue
count. Its first count was about 6,400 cells against 14,000 planned,
because the crossbar registers and ring nodes are all the top needs.

At RTL freeze the scheduler's planned size was corrected to the frozen
RTL at 8 queues per slice, 40,000 cells against the first estimate of
20,000, and its ``cells`` setting is now the planned size itself. The other
levels keep their first estimates. The following table gives the planned
sizes in force and the synthesized counts of the frozen RTL in the sign-off
runs named.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Ceiling
     - Frozen RTL, synthesized
     - Run
   * - ``rob_scheduler``
     - 40,000
     - 60,000
     - 39,750
     - scheduler-6
   * - ``rob_slice``
     - 20,000
     - 40,050
     - 15,197 (14,100 logic)
     - slice-13
   * - ``rob_top``, own logic
     - 14,000
     - 28,050
     - 10,458
     - rob_top-6

2. Operation
============

A source sends a request for a flow. The scheduler counts the flow's
requests, picks one flow per cycle, reserves a free slot in the slice that
owns the flow's queue and returns a grant. The source later sends the cell
as four beats on one of four link groups, each beat carrying the slot. The
top's crossbar steers the beats to the slice, which checks the CRC-32,
writes the payload into the slot and links the slot into its queue in
grant order at the grant. When a queue's head cell has arrived and the
queue holds an egress credit, the slice reads the cell out and sends its
four beats. The slot is then returned to the scheduler.

3. Scheduler
============

3.1 Flow counts
---------------

Each flow's count of ungranted requests ``C`` is held in two parts. A local
count ``L`` (0 to 3) is kept in flops for every flow. The excess ``M`` (0
to 255) is kept in the request-counter macro of the flow's port, eight
flows to a macro row. Each macro row has a field map in flops, a bit for
each field that is nonzero in the row as last written, and a flag ``H``,
the OR of the map, which is high while the row has been written since
reset and holds a nonzero field. A row whose flag is low reads as all zero,
whatever the macro holds. So ``C = L + (H ? M : 0) + S``, with ``H`` the
flag of the flow's row and ``S`` the spilled requests of the flow that have
not yet been written (section 3.2). A flow is eligible for a grant when
``L`` is at least 1.

Requests and grants change ``L`` alone, and the macro is used only to
spill two requests from ``L`` or to refill ``L`` with up to two. The
following table gives the rules. Events of one cycle are applied in the
order grant, then request.

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
     - Action
     - Macro access
   * - Request
     - ``L`` < 3
     - ``L + 1``; a waiting or in-flight refill of the flow is cancelled
     - none
   * - Request
     - ``L`` = 3
     - ``L`` = 2; two requests are spilled into the port's spill queue
     - none
   * - Spill of ``n`` (1 to 3) spilled pairs
     - ``H`` low
     - The whole row is written, ``M = 2n`` in the flow's field and zero
       in the others; ``H`` set
     - write
   * - Spill of ``n`` spilled pairs
     - ``H`` high
     - Each pair in turn, by ``M`` as it stands: ``M`` <= 252, ``M + 2``;
       ``M`` = 253 or 254, ``M + 1`` and one overflow (the request is
       discarded); ``M`` = 255, ``M`` unchanged and two overflows (the
       request and one counted request are discarded)
     - read, write
   * - Grant
     - ``L`` >= 1
     - ``L - 1``; a refill is posted if the flow's map bit is high or a
       spill of the flow is queued or in flight, no refill of the flow is waiting or
       in flight, and ``L`` is then 0, or ``L`` is then 1 and the port's
       refill queue held fewer than four entries at the start of the cycle
     - none
   * - Refill
     - ``H`` high
     - ``k = min(M, 2)``; ``M - k``; ``L + k``; the map and ``H`` follow
       the row as written. A refill that finds ``M`` = 0 (its request
       cancelled it in flight) changes nothing.
     - read, write

A spill finds ``M`` at 253 or more only when ``C`` is already 256 or more,
so no request within the ingress contract is discarded. A flow can hold up
to 258 counted requests after a violation, ``M`` never wraps, and grants
plus overflows always equal the requests presented.

A refill is posted only when a grant leaves ``L`` at 1 or 0 and is
cancelled by any request to its flow, so ``L`` is 0 or 1 when the refill
writes and ``L + k`` never exceeds 3. A spill needs ``L`` = 3 and so never
meets a refill that will write.

A refill posted when ``L`` reaches 0 leaves the flow without an eligible
request until it writes, five cycles after the grant at the earliest. A
flow granted more often than that, as when a few deep flows share the
grants, is therefore refilled while ``L`` is still 1. Such an early refill
is posted only while the port's refill queue holds fewer than four entries,
because it can raise ``L`` to 3, after which the flow's next request
spills. It costs at most two reads, its own and the spill that it can
bring forward.

A refill that writes into ``L`` = 0 brings two requests while ``M`` holds
two, so a deep flow refilled this way refills at most once every two
grants, and spills at most once every two requests because a spill leaves
``L`` at 2. Reads of these kinds come to at most half a read per request
and half a read per grant. At the required peak of one request per port
per cycle and one grant per cycle, a port uses at most 0.5 + 0.5 = 1.0
read per cycle when every request and grant falls on that port, and 0.75
when grants are spread evenly over both. Early refills stop while four or
more entries wait, so on their own they never fill the queue. These are
worst cases.

At the peak the port has no read to spare, so the order of its reads
decides whether granted flows run dry. Refills therefore take the read
port ahead of spills, and a refill waits only for the refills ahead of it
while the spill queue has room. Spills wait in the spill queue, where a
spill joins the waiting entry of its own flow, so that spills to a few
flows need fewer reads than they bring pairs. The budget bounds the reads
that a load needs, and the order decides when they are made. Neither is
proved to give a grant in every cycle. The testbench's rate runs check it
at the peak, with the read port shared by refills of deep flows and spills
to a queue held at its cap (section 3.2).

The order covers a run of spills only as far as the spill queue holds the
spills that refills push aside. Flows that take a port's requests in turn
without being granted all reach ``L`` = 3 in the same round and then spill
in a run of one spill a cycle, one to each flow, so no spill joins
another's entry. While the refills of the flows being granted take every
other read, about half of the run's spills must wait, and once seven
entries wait the spills take every read until the run ends. With four
deep flows granted in turn beside such flows (the testbench's held-row
loads, 8 queues per slice, run held-rows-1), 4 to 20 flows in turn give a
grant in every cycle, 22 give 0.9525 grants per cycle, 24 to 28 give one,
30 give 0.8925 and 32 give 0.7875; drawn at random, 4 to 32 give a grant
in every cycle. The number of such flows is bounded only by the port's
512 flows (1,024 at 16 queues per slice), and keeping a waiting spill for
each of them takes storage of about a bit per flow beside ``L``, which the
scheduler's area does not allow (scheduler document, section 6.4). One
grant per cycle at the one-port peak is therefore not held for every
number of flows that take requests in turn without being granted.

A deep flow reads the macro only when a request finds ``L``
at 3 or a grant takes ``L`` to 1 or 0, so a load that keeps a port's
flows deep does not by itself hold the read port near that bound. Flows
of up to three requests never use the macro, and their grants post no
refill even where their row holds a deeper flow's excess, because posting
follows the flow's own map bit.

The field maps take 512 flops a port. A flag per row alone would post a
refill at every grant of a shallow flow in a row that a deep flow keeps
flagged, and each such refill would read an empty field. With every other
request of one port on a deep flow and the rest on single requests in the
same rows, those reads held the refill queue full and the port below one
grant per cycle (the testbench's one-port mixed-row run).

The flag is kept per row and not per flow to save area: per flow it would
add 1,024 flops and their update paths to the 2,048 of ``L``. At reset
every flag is low, so no macro row is read before it is written whole, and
the macros need no clearing.

3.2 Counter macro pipeline
--------------------------

Each port has one fakeregfile_128x64 behind the ``sram_regfile`` wrapper.
Row ``{source[3:0] within the port, queue[5:3]}`` holds the eight ``M``
fields of queues ``queue[5:3] x 8`` to ``queue[5:3] x 8 + 7``, field
``queue[2:0]`` in bits ``8 x queue[2:0] + 7`` to ``8 x queue[2:0]``. A
write to a row whose flag is high uses the macro's bit mask, so it changes
one field only. A spill waits in an eight-entry spill queue per port, and
joins the entry of its own flow where one waits with fewer than three
pairs and is not being read. A refill waits in an eight-entry refill queue
per port. The refill at the head of its queue takes the read port unless
seven spill entries wait, or a spill of its own flow waits, whose pairs
its read would miss. The oldest spill entry takes the read port
otherwise. So the spill queue never holds more than seven entries, and a
request never waits. Each refill queue entry compares its flow with the
incoming requests for cancellation, and a refill whose entry is cancelled
while its read is in flight is dropped at write-back. A read of a row whose write is still in
the pipeline is forwarded from the write stage, whole, so that the row's
flag is computed from the row as written.

3.3 Grant pipeline
------------------

Grants take two stages.

G1 picks a queue by round-robin over the queues that have an eligible,
unthrottled source, hold fewer slots than ``SLOT_CAP``, whose slice has a
free slot and whose port can take a refill entry. In the same cycle it
picks a source of that queue by the queue's own round-robin pointer. The
queue round-robin interleaves the slices (local queue 0 of slices 0 to 3,
then local queue 1, and so on), so that consecutive grants fall on
different slices and each slice's cells arrive at an even rate. The
source picks of all 32 queues are made in parallel and the queue pick
selects one.

G2 finds the first free slot of the queue's slice among 128 and marks it,
lowers the slice's free count, raises the queue's slot count, lowers the
flow's ``L`` and posts a refill where section 3.1 says so, raises the
source's throttle count and registers the grant. The grant register drives
the grant ports.

G1 works on state registered a cycle earlier, so it masks what G2 takes in
the same cycle: the flow itself, the last free slot of a slice, the last
slot under a queue's cap, a source that reaches its threshold and the last
free refill entry of a port (counting the entry that G2 posts in that
cycle). If G2 still finds no free slot, no grant is issued and the flow
keeps its count. Back-to-back grants never share a slot, because G2 marks
and searches in one cycle.

3.4 Slot, cap and throttle counts
---------------------------------

Each slice has 128 free bits and a free count. A ``free_`` return sets the
slot's bit and lowers the queue's slot count, one return per slice per
cycle. Each source has a count of grants whose cell has not arrived,
raised at the grant and lowered by each ``arr_`` report. The source is
masked while its count is at ``THROTTLE`` or above. A queue is masked
while its slot count is at ``SLOT_CAP`` or above.

4. Reorder slice
================

4.1 Phases and rows
-------------------

A phase bit, set by reset, makes even cycles write cycles and odd cycles
read cycles for the four payload macros. It is an enable, never a divided
clock. Two beats form a 512-bit row: beats 0 and 1 go to row ``2 x slot``,
beats 2 and 3 to row ``2 x slot + 1``. A pair that completes in a read
cycle waits one cycle.

4.2 Arrival and release
-----------------------

When a cell's second row is written, the slot's arrival bit and its CRC
status are set in flops beside each other, and the source, read from the
slot table, is reported on ``arr_``. The slot table is written once, at
the grant, and read once, at arrival, so each of its ports has one user.
Each queue keeps its slots in grant order as a linked list, with the
next-slot links in the order macro and head and tail in flops. Every cycle
the queue heads are checked against the arrival bits and the credit
counts, and a round-robin pick starts the two reads of a cell. The next
pick overlaps the current cell so that the egress port never idles. After
the last read the arrival bit is cleared and the slot is returned on
``free_`` with its queue.

5. Top
======

Each link group's beats are registered at the south pins below it and run
along the south band to all four slices. Under each slice a one-hot select
takes the link group whose slot field names that slice, and collisions are
resolved as the interface document says. The grant register of the
scheduler drives the west pins, and a band register carries the grant to
the slices. ``free_`` and ``arr_`` return through the band with one
register stage.

The ring enters on the east edge, passes six nodes (top, slice 3 to slice
0, scheduler) in the band, and returns to the east edge. Each node holds
its registers in the ``ring_clk`` domain and copies them to and from the
core domain by a four-phase request-acknowledge handshake, so the
partitions have one clock. Transfers repeat without pause, so the core copy
follows the ring register. After a core reset the core copies return to
their reset values and a node reports its settings loaded once the first
transfer after the reset completes. ``rob_ready`` rises ``QUIET_TIME`` + 3
cycles after every node has reported its settings loaded.

6. Resets
=========

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and pass a
``reset_sync`` in their own domain, which asserts and releases the reset
on clock edges. The partitions get the synchronized core reset on
``core_rst_n`` and use it synchronously, because no ASAP7 scan flop has an
asynchronous reset. The effect of each reset alone is given in the
interface document. A handshake interrupted by a reset of either side
returns to idle, because each side resets to its idle state and the other
side waits for it.
