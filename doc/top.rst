.. ===========================================================================
.. top.rst : rob_top units, register ring, crossings and resets
.. ===========================================================================

======================
Gerenuk-ROB top level
======================

1. Design
=========

``rob_top`` registers the four link groups at the south pins and steers each
beat to its slice. It carries the scheduler's grant to the slices through a
band register, and returns slot frees and cell arrivals to the scheduler
through another. It holds the six nodes of the register ring and the block
ready control. The scheduler partition ``u_scheduler`` and the four slice
partitions ``u_slice0`` to ``u_slice3`` are instantiated with the ports of
the Gerenuk-ROB interface document, section 8.

The following table lists the units of the top's own logic.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Module
     - Instances
     - Function
   * - ``cell_crossbar``
     - ``u_crossbar``
     - Link-group input registers, slice select, ``INGRESS_COLLISIONS``
   * - ``ready_control``
     - ``u_ready_control``
     - ``rob_ready`` and ``NOT_READY_DISCARDS``
   * - ``ring_node``
     - ``u_node0`` to ``u_node5``
     - Ring registers, frame decode, handshake to the core domain
   * - ``rob_top``
     - top
     - Resets, grant band register and decode, slot-free and arrival band
       register, partition and scan wiring
   * - ``reset_sync``
     - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - Reset release in each clock domain
   * - ``clock_gate``
     - ``u_crossbar.g_group[0..3].u_clock_gate``
     - Clock of each link group's payload registers
   * - ``sync_2ff``
     - two in each ring node
     - Handshake request and acknowledge

The register bits of each unit follow from the RTL widths, as the following
table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Registers
     - Derivation
     - Bits
   * - Link-group input registers
     - 4 x (1 + 1 + 9 + 256 + 32)
     - 1,196
   * - Collision flags, count and counter
     - 4 + 3 + 16
     - 23
   * - Grant band register
     - 4 x (1 + 5 + 4 + 7)
     - 68
   * - Slot-free and arrival band register
     - 4 x (1 + 7 + 4 + 1 + 5)
     - 72
   * - Ready control
     - 3 + 16 + 6 + 3 x 3 + 3 + 16
     - 53
   * - Ring node 0
     - 30 + 2 x 32 + 1 + 3 x 16
     - 143
   * - Ring nodes 1 to 4
     - 4 x (30 + 2 x 32)
     - 376
   * - Ring node 5
     - 30 + 32 + 1 + 3 x 16
     - 111
   * - Reset synchronizers
     - 2 x 5
     - 10
   * - Total
     -
     - 2,052

Two of these bits are always zero, because link group 0 never loses a beat
and no more than three beats are lost in a cycle.

2. Cell crossbar
================

2.1 Input registers
-------------------

Each link group has a valid register and 298 payload bits (first, slot,
data and CRC) at the south pins below it. The valid register runs on
``core_clk`` and loads ``cell_valid`` AND ``rob_ready``, so a beat that
arrives while ``rob_ready`` is low is dropped here and never reaches a
slice. The payload registers of a link group run on a clock from a
``clock_gate`` enabled by that group's ``cell_valid``, with its test enable
on ``scan_en``. A payload register therefore holds its last beat while its
link group is idle.

The valid register is cleared by the core reset. The payload registers
have no reset, because the valid register qualifies them.

2.2 Slice select
----------------

Under each slice a link group hits when its registered valid is set and the
slice field of its slot (bits 8:7) names the slice. The lowest link group
that hits is picked, and a one-hot AND-OR select passes its first bit, slot
bits 6:0, data and CRC to the slice's ``in_*`` ports. ``in_valid`` is set
when any link group hits. The select has no register of its own. A beat on
the pins in cycle n is at the slice pins in cycle n + 1, and the slice
registers it there. The path from an input register to a slice pin crosses
up to 400 um of band and holds only the slot compare, the pick and the
AND-OR select, with the buffers of the pick's fanout of 296.

2.3 Collisions
--------------

Every beat that hits a slice and is not picked is lost and counted in
``INGRESS_COLLISIONS``, up to three in a cycle. The count runs in three
register steps (flags, count, saturating add), so that no band wire feeds
the adder. A beat lost in cycle n + 1 is in the counter from cycle n + 4.
The counter stops at 0xFFFF and is cleared by a core reset, with the flag
and count stages. Beats dropped while ``rob_ready`` is low are not
collisions.

3. Grant and slot-free band
===========================

``gnt_*`` at the west pins come straight from the scheduler's grant
register. The top also decodes the grant to the slice that owns its queue
and registers it under that slice. The following table gives the decode,
with Q for ``QUEUES_PER_SLICE``.

.. list-table::
   :header-rows: 1

   * - Slice
     - Global queues
     - Local queue on ``gnt_queue``
     - ``cfg_queue_base``
   * - 0
     - 0 to Q - 1
     - queue
     - 0
   * - 1
     - Q to 2Q - 1
     - queue - Q
     - Q
   * - 2
     - 2Q to 3Q - 1
     - queue - 2Q
     - 2Q
   * - 3
     - 3Q to 4Q - 1
     - queue - 3Q
     - 3Q

The slice gets ``gnt_source`` and ``gnt_slot`` bits 6:0 with the local
queue, one cycle after the grant is on the west pins. The slice bits of
``gnt_slot`` are not used by the decode. Each slice's register loads only on
a grant for that slice, so the four copies are not merged by synthesis and
each can be placed under its slice.

``free_*`` and ``arr_*`` of every slice pass one register stage on their way
to the scheduler, so the scheduler sees a free or an arrival one cycle after
the slice drives it.

The valid bits of the band registers (grant, slot-free and arrival) are
cleared by the core reset. Their data bits have no reset, because each is
qualified by its valid bit.

4. Block ready
==============

4.1 rob_ready
-------------

``rob_ready`` comes from one register in ``ready_control``. It drives the
``rob_ready`` pin, ``cfg_ready`` of all five partitions and the valid
registers of the crossbar, so requests, beats and credits are accepted in
the same cycles at every port. A request or beat in the first cycle in
which ``rob_ready`` is high is accepted.

A core reset clears ``rob_ready``. After the reset every ring node reports
its settings loaded (section 5.4). ``rob_ready`` then rises on the
(``QUIET_TIME`` + 3)rd rising edge of ``core_clk`` after the edge that sets
the last loaded flag. The three added edges are the registers of the loaded
AND, the quiet-time compare and ``rob_ready`` itself. Once high, it stays
high until the next core reset, whatever is later written to
``QUIET_TIME``.

4.2 NOT_READY_DISCARDS
----------------------

Requests and beats sampled with ``rob_ready`` low on any rising edge of
``core_clk`` after ``core_rst_n`` rises, until ``rob_ready`` rises, are
counted in ``NOT_READY_DISCARDS``, up to six in a cycle. The count runs in
six register steps (flags, three delay stages, count, saturating add), so
an arrival in cycle n is in the counter from cycle n + 6. The flag, delay
and count registers have no reset, and the counter is held clear until the
last reset edge, the fifth after the pin rises (section 7). The delay
brings the arrivals of the first edges after the pin rises to the counter
after that edge, and those from before the pin rose reach it while it is
still held clear. The counter stops at 0xFFFF and is cleared by a core
reset.

5. Register ring
================

5.1 Nodes
---------

The ring enters at ``ring_in_*``, passes nodes 0 to 5 in order and leaves at
``ring_out_*``. The registers of each node are listed in the Gerenuk-ROB
interface document, section 7.2. The following table gives the instance of
each node and the sources of its status registers.

.. list-table::
   :header-rows: 1

   * - Node
     - Instance
     - Settings to
     - Status 0x10 from
     - Status 0x11 from
   * - 0
     - ``u_node0``
     - ``ready_control`` (``QUIET_TIME``)
     - ``u_crossbar``
     - ``u_ready_control``
   * - 1
     - ``u_node1``
     -
     - ``u_slice3``
     - ``u_slice3``
   * - 2
     - ``u_node2``
     -
     - ``u_slice2``
     - ``u_slice2``
   * - 3
     - ``u_node3``
     -
     - ``u_slice1``
     - ``u_slice1``
   * - 4
     - ``u_node4``
     -
     - ``u_slice0``
     - ``u_slice0``
   * - 5
     - ``u_node5``
     - ``u_scheduler`` (``SLOT_CAP``, ``THROTTLE``)
     - ``u_scheduler``
     -

5.2 Frames
----------

Every node registers each flit once, so a frame leaves ``ring_out_*`` six
``ring_clk`` cycles after it entered. A node tracks the flit order with one
bit. A valid flit is a header unless the previous cycle held a valid header,
in which case it is the data flit. A header carries out the frame in the
node when ``op`` is 01 or 10, ``done`` is low and ``node`` matches. The
following table shows a frame for node k, entering at ring cycle t.

.. list-table::
   :header-rows: 1

   * - ``ring_clk`` cycle
     - At node k
     - Leaving node k
   * - t + k
     - Header decoded, error found, read or write marked
     - Previous flit
   * - t + k + 1
     - Data flit, register written or read
     - Header with ``done`` set and ``error`` written
   * - t + k + 2
     - Next frame's header, if any
     - Data flit, replaced on a good read

A read returns the register zero-extended in the data flit. A write loads
the low bits of the data flit (8 of them for ``SLOT_CAP`` and
``THROTTLE``). The node sets ``error`` for an address it does not implement
and for a write to a status register, and then passes the data flit
unchanged and writes nothing. Frames with ``op`` 00 or 11, with ``done`` set
or for another node pass unchanged. A header not followed by a data flit in
the next cycle is passed on, marked done when it was carried out, and
writes nothing. Frames may follow each other without a gap, and a read
directly after a write to the same register returns the new value.

5.3 Handshake
-------------

Each node copies its settings from the ring domain to the core domain, and
its status counters from the core domain to the ring domain, with one
four-phase handshake that repeats without pause. The request and the
acknowledge each pass a ``sync_2ff``. The data crosses in hold registers
that do not change while the other side may sample them. The following
table gives one transfer, counted from the ``ring_clk`` edge R0 at which the
request rises, when each synchronizer resolves at its second edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - R0
     - The request rises and the settings hold loads the ring settings.
   * - R0 + 3 ``core_clk``
     - The core sees the request and captures. The core settings load the
       settings hold. When the node is loaded, the status hold loads the
       status counters and ``status_valid`` is set. The acknowledge rises.
   * - R3
     - The ring sees the acknowledge. The request falls, and
       ``status_take`` loads ``status_valid``.
   * - R4
     - When ``status_take`` is set, the ring status registers load the
       status hold.
   * - R3 + 3 ``core_clk``
     - The core sees the request low and completes. The acknowledge falls
       and the node is loaded.
   * - R6
     - The ring sees the acknowledge low and the next transfer starts.

With ``core_clk`` at least four times as fast as ``ring_clk``, as at the
rated clocks, the capture comes before the ``ring_clk`` edge after R0, and
a transfer takes six ``ring_clk`` cycles (30 ns). A setting written at the
``ring_clk`` edge of a request rise misses that transfer's hold, so it
reaches its core copy at most 6 ``ring_clk`` cycles plus 3 ``core_clk``
cycles after the ``ring_clk`` edge at which the node writes it. A status
read returns the counter as it stood at the capture, which is at most 10
``ring_clk`` cycles before the ring status registers load again, so no
more than that before the ``ring_clk`` edge at which the node reads it.

At any other ratio each half of the transfer waits for the first
``ring_clk`` edge after the core's three edges, and a transfer takes at
most 6 ``ring_clk`` plus 6 ``core_clk`` cycles. The setting bound is then
6 ``ring_clk`` plus 9 ``core_clk`` cycles, and the status bound 10
``ring_clk`` plus 6 ``core_clk`` cycles. Every bound is one cycle of the
synchronizer's clock longer for each synchronizer that resolves late.

The hold registers keep their data safe as follows.

* The settings hold changes only when the request rises. The core samples
  it only while it sees the request high, at least two ``core_clk`` edges
  after the rise. A request stays low for at least one ``ring_clk`` cycle,
  which is longer than the core's three-edge delay, so no capture meets a
  change.
* The status hold changes only at a capture, at most about 4.7 ns after the
  request rose. The request stays high for at least one ``ring_clk`` cycle,
  and the ring copies the hold one cycle after the request falls, so the
  hold is stable for at least 5 ns before the copy.
* ``status_valid`` is the one bit that can change while it is sampled (in a
  core reset). It enters the single flop ``status_take``, and the copy of
  the status data is enabled a cycle later, so a late-resolving sample
  cannot load part of a status register.

5.4 Settings loaded
-------------------

Each node has a loaded flag in the core domain. A core reset clears it, and
it is set when the core completes its first transfer after the reset (the
acknowledge falls). The settings captured in that transfer are the ring
registers, which a core reset does not change. ``ready_control`` waits for
all six flags (section 4.1).

The first capture after a core reset leaves the status hold and
``status_valid`` unchanged. The ring may still be copying the hold for an
acknowledge given before the reset, and the hold must not change under it.
The ring status registers therefore keep their values from before the
reset until the second transfer after it, and then follow the cleared
counters.

6. Clock-domain crossings
=========================

``core_clk`` and ``ring_clk`` are asynchronous. Their only paths are the
ring-node handshakes and the two reset synchronizers. The following table
lists the synchronizers, with n from 0 to 5.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - From
     - To
     - Carries
   * - ``u_node<n>.u_request_sync``
     - ``ring_clk`` (``u_node<n>.request``)
     - ``core_clk``
     - Handshake request of node n
   * - ``u_node<n>.u_acknowledge_sync``
     - ``core_clk`` (``u_node<n>.acknowledge``)
     - ``ring_clk``
     - Handshake acknowledge of node n
   * - ``u_core_reset_sync``
     - ``core_rst_n`` pin
     - ``core_clk``
     - Core reset, asserted and released
   * - ``u_ring_reset_sync``
     - ``ring_rst_n`` pin
     - ``ring_clk``
     - Ring reset, asserted and released

The following table lists the qualified data crossings. Each destination
register loads only on an enable that follows from a synchronizer of its
own domain.

.. list-table::
   :header-rows: 1

   * - Source register
     - Destination register
     - Enable
   * - ``u_node0.g_settings.settings_hold``, ``u_node5.g_settings.settings_hold``
       (``ring_clk``)
     - ``core_settings`` of the same node (``core_clk``)
     - ``capture``, from ``u_request_sync``
   * - ``u_node<n>.status_valid`` (``core_clk``)
     - ``u_node<n>.status_take`` (``ring_clk``)
     - ``request_fall``, from ``u_acknowledge_sync``
   * - ``u_node<n>.status_hold`` (``core_clk``)
     - ``u_node<n>.ring_status`` (``ring_clk``)
     - ``status_take``

Every path into the first stage of a synchronizer and every qualified data
path must be bounded to one ``core_clk`` period (1.176 ns), with hold not
checked. The bounds of section 5.3 hold only with those limits.

7. Resets
=========

Each reset pin enters its own ``reset_sync``. Three capture stages are
cleared by the pin and two plain stages follow them, so the synchronized
reset falls and rises on clock edges, and every register of the domain
enters and leaves reset on the same edges. Numbering the rising edges
after a pin transition 1, 2, 3 and so on, the registers are reset from
edge 3 after the pin falls (4 if the first plain stage resolves late).
After the pin rises, edge 5 is the last reset edge and the logic runs from
edge 6, one edge later for each capture stage that resolves late. A pulse
that falls and rises between two edges resets on edges 3, 4 and 5, and on
at least two edges in every case. During scan shift the synchronized reset
follows the pin. The top's own logic uses the synchronized resets
synchronously, as do the partitions. The following table gives the effect
of each reset alone on the top's units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Core reset alone
     - Ring reset alone
   * - ``rob_ready``
     - Low from edge 3 after ``core_rst_n`` falls, high again as section
       4.1 says
     - Unchanged
   * - Crossbar and band registers
     - Valid bits clear from edge 3, beats in flight lost
     - Unchanged, traffic runs
   * - ``INGRESS_COLLISIONS``, ``NOT_READY_DISCARDS``
     - Cleared
     - Unchanged
   * - Ring settings registers
     - Unchanged
     - Reset values
   * - Ring status registers
     - Values from before the reset for up to two transfers
     - Zero until the first transfer, then the core counters
   * - Core copies of settings
     - Reset values until the first transfer, then the ring registers
     - Last values until the next transfer, then the reset values
   * - Loaded flags
     - Cleared, set again after one transfer
     - Unchanged
   * - Handshake
     - Core side idle, ring side waits for it
     - Ring side idle, core side follows
   * - Ring flits
     - Unchanged
     - Dropped while in reset

A handshake interrupted by a core reset can leave the core acknowledging a
request that the ring has already withdrawn. The ring then ends its next
transfer early, and the transfer after it runs normally. Section 5.3 shows
that no data is damaged by this.

``rob_ready`` rises only after the loaded flags are set, so it needs
``ring_clk`` running and ``ring_rst_n`` released. A block whose ring is held
in reset never becomes ready. A ring reset that starts while the first
transfer after a core reset is under way may let ``rob_ready`` rise on the
settings of that transfer, because the ring reset lowers the request and
the core then completes. Once a ``ring_clk`` edge has acted on the ring
reset, the core can still capture the request up to the second
``core_clk`` edge after it. If none is captured by then, ``rob_ready``
waits for the ring to run again.

8. Scan
=======

The block has 13 scan chains, all shifted with ``scan_en`` high. Chains 0 to
7 pass through the partitions and are wired in the RTL. Chains 8 to 12 hold
the top's own flops, which the flow swaps for scan flops and stitches after
placement. The RTL ties ``scan_out[12:8]`` low and leaves ``scan_in[12:8]``
unread until then. The number of the top's own chains is
``TOP_SCAN_CHAINS`` in ``rob_pkg``. The following table gives the chains.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 16 14

   * - Chains
     - From
     - Through
     - To
     - Clock
   * - 0 to 7
     - ``scan_in[n]``
     - ``u_scheduler``, then ``u_slice0`` to ``u_slice3``, each on its
       own chain n
     - ``scan_out[n]``
     - ``core_clk``
   * - 8 to 11
     - ``scan_in[n]``
     - The top's ``core_clk`` scan flops
     - ``scan_out[n]``
     - ``core_clk``
   * - 12
     - ``scan_in[12]``
     - The top's ``ring_clk`` scan flops
     - ``scan_out[12]``
     - ``ring_clk``

No flop of the top is on a partition chain, so every net into a
partition's ``scan_in`` pin is the one that the RTL gives it. No chain
passes from one clock to the other, so shift needs no lockup latch, and
the hold of a scan link never depends on the skew between the
``core_clk`` and ``ring_clk`` trees. The ports of chain 12 are timed on
``ring_clk``.

The stitch gives each ``core_clk`` chain the same number of flops, to one
flop. The reset synchronizers stay off the chains. Their capture stages
have an asynchronous reset, which no ASAP7 scan flop has, and the plain
stages are left off with them. The first stages of the ``sync_2ff`` stay
off too, so that nothing but the foreign signal enters them.

9. Decisions on the interface
=============================

The interface document leaves the following points open. The top
implements them as the table says.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Decision
   * - Time from the last settings transfer to ``rob_ready``
     - ``QUIET_TIME`` + 3 ``core_clk`` edges (section 4.1)
   * - A write to ``QUIET_TIME`` while ``rob_ready`` is high
     - Takes effect at the next core reset only
   * - What ``NOT_READY_DISCARDS`` counts
     - Every request and every beat, one each. Requests and beats sampled
       with ``rob_ready`` low on any rising edge of ``core_clk`` after
       ``core_rst_n`` rises, until ``rob_ready`` rises, are counted
       (section 4.2).
   * - Beats while not ready
     - Dropped at the crossbar input, so they are not counted in
       ``SLOT_DISCARDS`` or ``INGRESS_COLLISIONS``
   * - Frame with ``error`` set
     - Data flit passed unchanged, nothing written. The carrying node writes
       ``error`` whatever the header held.
   * - Write to an 8-bit register
     - Data flit bits 7:0 are loaded, the rest ignored
   * - ``op`` 00 or 11 naming a node
     - Passed unchanged, ``done`` stays low
   * - Header without a data flit
     - Passed on, nothing written (section 5.2)
   * - Flits during a ring reset
     - Dropped
   * - Status read soon after a core reset
     - Returns the value from before the reset for up to two transfers
       (section 5.4)
   * - Settings after a ring reset
     - The core keeps the last transferred values for up to one transfer
   * - Decode of a grant to a slice
     - By ``gnt_queue``, not by the slice bits of ``gnt_slot``
   * - Ring held in reset
     - ``rob_ready`` stays low (section 7)
