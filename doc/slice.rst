.. ===========================================================================
.. slice.rst : reorder slice units, pipelines and memories
.. ===========================================================================

============================
Gerenuk-ROB reorder slice
============================

1. Design
=========

``rob_slice`` holds 128 reorder slots of one 128-byte cell each and releases
the cells of its ``QUEUES_PER_SLICE`` local queues in grant order. It takes
one beat per cycle from the crossbar and sends one beat per cycle on its
egress stream. Every queue loop in the RTL runs to ``QUEUES_PER_SLICE`` from
``rob_pkg``, so the slice builds for 8 to 16 queues.

The write path checks each beat, pairs beats into 512-bit rows, writes them
into the payload macros in write cycles and checks the CRC-32. When the
second row of a cell is written, the slot's arrival bit is set. The release
path keeps each queue's slots in grant order, checks every queue head
against the arrival bits and the credit counts, picks a queue by
round-robin and reads the cell in two read cycles into an egress buffer.

The following table lists the units. Each unit is one module in one file
under ``rtl/slice``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``rob_slice``
     - Partition top. Registers ``cfg_ready``, ``cfg_queue_base`` and the
       grant, and connects the units.
   * - ``cell_writer``
     - Input register, beat counting and sequence checks, pairing of beats
       into rows, write-phase wait, ``SLOT_DISCARDS`` count.
   * - ``crc32_check``
     - CRC-32 remainder, one beat per cycle, compared after beat 3.
   * - ``payload_buffer``
     - Phase bit and the ``sram_payload`` wrapper (four fakeram_256x128).
   * - ``slot_table``
     - Reservation, arrival and CRC status bits in flops, and the slot
       descriptors in one fakeregfile_128x64. Drives ``arr_``.
   * - ``grant_order``
     - Per-queue lists in grant order. Next-slot links in one
       fakeregfile_128x64, head, tail and occupancy per queue in flops.
   * - ``credit_counter``
     - One 8-bit credit count per queue.
   * - ``release_arbiter``
     - Head check, round-robin pick, the two payload reads of a cell and
       ``free_``.
   * - ``egress_port``
     - Three-row egress buffer, output register, ``CRC_ERRORS`` count.

2. Ports and clocking
=====================

The ports are those of ``rob_slice`` in the Gerenuk-ROB interface,
section 8.2. Every flop is on ``core_clk`` and is reset synchronously by
``core_rst_n``. Control state is reset. Data registers that are read only
behind a valid bit (beat, row and egress data, descriptors in flight, head
and tail slots, CRC status) have no reset. The wide data registers load
through ``clock_gate`` wrappers with ``scan_en`` as test enable.
``scan_out`` is tied low and ``scan_in`` is left unread until the chains are
stitched.

The following table gives the first register behind each input and the
register behind each output.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Ports
     - Registers
   * - ``in_*``
     - Input register in ``cell_writer``. Data and CRC load through a clock
       gate enabled by ``in_valid``.
   * - ``gnt_*``, ``cfg_ready``, ``cfg_queue_base``
     - Input registers in ``rob_slice``.
   * - ``crd_*``
     - Input register in ``credit_counter``.
   * - ``egr_ready``
     - Not registered. It enables the output register's clock gate and
       steps the egress row pointers, a path of a few gates.
   * - ``egr_*`` outputs
     - Output register in ``egress_port``.
   * - ``free_*``, ``arr_*``, ``sts_*``
     - Registers in ``release_arbiter``, ``slot_table``, ``cell_writer``
       and ``egress_port``.

``egr_ready`` is the one input used before a register. The valid/ready rule
of the interface requires the output register to hold or advance in the
cycle in which ``egr_ready`` is seen, so registering it first would cost a
beat of throughput or a second output stage.

3. Write path
=============

3.1 Beat checks
---------------

A beat is taken when its registered ``in_valid`` and the registered
``cfg_ready`` are both high. A taken beat with ``in_first`` high starts a
cell when its slot is reserved, has no arrival bit set and is not the slot
whose arrival is being recorded in that cycle. A taken beat with
``in_first`` low continues the cell in progress when it is the next beat of
that cell and carries the same slot. Every other taken beat is discarded
and counted in ``SLOT_DISCARDS``, which stops at 0xFFFF. A cycle without a
continuing beat ends the cell in progress, and a cell that ends before its
beat 3 is not marked as arrived.

3.2 Rows and the write phase
----------------------------

The phase bit is set by reset, so the first cycle after reset is a write
cycle, and it toggles in every cycle. It selects the macro port and enables
each port only in its own phase. It is never used as a clock.

Beats 0 and 2 are loaded into the low half register. Beats 1 and 3 complete
a row. In a write cycle the row is written at once from the input register
and the low half. In a read cycle the odd beat is loaded into a hold
register and the row is written in the next cycle, which is a write cycle.
The next beat is even and loads the low half on the same edge as that
write, so one hold register is enough. Row ``2 x slot`` holds beats 0 and 1,
row ``2 x slot + 1`` holds beats 2 and 3.

Each beat is split by quarters of 128 bits across the four banks. Banks 0
and 1 hold bits 0 to 127 of the even and the odd beat, banks 2 and 3 bits
128 to 255. Banks 0 and 1 face one logic column and banks 2 and 3 the
other, so every ingress and egress bit stays within one pair of banks and
never crosses the slice (partition implementation, section 3).

3.3 CRC-32
----------

The remainder is the reflected IEEE 802.3 CRC-32 (polynomial 0xEDB88320,
start value 0xFFFFFFFF) over the beat bits from bit 0 to bit 255, which is
the byte order of the interface with the least significant bit of each byte
first. Each remainder bit is one XOR tree over fixed taps of the beat, and
the remainder term joins at the root. The taps are computed at elaboration
by constant functions. The remainder loads on every valid beat and is
restarted by ``in_first``. In the cycle after beat 3 the inverted remainder
is compared with ``in_crc`` of beat 3, taken as the CRC value with its least
significant bit in bit 0.

3.4 Arrival
-----------

The cycle after beat 3 is the arrival stage. At its end the slot's arrival
bit is set and its CRC status bit is written, in flops beside each other. In
the same cycle the slot's descriptor is read, and the source leaves on
``arr_source`` with ``arr_valid`` two cycles later.

The following table gives the write path cycle by cycle, where beat 3 of a
cell is on the ``in_`` ports in cycle T.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - T
     - Beat 3 on ``in_*``.
   * - T + 1
     - Beat checks, CRC remainder update. Row 1 is written at the end of
       the cycle if it is a write cycle, else loaded into the hold
       register.
   * - T + 2
     - A held row 1 is written. CRC compare. Arrival bit and CRC status
       set at the end of the cycle. Descriptor read.
   * - T + 3
     - Head check sees the arrival bit. Source registered.
   * - T + 4
     - ``arr_valid`` and ``arr_source`` on the ports.

4. Release path
===============

4.1 Grant order
---------------

A grant is registered and appended to its queue in the next cycle. In the
same cycle the reservation bit is set and the descriptor is written. If the
queue holds slots, the new slot is written as the link of the old tail. If
the queue is empty, or its only slot is being popped in the same cycle, the
new slot becomes the head directly. The second case avoids reading the old
head's link on the edge that writes it.

A pop reads the link of the popped head in the cycle after the pick. The
link goes straight from the order macro into the head register of that
queue in the next cycle, so that one queue alone can release a cell every
four cycles. This path is a macro clock-to-output and a 3:1 select. A pop of
the only slot clears the queue's occupancy bit and leaves the head as it
is.

4.2 Head check and pick
-----------------------

Every cycle each queue is ready when it holds slots, its head slot has its
arrival bit set and its credit count is not zero. The ready bits are
registered. In a write cycle with no second read pending, with a free
egress row and ``cfg_ready`` high, the round-robin picks the first ready
queue after the last one picked. Picks are at least four cycles apart, and
the popped queue's head, occupancy and credit are updated before the head
check that feeds the next pick.

4.3 Reads and egress
--------------------

The pick drives the read of row 0 in the next cycle, which is a read cycle.
Row 1 is read two cycles later, when an egress row is free. The CRC status
of the slot travels with row 1. Read data is taken from the macro outputs
straight into one of three egress rows. The output register takes the low
and then the high half of the oldest row whenever it is empty or its beat is
transferred. A row is counted from its read until its high half enters the
output register, and no read is issued while three rows are counted. Three
rows cover the two reads in flight while the oldest row drains, so the
stream keeps one beat per cycle and a low ``egr_ready`` never loses a beat.
Each egress row has one clock gate for each quarter of its 512 bits, all on
the row's load enable, so that each gated clock tree stays within one pair
of banks.
``egr_queue`` is ``cfg_queue_base`` plus the local queue. ``egr_error`` is
high only on beat 3 of a cell whose CRC check failed.

4.4 Credits and slot release
----------------------------

A credit is returned by a registered ``crd_valid`` while ``cfg_ready`` is
high, for a local queue below ``QUEUES_PER_SLICE``. A credit is taken in the
cycle of the first read of a cell. A return and a take in the same cycle
leave the count unchanged. After the read of row 1 the slot's reservation
and arrival bits are cleared and the slot is reported on ``free_valid``,
``free_slot`` and ``free_queue`` for one cycle.

The following table gives the release path cycle by cycle, where W is the
write cycle of the pick.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - W
     - Round-robin pick.
   * - W + 1
     - Row 0 read. Link read of the popped head. Credit taken.
   * - W + 2
     - Row 0 taken into an egress row. Head of the popped queue updated.
       Row 1 read decided.
   * - W + 3
     - Row 1 read. Beat 0 loaded into the output register. Reservation and
       arrival bits cleared at the end of the cycle.
   * - W + 4
     - Beat 0 on ``egr_*``. ``free_valid``. Earliest next pick.
   * - W + 5 to W + 7
     - Beats 1 to 3 on ``egr_*``, with ``egr_ready`` high.

5. Memories and row layouts
===========================

The following table lists the macros of one slice.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Memory
     - Macros
     - Rows and use
   * - Payload
     - 4 x fakeram_256x128 behind ``sram_payload``
     - 256 rows of 512 bits. Row ``2 x slot`` holds beat 0 in bits 255:0
       and beat 1 in bits 511:256, row ``2 x slot + 1`` holds beats 2 and
       3. Macro ``k`` holds bits ``128k + 127`` to ``128k``. Written in
       write cycles and read in read cycles.
   * - Descriptors
     - 1 x fakeregfile_128x64 behind ``sram_regfile``
     - Row ``slot``. Source in bits 4:0, local queue in bits 8:5, other
       bits masked. Written once at the grant and read once at arrival.
   * - Order links
     - 1 x fakeregfile_128x64 behind ``sram_regfile``
     - Row ``slot``. Next slot of the same queue in bits 6:0, other bits
       masked. Written at an append to a queue that holds slots, read at a
       pop.

The following table lists the state held in flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - State
     - Bits
     - Unit
   * - Reservation, arrival and CRC status per slot
     - 3 x 128
     - ``slot_table``
   * - Head, tail and occupancy per queue
     - 15 per queue
     - ``grant_order``
   * - Credit count per queue
     - 8 per queue
     - ``credit_counter``
   * - Input register, low half, hold register
     - 297 + 256 + 256
     - ``cell_writer``
   * - Egress rows and output register
     - 3 x 512 + 256
     - ``egress_port``

6. Latency
==========

The interface allows 14 cycles from beat 3 on the cell pins to beat 0 on
the egress pins for a cell that is next in its queue, with a credit,
``egr_ready`` high and no other cell of the slice in progress. The top
spends two cycles before the slice's ``in_`` ports and none after its
``egr_`` ports, so the slice must show beat 0 by cycle T + 12, where beat 3
is on the ``in_`` ports in cycle T. The following table gives the slice's
steps for such a cell.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Cycle
     - Step
   * - T + 1
     - Beat checks, row 1 written or held.
   * - T + 2
     - Held row written, CRC compare, arrival bit set.
   * - T + 3
     - Head check.
   * - T + 4 or T + 5
     - Pick in the first write cycle (W).
   * - W + 1
     - Row 0 read.
   * - W + 2
     - Row 0 into an egress row.
   * - W + 3
     - Beat 0 into the output register.
   * - T + 8 or T + 9
     - Beat 0 on ``egr_*``, three or four cycles inside the limit.

7. Decisions on open points
===========================

The interface and the specification leave the following points open. The
slice implements them as stated here.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Decision
   * - Beat 0 while a cell is in progress
     - It starts a new cell if its slot is open, and the cell in progress
       is cut short. Otherwise it is discarded and also ends the cell in
       progress.
   * - Beats of a cell that is cut short
     - Beats already taken are not counted in ``SLOT_DISCARDS``. Only beats
       refused in their own cycle are counted.
   * - Slot of a cell that is cut short
     - The slot stays reserved without an arrival bit, so its queue waits
       at that slot. A whole cell sent later into the slot is accepted. A
       core reset clears it.
   * - Bit order of ``in_crc``
     - The CRC-32 value with its least significant bit in bit 0, as the
       usual software CRC-32 returns it.
   * - When ``CRC_ERRORS`` counts
     - When beat 3 with ``egr_error`` is transferred on the egress stream.
   * - Release of a cell for the credit count
     - The first payload read of the cell.
   * - ``cfg_ready`` low
     - It stops new picks and drops beats and credits without counting
       them. A cell whose first read has been issued is still read and
       sent. The interface lowers ``cfg_ready`` only with a core reset,
       which clears the egress path.
   * - Grants while ``cfg_ready`` is low
     - Taken as they come. The scheduler issues none in that state.
   * - Credit count above 255
     - Not checked. A return at 255 wraps the count, because the receiver
       must not hold more than 255 credits for one queue.
   * - Queue field of the descriptor
     - Written at the grant as the specification lists it, and never read.

8. Size and timing estimates
============================

The following figures come from two runs on the RTL of this document and
are estimates only. A generic Yosys 0.69 synthesis (``read_slang``,
``synth -top rob_slice -flatten``, macros as black boxes) gives the first
row. A Yosys mapping onto the ASAP7 RVT SS cells with the flow's list of
excluded cells, followed by OpenROAD ``repair_design`` and ``repair_timing``
with no placement and no wire load, gives the others. That estimate leaves
nets of high fanout unbuffered, and the macros have only typical timing
views.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Generic cells, of which flip-flops
     - 16,343, 3,526
   * - ASAP7 cells, of which flip-flops and tie cells
     - 14,355, 3,526 and 248
   * - Deepest path between registers, ASAP7 cells
     - 10 (beat checks, CRC remainder, head check, pick, credit count)
   * - Worst setup slack at 1,176 ps, 35 ps uncertainty, 5% derate
     - +114.5 ps (CRC status write after the compare)
