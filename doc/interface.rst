.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of Gerenuk-ROB
.. ===========================================================================

============================
Gerenuk-ROB interface
============================

1. Overview
===========

Gerenuk-ROB takes requests from 32 ingress sources, grants each one a
reserved reorder slot, accepts the granted cells from four fabric link
groups and releases every output queue's cells in grant order on four
egress streams. Every port except the register ring is synchronous to
``core_clk``. The ring is synchronous to ``ring_clk``. All widths below are
for 8 queues per slice (``QUEUES_PER_SLICE`` = 8, 32 queues). Queue
fields keep the widths below for any value from 8 to 16.

A queue number on a top-level port is global. With ``QUEUES_PER_SLICE``
written Q, queue ``q`` belongs to slice ``q / Q`` and is local queue
``q % Q`` there, and the block has 4Q queues. A slot number on a
top-level port has nine bits: slice in bits 8:7, slot within the slice in
bits 6:0. Sources are numbered 0 to 31, and request port ``p`` carries
sources ``16p`` to ``16p + 15``. A flow is one (source, queue) pair.

2. Top-level ports
==================

The following table lists the ports of ``rob_top``. Bus fields of link
group, request port or slice ``n`` lie at ``[n*W + W-1 : n*W]`` for a field
of width ``W``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 850 MHz (1.176 ns).
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin, asserted and
       released on ``core_clk`` edges (section 6).
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 200 MHz, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin, asserted and
       released on ``ring_clk`` edges (section 6).
   * - ``cell_valid``
     - in
     - 4
     - One per link group: a beat is present.
   * - ``cell_first``
     - in
     - 4
     - Beat 0 of a cell.
   * - ``cell_slot``
     - in
     - 4 x 9
     - Granted slot of the cell (slice, slot), on every beat.
   * - ``cell_data``
     - in
     - 4 x 256
     - Beat data. Beat ``b`` carries cell bytes ``32b`` to ``32b + 31``,
       byte ``32b`` in bits 7:0.
   * - ``cell_crc``
     - in
     - 4 x 32
     - CRC-32 of the cell's 128 bytes, valid on beat 3.
   * - ``req_valid``
     - in
     - 2
     - One per request port: a request is present.
   * - ``req_source``
     - in
     - 2 x 4
     - Source within the port.
   * - ``req_queue``
     - in
     - 2 x 6
     - Global queue.
   * - ``gnt_valid``
     - out
     - 1
     - A grant is issued in this cycle.
   * - ``gnt_source``
     - out
     - 5
     - Granted source.
   * - ``gnt_queue``
     - out
     - 6
     - Granted global queue.
   * - ``gnt_slot``
     - out
     - 9
     - Reserved slot (slice, slot).
   * - ``rob_ready``
     - out
     - 1
     - Block ready: requests, cells and credits are accepted and grants
       are valid (section 6).
   * - ``egr_valid``
     - out
     - 4
     - One per slice: an egress beat is offered.
   * - ``egr_ready``
     - in
     - 4
     - The egress receiver takes the offered beat.
   * - ``egr_first``
     - out
     - 4
     - Beat 0 of a cell.
   * - ``egr_last``
     - out
     - 4
     - Beat 3 of a cell.
   * - ``egr_error``
     - out
     - 4
     - On beat 3: the cell failed its CRC-32 check.
   * - ``egr_queue``
     - out
     - 4 x 6
     - Global queue of the cell, on every beat.
   * - ``egr_data``
     - out
     - 4 x 256
     - Beat data, in the order of ``cell_data``.
   * - ``crd_valid``
     - in
     - 4
     - One per slice: one egress credit is returned.
   * - ``crd_queue``
     - in
     - 4 x 4
     - Local queue of the returned credit.
   * - ``ring_in_valid``
     - in
     - 1
     - Ring flit present.
   * - ``ring_in_data``
     - in
     - 16
     - Ring flit.
   * - ``ring_out_valid``
     - out
     - 1
     - Ring flit present.
   * - ``ring_out_data``
     - out
     - 16
     - Ring flit.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the test enable of every clock gate.
   * - ``scan_in``
     - in
     - 13
     - Scan chain inputs. Chains 0 to 7 pass through the partitions,
       chains 8 to 11 hold the top's ``core_clk`` flops and chain 12 its
       ``ring_clk`` flops.
   * - ``scan_out``
     - out
     - 13
     - Scan chain outputs, numbered as ``scan_in``.

The following table gives the timing budget of each interface in the
functional mode. Delays are measured from the mean clock arrival at the
block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``cell_*``, ``req_*``
     - input delay 470 ps
   * - ``egr_ready``, ``crd_*``
     - input delay 470 ps (registered outputs of the egress receiver)
   * - ``egr_valid``, ``egr_first``, ``egr_last``, ``egr_error``,
       ``egr_queue``, ``egr_data``
     - output delay 530 ps
   * - ``gnt_*``, ``rob_ready``
     - output delay 590 ps (the transmit block is across the die)
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns each way on ``ring_clk``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - input delay 470 ps, output delay 530 ps, on ``ring_clk`` for chain
       12 and on ``core_clk`` for the rest

3. Requests and grants
======================

3.1 Requests
------------

Request port ``p`` presents one request in a cycle in which
``req_valid[p]`` is high, for flow (``16p + req_source``, ``req_queue``).
Both ports may present a request in the same cycle. A request is a
valid-only transfer: it is counted in the cycle it is presented and is
never refused while ``rob_ready`` is high.

The scheduler counts the requests of each flow that have not yet been
granted. The ingress must not hold more than 256 such requests for one
flow. A request beyond 256 is a violation. The block may then count up to
two more requests of the flow, and beyond that discards the request and
counts it in ``REQUEST_OVERFLOWS``. Where the count's storage is full, one
counted request of the flow is discarded with it and counted there too.
Grants plus ``REQUEST_OVERFLOWS`` therefore always equal the requests
presented, no grant is issued without a request, and no request is
discarded while its flow holds 255 or fewer. A request for queue 4Q or
more is discarded and counted in ``REQUEST_OVERFLOWS``.

3.2 Grants
----------

The scheduler issues at most one grant per cycle. A grant in a cycle in
which ``gnt_valid`` is high names a flow with at least one counted request
and takes one request from its count. Each counted request is granted
exactly once. The slot in ``gnt_slot`` lies in the slice that owns
``gnt_queue``. It is reserved until the slice has read the cell out for
release, which can be before its beat 0 leaves the egress pins. A slot is
never granted again while it is reserved.

A grant is issued only when all of the following hold:

* the queue holds fewer reserved slots than ``SLOT_CAP``,
* the source has fewer than ``THROTTLE`` grants whose cells have not yet
  arrived,
* the queue's slice has a free slot.

Among queues with an eligible flow, queues are served in round-robin
order. The round-robin order takes local queue 0 of slices 0 to 3, then
local queue 1 of slices 0 to 3, and so on, so that consecutive grants fall
on different slices wherever the traffic allows. Within a queue, sources
are served in round-robin order, and each queue's pointer starts at a different source after reset
(queue ``q`` starts at source ``q mod 32``), so that the queues' pointers
do not move in step under throttling. A source skipped because it is
throttled does not move the pointer.

The scheduler sustains one grant per cycle with requests spread over both
ports, while both ports present a request in every cycle, and while all
requests come through one port, also when the flows are deep.
With all requests on one port and a grant in every cycle, this holds
while the port's requests do not go in turn to more flows that cannot be
granted than its spill queue covers: 32 such flows in turn beside four
deep flows give 0.7875 grants per cycle (design specification, section
3.1).

4. Cells
========

4.1 Beats
---------

A cell is four beats on one link group in four consecutive cycles. Beat 0
has ``cell_first`` high. All four beats carry the same ``cell_slot``, and
beat 3 carries the cell's CRC-32 in ``cell_crc``. The CRC is the IEEE 802.3
CRC-32 (polynomial 0x04C11DB7, reflected input and output, initial value
0xFFFFFFFF, final inversion) over the 128 bytes in byte order.

4.2 Ingress contract
--------------------

The fabric's last stage must keep to the following rules. The following
table gives them with the block's action on a violation.

.. list-table::
   :header-rows: 1

   * - Rule
     - On a violation
   * - At most one link group carries a beat for a given slice in any
       cycle.
     - The beat of the lowest-numbered link group is taken. The others are
       discarded and counted in ``INGRESS_COLLISIONS``.
   * - The four beats of a cell are consecutive on one link group, with the
       same slot.
     - A beat that does not continue a cell in progress, and every
       remaining beat of a cell whose sequence breaks, is discarded and
       counted in ``SLOT_DISCARDS``. A cell that is cut short is not
       written. A cell whose beats stay consecutive for its slice but
       move to another link group is accepted.
   * - A cell is sent only into a slot that the block granted since the
       last rise of ``rob_ready``, once.
     - Beats for a slot that is not reserved, or whose cell has already
       arrived, are discarded and counted in ``SLOT_DISCARDS``.
   * - Beat 0 of a cell reaches the cell pins at least 8 cycles after the
       cycle in which its grant was on the grant pins.
     - The beat may be discarded as for a slot that is not reserved.
   * - No request or beat is sent while ``rob_ready`` is low.
     - It is discarded and counted in ``NOT_READY_DISCARDS``.
   * - At most 256 ungranted requests are held for one flow.
     - See section 3.1.

A cell whose CRC check fails is never dropped. It is released in its place
in grant order with ``egr_error`` high on beat 3, and counted in
``CRC_ERRORS``.

5. Egress and credits
=====================

5.1 Egress beats
----------------

Each slice drives one egress stream. A beat is transferred in a cycle in
which ``egr_valid`` and ``egr_ready`` are both high. ``egr_valid`` does not
depend on ``egr_ready``, and once a beat is offered, it and its side-band
signals stay unchanged until it is transferred. The four beats of a cell
are offered in order, with ``egr_first`` on beat 0 and ``egr_last`` on beat
3, before any beat of another cell of that slice. ``egr_queue`` carries the
global queue on every beat.

Each queue's cells leave in the order in which their slots were granted. A
cell leaves only when it has arrived whole and every cell granted earlier
to its queue has left. Queues of one slice are served in round-robin order
among the queues whose head cell has arrived and which hold a credit.
After a core reset, each slice's round-robin starts at local queue 0.

When, from four cycles before its beat 3 is on the cell pins, ``egr_ready``
is high, its queue holds a credit and no other cell of the slice starts to
leave, beat 0 of a cell that is next in its queue leaves the egress pins
at most 14 cycles after its beat 3.

5.2 Credits
-----------

The block keeps one egress credit count per queue. A credit allows one
cell. A count is raised by one in each cycle in which ``crd_valid`` is high
for that slice and ``crd_queue`` names the queue, and lowered by one when a
cell of the queue is released. A return and a release in the same cycle
leave the count unchanged. The receiver must not hold more than 255
credits outstanding for one queue.

Every count is zero after a core reset. While ``rob_ready`` is low the
block ignores ``crd_valid`` and offers no egress beat. The egress receiver
therefore discards a partial cell when ``rob_ready`` falls, and returns one
credit for each free place of every queue after ``rob_ready`` rises. A
credit return for local queue Q or more is ignored.

6. Block ready and resets
=========================

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each enters a synchronizer of its own clock, with three capture
stages cleared by the pin and two plain stages after them, so the reset is
asserted and released on clock edges and every register of the domain
enters and leaves reset on the same edges. The clock must therefore run
for a reset to take effect. A core reset alone clears every slot, request
count, credit count, throttle count, status counter and cell in flight, and
leaves the ring registers as they are. A ring reset alone returns every
ring register to its reset value and leaves traffic running.

The following table gives the rising edges of the domain's clock, numbered
1, 2, 3 and so on after the pin changes, at which the registers are reset.
A stage can resolve late when the pin changes close to an edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Registers
   * - Falls
     - In reset from edge 3, or edge 4 if the first plain stage resolves
       late. ``rob_ready`` is still high after edges 1 and 2 and low from
       the first reset edge.
   * - Rises
     - Edge 5 is the last reset edge, one later for each capture stage
       that resolves late. The logic runs from the edge after it.
   * - Falls and rises between two edges
     - Reset on edges 3, 4 and 5. A stage that resolves late removes
       edge 3 or adds edge 6.
   * - Low from power-up
     - The two plain stages start at unknown values, so every output is
       undefined until the first reset edge, edge 3 at the latest, and the
       chip's side must ignore the outputs until then. The same holds for
       the ring outputs with ``ring_rst_n`` and ``ring_clk``.

A pulse therefore resets the domain on at least two edges in every case,
and any pulse that clears the synchronizer's capture flops resets the
block. The shortest such pulse is the minimum pulse width of the capture
flops' asynchronous clear at their pins: 30.2 ps at the slow corner with
an input transition of 10 ps, 40.3 ps at 40 ps and 161.1 ps at 160 ps.

After the core reset, every node of the register ring transfers its
settings to the core domain again, and ``rob_ready`` then stays low for
``QUIET_TIME`` more cycles of ``core_clk``, so that cells granted before
the reset have left the fabric. While ``rob_ready`` is low, the wait is
compared in every cycle with the core copy of ``QUIET_TIME``, so a write or
a ring reset during the wait applies as soon as it reaches the core copy
(section 7.2).

With ``ring_clk`` running and ``ring_rst_n`` released, ``rob_ready`` rises
no sooner than ``QUIET_TIME`` + 5 and no later than ``QUIET_TIME`` + 4
``core_clk`` cycles plus 6 ``ring_clk`` cycles after the fifth rising edge
of ``core_clk`` after ``core_rst_n`` rises (the last reset edge above),
one cycle more for each
synchronizer that resolves late. The later bound holds with ``core_clk`` at
least four times as fast as ``ring_clk``, as at the rated clocks. At any
other ratio it is ``QUIET_TIME`` + 7 ``core_clk`` cycles plus 6 ``ring_clk``
cycles.

While ``rob_ready`` is low no request, beat or credit is accepted and no
grant or egress beat is issued. Requests and beats sampled with
``rob_ready`` low on any rising edge of ``core_clk`` after ``core_rst_n``
rises, until ``rob_ready`` rises, are counted in ``NOT_READY_DISCARDS``.
When ``rob_ready`` rises the ingress has dropped every grant from before
the reset and resends requests for its backlog. A request or beat in the
first cycle in which ``rob_ready`` is high is accepted.

Cells in flight at a core reset are lost. The rule that no cell is dropped
holds from the rise of ``rob_ready``.

7. Register ring
================

7.1 Frames
----------

The ring carries frames of two flits, a header and a data flit, in two
consecutive cycles with ``ring_in_valid`` high. Frames may follow each
other without a gap, and ``ring_in_valid`` may be low between frames. Each
ring node registers every flit and passes it on, so a frame leaves on
``ring_out_*`` a fixed number of ``ring_clk`` cycles after it entered.

The header is laid out as the following table shows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - ``op``
     - 01 read, 10 write, 00 and 11 passed on untouched.
   * - 13
     - ``done``
     - Set by the node that carried out the frame.
   * - 12
     - ``error``
     - Set with ``done`` when the address is not implemented, or a write
       names a read-only register.
   * - 11:8
     - ``node``
     - Node number.
   * - 7:0
     - ``address``
     - Register address within the node.

The node whose number matches a header with ``done`` low carries out the
frame. A write loads the data flit into the register. A read replaces the
data flit with the register's value, zero-extended. Either sets ``done``.
A frame that returns with ``done`` low named no node. A frame cut by a ring
reset is lost. The first valid flit after the reset ends is taken as a
header.

7.2 Nodes and registers
-----------------------

The nodes stand in ring order: node 0 is the top, nodes 1 to 4 are slices
3 to 0, and node 5 is the scheduler. The following table lists the
registers.

.. list-table::
   :header-rows: 1

   * - Node
     - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0
     - 0x00
     - ``QUIET_TIME``
     - RW, 16 bits
     - 128
     - Cycles of ``core_clk`` that ``rob_ready`` stays low after the
       settings are transferred.
   * - 0
     - 0x10
     - ``INGRESS_COLLISIONS``
     - RO, 16 bits
     - 0
     - Beats discarded because two link groups addressed one slice.
   * - 0
     - 0x11
     - ``NOT_READY_DISCARDS``
     - RO, 16 bits
     - 0
     - Requests and beats discarded while ``rob_ready`` was low.
   * - 1 to 4
     - 0x10
     - ``CRC_ERRORS``
     - RO, 16 bits
     - 0
     - Cells of this slice released with ``egr_error``.
   * - 1 to 4
     - 0x11
     - ``SLOT_DISCARDS``
     - RO, 16 bits
     - 0
     - Beats of this slice discarded (section 4.2).
   * - 5
     - 0x00
     - ``SLOT_CAP``
     - RW, 8 bits
     - 32
     - Reserved slots that one queue may hold.
   * - 5
     - 0x01
     - ``THROTTLE``
     - RW, 8 bits
     - 16
     - Grants per source whose cells have not yet arrived.
   * - 5
     - 0x10
     - ``REQUEST_OVERFLOWS``
     - RO, 16 bits
     - 0
     - Requests discarded at a full flow count or a bad queue number.

Status counters count in the core domain, stop at 0xFFFF and are cleared
by a core reset. Settings and status cross between the clocks in a
handshake that repeats without pause. The following table gives its
bounds, one cycle of the synchronizer's clock more for each synchronizer
that resolves late.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bound
     - ``core_clk`` at least four times as fast as ``ring_clk``, as at the
       rated clocks
     - Any clock ratio
   * - From the ``ring_clk`` edge at which the node writes a setting until
       its core copy holds it
     - 6 ``ring_clk`` + 3 ``core_clk`` cycles
     - 6 ``ring_clk`` + 9 ``core_clk`` cycles
   * - Age of the counter value that a status read returns, at the
       ``ring_clk`` edge at which the node reads it
     - 10 ``ring_clk`` cycles
     - 10 ``ring_clk`` + 6 ``core_clk`` cycles

8. Partition ports
==================

The top registers the link groups at its south pins, steers each beat to
its slice and passes requests straight to the scheduler. It registers the
scheduler's grant into the band, decodes it to the slice that owns its
queue, and returns ``free_`` and ``arr_`` to the scheduler through one
register stage. ``cfg_ready`` is the block's ``rob_ready``. Every
partition port is synchronous to ``core_clk``.

8.1 rob_scheduler
-----------------

The following table lists the ports of ``rob_scheduler``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - Clock and synchronized core reset, active low, used synchronously.
   * - ``cfg_ready``
     - in
     - 1
     - Block ready. Requests are ignored and no grant is issued while low.
   * - ``cfg_slot_cap``, ``cfg_throttle``
     - in
     - 8, 8
     - Core copies of ``SLOT_CAP`` and ``THROTTLE``.
   * - ``req_valid``, ``req_source``, ``req_queue``
     - in
     - 2, 8, 12
     - Requests, as at the top.
   * - ``gnt_valid``, ``gnt_source``, ``gnt_queue``, ``gnt_slot``
     - out
     - 1, 5, 6, 9
     - Grant, from a register.
   * - ``free_valid``, ``free_slot``, ``free_queue``
     - in
     - 4, 4 x 7, 4 x 4
     - Slot freed by slice ``n``, with its local queue.
   * - ``arr_valid``, ``arr_source``
     - in
     - 4, 4 x 5
     - A cell arrived in slice ``n`` from this source.
   * - ``sts_request_overflows``
     - out
     - 16
     - ``REQUEST_OVERFLOWS``.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan.

8.2 rob_slice
-------------

The following table lists the ports of ``rob_slice``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - Clock and synchronized core reset, active low, used synchronously.
   * - ``cfg_ready``
     - in
     - 1
     - Block ready. Beats and credits are ignored and no egress beat is
       offered while low.
   * - ``cfg_queue_base``
     - in
     - 6
     - Global number of local queue 0, tied by the top to Q x slice.
   * - ``gnt_valid``, ``gnt_source``, ``gnt_queue``, ``gnt_slot``
     - in
     - 1, 5, 4, 7
     - A grant into this slice, local queue and slot.
   * - ``in_valid``, ``in_first``, ``in_slot``, ``in_data``, ``in_crc``
     - in
     - 1, 1, 7, 256, 32
     - Beats for this slice from the crossbar.
   * - ``free_valid``, ``free_slot``, ``free_queue``
     - out
     - 1, 7, 4
     - A slot is freed after its cell's last read.
   * - ``arr_valid``, ``arr_source``
     - out
     - 1, 5
     - A cell has arrived whole, with its source.
   * - ``egr_valid``, ``egr_ready``, ``egr_first``, ``egr_last``,
       ``egr_error``, ``egr_queue``, ``egr_data``
     - out, in, out, out, out, out, out
     - 1, 1, 1, 1, 1, 6, 256
     - Egress stream, straight to the top's pins.
   * - ``crd_valid``, ``crd_queue``
     - in
     - 1, 4
     - Credit returns, straight from the top's pins.
   * - ``sts_crc_errors``, ``sts_slot_discards``
     - out
     - 16, 16
     - ``CRC_ERRORS`` and ``SLOT_DISCARDS``.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan.

9. Events that meet
===================

The following table gives the outcome wherever two events can meet on one
address or resource in one cycle, or where the order is left free.

.. list-table::
   :header-rows: 1

   * - Events
     - Outcome
   * - Requests on both ports in one cycle
     - Both are counted. The ports' flows and counter macros are disjoint.
   * - Requests to one counter row in consecutive cycles
     - Both are counted. The second read is forwarded from the first's
       write.
   * - A request and a grant of one flow in one cycle
     - Both take effect. The count rises and falls by one.
   * - A request to a flow whose refill is waiting or in flight
     - The refill is cancelled, and an in-flight refill is dropped at
       write-back. The count stays exact (design specification, section 3.1).
   * - G1 picking a flow, slot, queue or source that G2 takes in the same
       cycle
     - G1 masks the flow, the last free slot of the slice, the last slot
       under the queue's cap, a source reaching its threshold and the last
       free refill entry of a port. No grant is lost or duplicated.
   * - A slot freed and a grant in one cycle
     - The freed slot may be granted from the next cycle on.
   * - Frees from several slices in one cycle
     - All are applied.
   * - A grant and a free of one queue in one cycle
     - The queue's slot count rises and falls by one.
   * - A grant and cell arrivals of one source in one cycle
     - The throttle count rises by one and falls by the number of
       arrivals (up to four).
   * - A grant appended to a queue while the queue's head is released
     - Both take effect. If the queue was empty, the new slot becomes its
       head after the append.
   * - A credit return and a release of one queue in one cycle
     - The count is unchanged.
   * - Two link groups addressing one slice
     - Section 4.2.
   * - A beat for a slot in the cycle its grant reaches the slice
     - Not allowed by the ingress contract (section 4.2).
   * - A ring write and a change of the same setting's core copy
     - The core copy takes the new value within the bound of section 7.2.
       The order against traffic in those cycles is free.
   * - Frames on the ring
     - Carried out in ring order, one at a time per node.
