.. ===========================================================================
.. integration.rst : placing and using rob_top in the chip
.. ===========================================================================

=============================
Gerenuk-ROB integration notes
=============================

1. Design
=========

``rob_top`` is a hard block of the fabric interface chip, which holds two
copies, one per fabric half. It is built in ASAP7 with ``core_clk`` at
850 MHz and ``ring_clk`` at 200 MHz. It contains one ``rob_scheduler`` and
four ``rob_slice`` hard partitions, which are placed inside it and are not
seen by the chip, and the top's own logic: the link-group registers and
crossbar, the grant and slot-free band, the register ring and the block
ready control. Its ports, registers and ordering rules are those of the
Gerenuk-ROB interface.

The block is not signed off yet. A target below is a limit of the
specification. A measured figure names the run that made it, and a target
given with no such figure has not been measured.
Runs rob_top-6, scheduler-6, slice-10 and measure-1 were made on the
databases of the first full pass, which have been lost. The slice has been
rebuilt (run slice-13), and the scheduler and the top are being rebuilt.

``make handoff`` collects the A0 views of every level in ``build/handoff``:
GDS, netlist, SPEF, and the functional and shift SDCs with
``rob_common.tcl``, and for the two partitions also LEF and Liberty at the
slow, fast and typical corners. It writes no LEF or Liberty of ``rob_top``
itself. The SDCs source ``constraints/rob_common.tcl`` by its path in the
repository, and that file takes ``at_mean_arrival``, which sets port delays
from the mean clock arrival, from the sign-off installation
(``/opt/signoff/sdc.tcl``).

2. Outline and pins
===================

2.1 Outline
-----------

The outline was fixed at RTL freeze and is held at sign-off as a goal of at
most 115,290 um2 of die area. The following table gives it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 555.984 x 207.36 um, 2.68 to 1
   * - Core
     - 553.824 x 205.20 um, at (1.08, 1.08)
   * - Signal routing
     - M1 to M7
   * - Power grid
     - M1 and M2 rails, straps on M7, M8 and M9, supply pins on M9

Every layer from M1 to M9 is used over the whole block, so it leaves no
layer free for the chip's own routing across it.

2.2 Pins
--------

Every signal pin is 0.3 um long and 0.024 um wide, on the 0.048 um track
grid of its edge. Pins that continue a partition pin stand at that pin's x
(or y), so their exact positions are those of the final database. The
following table gives the pins by edge, 2,393 in all.

.. list-table::
   :header-rows: 1
   :widths: 9 7 8 76

   * - Edge
     - Layer
     - Pins
     - Ports and placement
   * - North
     - M5
     - 1,088
     - ``egr_*`` and ``crd_*`` of slice n straight above the pins of
       ``u_slice<n>`` that they continue
   * - South
     - M5
     - 1,228
     - Link group g (``cell_valid``, ``cell_first``, ``cell_slot``,
       ``cell_data``, ``cell_crc``) spread over the span of the ``in_*``
       pins of ``u_slice<g>``. ``req_*`` and ``scan_in[0]`` to
       ``scan_in[7]`` under the scheduler's own pins. ``core_clk`` at the
       centre of the edge, ``core_rst_n`` 0.48 um east of it, and no other
       pin within 1 um of the clock.
   * - West
     - M4
     - 22
     - ``gnt_*`` at the height of the scheduler's grant pins, ``rob_ready``
       0.384 um above them
   * - East
     - M4
     - 55
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, ``scan_in[8]`` to ``scan_in[12]``, ``scan_out[0]`` to
       ``scan_out[12]``, in that order from 3.08 um up at a 0.384 um pitch

2.3 Partitions
--------------

The partitions stand in one row above the top's south band, all in R0,
with the scheduler at the west end. The following table gives their
places as the floorplan step of run rob_top-5 reported them. The outline
and the origins are computed from the partitions' views, so they stay as
long as the views keep their sizes.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Instance
     - Master, size (um)
     - x span (um)
     - y span (um)
   * - ``u_scheduler``
     - ``rob_scheduler``, 110.16 x 123.66
     - 7.776 to 117.936
     - 75.60 to 199.26
   * - ``u_slice0``
     - ``rob_slice``, 101.466 x 123.66
     - 123.984 to 225.450
     - 75.60 to 199.26
   * - ``u_slice1``
     - ``rob_slice``
     - 231.552 to 333.018
     - 75.60 to 199.26
   * - ``u_slice2``
     - ``rob_slice``
     - 339.120 to 440.586
     - 75.60 to 199.26
   * - ``u_slice3``
     - ``rob_slice``
     - 446.688 to 548.154
     - 75.60 to 199.26

The following table gives the pin edges of the partitions (Gerenuk-ROB
partition implementation, section 5). Both have their ``core_clk`` pin at
the centre of the south edge and their supply pins as M6 straps across
their width.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Partition
     - Edge
     - Layer
     - Ports
   * - ``rob_slice``
     - south
     - M5
     - ``scan_en``, ``scan_in``, ``cfg_*``, ``gnt_*``, ``in_*``,
       ``free_*``, ``arr_*``, ``sts_*``, ``core_rst_n``, ``scan_out``
   * - ``rob_slice``
     - north
     - M5
     - ``egr_*``, ``crd_*``
   * - ``rob_scheduler``
     - south
     - M5
     - ``scan_en``, ``scan_in``, ``cfg_*``, ``req_*``, ``free_*``,
       ``arr_*``, ``sts_*``, ``core_rst_n``, ``scan_out``
   * - ``rob_scheduler``
     - west
     - M4
     - ``gnt_*``

3. Power
========

The block has one supply (VDD and VSS) at 0.7 V. Its supply pins are the M9
straps of its grid, 1.6 um wide and vertical across the core, with the
straps of each net every 5.4 um and VDD and VSS 2.7 um apart. The grid
runs from M9 through M8 and M7 to the rails and to the partitions' M6
straps. The 5.4 um pitch on M7 to M9 has been committed since run
rob_top-6, which had 10.8 um, and has not yet been through a drop analysis.

The static IR drop limit of 3% per rail is shared between the levels,
because their drops add. It is counted from the block's M9 pins, so the
chip's own drop to those pins lies outside it. The drop analysis assumes
6 mW for each ``fakeram_256x128`` and 3 mW for each ``fakeregfile_128x64``.
The following table gives each level's share against what has been
measured.

.. list-table::
   :header-rows: 1
   :widths: 26 14 40 20

   * - Level
     - Target
     - Measured
     - Run
   * - ``rob_top``, M9 pins to the partitions' pins
     - 1.5%
     - VDD 2.05% (14.4 mV) at ``u_slice0``, VSS 1.99% at ``u_slice3``,
       on the 10.8 um grid. Not met.
     - rob_top-6
   * - ``rob_slice``, its M6 pins to its cells
     - 1.5%
     - VDD 0.98%, VSS 1.00% (6.98 mV)
     - slice-13
   * - ``rob_scheduler``, its M6 pins to its cells
     - 1.5%
     - not measured
     -
   * - Sum per rail, top and worse partition
     - 3%
     - VDD 3.1%, the top's 2.05% and the slice's 1.07%, without the
       scheduler. Not met.
     - rob_top-6, measure-1

4. Clocks
=========

4.1 Clock pins
--------------

The following table gives the clock pins. The two clocks are asynchronous
in the functional mode. In shift both come from the tester at 100 MHz
and one phase.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 16 24

   * - Pin
     - Place
     - Functional
     - Shift
     - Sinks
   * - ``core_clk``
     - South edge, centre, M5
     - 850 MHz (1.176 ns)
     - 100 MHz
     - The top's ``core_clk`` flops and the five partition clock pins
   * - ``ring_clk``
     - East edge, lowest pin, M4
     - 200 MHz (5.0 ns)
     - 100 MHz
     - The top's ``ring_clk`` flops, in the ring nodes

4.2 Insertion window
--------------------

The insertion delay from the block's clock pin to every sink is limited to
600 ps and the skew to 100 ps, to match the neighbouring blocks. The plan
shares this between the top and the partitions with a tighter window,
insertion 555 ps and skew 90 ps, as the following table gives. Every
partition delivers its sinks in the same window after its own pin, so that
the top can bring one arrival to all five partition pins. The measured
figures are those of run measure-1 (flat, SS, extracted parasitics, on the
first pass's databases).

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Segment
     - Target
     - Measured
   * - ``core_clk`` pin to each partition clock pin
     - about 250 ps, all within 15 ps
     - 243.6 to 256.4 ps, spread 12.8 ps
   * - Partition clock pin to each of its sinks
     - 230 to 290 ps
     - scheduler 220.4 to 274.5 ps, each slice 219.5 to 284.4 ps. Not met.
   * - ``core_clk`` pin to the top's own flops
     - 465 to 555 ps
     - 487.3 to 559.9 ps. Not met, 4.9 ps late.
   * - ``core_clk`` pin to every sink, flat
     - insertion at most 600 ps (plan 555), skew at most 100 ps (plan 90)
     - 464.0 to 559.9 ps, mean 505.6 ps, skew 95.9 ps. Within the limits,
       not within the plan.
   * - ``ring_clk`` pin to the top's ``ring_clk`` flops
     - padded by the flow to the mean latency of the top's ``core_clk``
       flops
     - 478.2 to 541.9 ps, mean 516.2 ps (run rob_top-5, placement
       estimate)

Clock transition is limited to 80 ps on the clock nets, and sign-off holds
the register clock pins to 60 ps at the typical corner. Run rob_top-6
missed that on one long leaf, at 91.0 ps.

5. Port budgets
===============

Port delays count from the mean clock arrival at the block's registers. An
input delay is the time after that arrival by which the data must be at
the pin, and an output delay is the time that the chip needs after the
pin, up to the capture edge one period later. Every ``-min`` delay is 0.
An input must therefore not change before the mean clock arrival, and the
block keeps every output stable until it. The constraints drive every
input, the clock pins included, from a ``BUFx4_ASAP7_75t_R`` and load every
output with 5 fF, and the chip must drive and load the ports no worse than
that. The following table gives the budgets of the functional mode, as the
SDCs and the top's limits give them.

.. list-table::
   :header-rows: 1
   :widths: 40 9 12 13 13 13

   * - Ports
     - Edge
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Note
   * - ``cell_valid``, ``cell_first``, ``cell_slot``, ``cell_data``,
       ``cell_crc``
     - south
     - ``core_clk``
     - 470
     -
     -
   * - ``req_valid``, ``req_source``, ``req_queue``
     - south
     - ``core_clk``
     - 470
     -
     -
   * - ``egr_ready``, ``crd_valid``, ``crd_queue``
     - north
     - ``core_clk``
     - 470
     -
     - registered outputs of the egress receiver
   * - ``egr_valid``, ``egr_first``, ``egr_last``, ``egr_error``,
       ``egr_queue``, ``egr_data``
     - north
     - ``core_clk``
     -
     - 530
     -
   * - ``gnt_valid``, ``gnt_source``, ``gnt_queue``, ``gnt_slot``,
       ``rob_ready``
     - west
     - ``core_clk``
     -
     - 590
     - transmit block across the die
   * - ``ring_in_valid``, ``ring_in_data``
     - east
     - ``ring_clk``
     - 2,000
     -
     -
   * - ``ring_out_valid``, ``ring_out_data``
     - east
     - ``ring_clk``
     -
     - 2,000
     -
   * - ``scan_en``, ``scan_in[0]`` to ``scan_in[11]``
     - south, east
     - ``core_clk``
     - 470
     -
     - ``scan_in[0]`` to ``scan_in[7]`` on the south edge
   * - ``scan_out[0]`` to ``scan_out[11]``
     - east
     - ``core_clk``
     -
     - 530
     -
   * - ``scan_in[12]``, ``scan_out[12]``
     - east
     - ``ring_clk``
     - 470
     - 530
     - chain 12
   * - ``core_rst_n``, ``ring_rst_n``
     - south, east
     - none
     -
     -
     - asynchronous, 1,176 ps to the reset synchronizer, no hold check

In shift both clocks run at 10 ns and every port keeps its functional
budget. In the functional mode ``scan_en`` is held at 0.

6. Resets and block ready
=========================

6.1 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each enters a ``reset_sync`` of its own clock, in which three capture
stages are cleared by the pin and two plain stages follow, so the
distributed reset is asserted and released on clock edges and every
register of the domain enters and leaves reset on the same edges. With the
rising edges after a pin transition numbered 1, 2, 3 and so on, the logic
is in reset from edge 3 after the pin falls (edge 4 if the first plain
stage resolves late). After the pin rises, edge 5 is the last reset edge
and the logic runs from edge 6, one edge later for each capture stage that
resolves late. A pulse that falls and rises between two edges resets the
logic on edges 3, 4 and 5, and any pulse resets it on at least two edges.
The clock of each domain must therefore run while its reset is asserted
and while it is released. During shift the synchronized resets follow the
pins.

At power-up, with ``core_rst_n`` low and ``core_clk`` running, every output
is undefined until the first reset edge, edge 3 at the latest, because the
synchronizer's plain stages start at unknown values. The chip's side must
ignore the outputs until then. The same holds for the ring outputs with
``ring_rst_n`` and ``ring_clk``.

Any pulse on ``core_rst_n`` or ``ring_rst_n`` that clears the capture
flops resets the block. The shortest such pulse is the minimum pulse width
of their asynchronous clear at their pins: 30.2 ps at the slow corner with
an input transition of 10 ps, 40.3 ps at 40 ps and 161.1 ps at 160 ps.

The following table gives what each reset alone does, as the interface
(section 6) and the top level document (section 7) give it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone
     - Ring reset alone
   * - Traffic
     - Every slot, request count, credit, throttle count and cell in
       flight is cleared. Cells in flight are lost.
     - Runs on
   * - ``rob_ready``
     - High after edges 1 and 2 after ``core_rst_n`` falls, low from the
       first reset edge, then high again as section 6.2 gives
     - Unchanged
   * - Ring registers
     - Unchanged
     - Reset values
   * - Core copies of the settings
     - Reset values until the first transfer, then the ring registers
     - Last values until the next transfer, then the reset values
   * - Status counters
     - Cleared
     - Unchanged
   * - Status as read over the ring
     - Values from before the reset for up to two transfers
     - Zero until the first transfer, then the counters

After a ring reset alone the settings return to their reset values in the
core within one transfer, so the ring's owner must write them again.

6.2 rob_ready after a core reset
--------------------------------

``rob_ready`` goes to the ingress, the transmit block and the egress
receivers. After a core reset it rises as follows.

1. Every ring node completes one transfer of its settings to the core
   domain (Gerenuk-ROB top level, section 5.3).
2. ``rob_ready`` rises on the (``QUIET_TIME`` + 3)rd rising edge of
   ``core_clk`` after the edge at which the last node's transfer
   completes. ``QUIET_TIME`` is 128 after a ring reset and is set over the
   ring. It must cover the time for cells granted before the reset to
   leave the fabric. While ``rob_ready`` is low, the wait is compared in
   every cycle with the core copy of ``QUIET_TIME``, so a write or a ring
   reset during the wait applies as soon as it reaches the core copy
   (section 9).
3. Once high, ``rob_ready`` stays high until the next core reset. A later
   write to ``QUIET_TIME`` takes effect at the next core reset.

Counted from the pin, ``rob_ready`` rises no sooner than ``QUIET_TIME`` + 5
and no later than ``QUIET_TIME`` + 4 ``core_clk`` cycles plus 6
``ring_clk`` cycles after the fifth rising edge of ``core_clk`` after
``core_rst_n`` rises, one cycle more for each synchronizer that resolves
late. With ``QUIET_TIME`` at 128 and the rated clocks, that is edges 138 to
162 after the pin rises. The later bound holds with ``core_clk`` at least
four times as fast as ``ring_clk``. At any other ratio it is
``QUIET_TIME`` + 7 ``core_clk`` cycles plus 6 ``ring_clk`` cycles.

``rob_ready`` needs ``ring_clk`` running and ``ring_rst_n`` released, and a
block whose ring is held in reset never becomes ready. A ring reset that
starts while the first transfer after a core reset is under way may let
``rob_ready`` rise on the settings of that transfer. Once a ``ring_clk``
edge has acted on the ring reset and two more ``core_clk`` edges have
passed without the core domain taking a transfer, ``rob_ready`` waits for
the ring to run again. ``ring_clk`` may stop while ``rob_ready`` is high.
Traffic then runs on the settings that the core domain took in the last
transfer before the clock stopped.

While ``rob_ready`` is low the block takes no request, beat or credit and
issues no grant or egress beat. Requests and beats sampled with
``rob_ready`` low on any rising edge of ``core_clk`` after ``core_rst_n``
rises, until ``rob_ready`` rises, are counted in ``NOT_READY_DISCARDS``.
The chip's side must act as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Neighbour
     - Duty
   * - Ingress sources
     - Drop every grant from before the reset and send requests again for
       the backlog once ``rob_ready`` is high. A request or beat in the
       first cycle with ``rob_ready`` high is accepted.
   * - Egress receivers
     - Discard a partial cell when ``rob_ready`` falls. Every credit count
       is zero after the reset, so return one credit for each free place
       of every queue once ``rob_ready`` is high, and hold at most 255
       outstanding for one queue.
   * - Transmit block
     - Treat grants as valid only while ``rob_ready`` is high.
       ``rob_ready`` leaves the west edge beside the grants, with their
       590 ps budget.

7. Ingress contract
===================

Each slice takes one beat per cycle and the block holds no cell buffer. The
fabric's last stage must therefore arbitrate each slice across the four
link groups, so that at most one link group carries a beat for a given
slice in any cycle. The slice is named by bits 8:7 of ``cell_slot``, and
any link group may address any slice.

When two or more link groups address one slice in a cycle, the block takes
the beat of the lowest-numbered link group and discards the others. Each
discarded beat is counted in ``INGRESS_COLLISIONS`` (node 0, address
0x10), up to three in a cycle. The counter stops at 0xFFFF and is cleared
by a core reset. A cell that lost a beat is not written. Its slot stays
reserved with no cell, and its queue waits at that slot until a whole cell
is sent into it again or a core reset clears it.

The design review lists this contract as open (row C1) until the fabric's
owner confirms it. The other rules of the ingress contract are given in the
interface, section 4.2. Among them, beat 0 of a cell must reach the cell
pins at least 8 cycles after its grant was on the grant pins.

8. Scan
=======

The block has full scan on 13 chains. Shift runs with ``scan_en`` high,
which is also the test enable of every clock gate, and with both clocks
from the tester at 100 MHz and one phase. Both resets must stay released
during shift, as the scan shift simulation holds them. The following table
gives the chains (Gerenuk-ROB top level, section 8).

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 28

   * - Chains
     - Path
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[n]`` (south edge), chain n of ``u_scheduler`` and of
       ``u_slice0`` to ``u_slice3``, ``scan_out[n]`` (east edge)
     - ``core_clk``
     - 2,214 or 2,215, from the partitions of runs scheduler-6 and
       slice-10
   * - 8 to 11
     - ``scan_in[n]`` to ``scan_out[n]`` through the top's ``core_clk``
       flops, both on the east edge
     - ``core_clk``
     - 408, 408, 408 and 409 in a trial placement
   * - 12
     - ``scan_in[12]`` to ``scan_out[12]`` through the top's ``ring_clk``
       flops, both on the east edge
     - ``ring_clk``
     - 386 in a trial placement

No chain changes clock, so shift needs no lockup latch. The chain lengths
of the table are not a run's results. Those of chains 8 to 12 come from a
trial placement of the present RTL, and no recorded run has yet stitched
or shifted the 13 chains. The reset synchronizers and the first stages of
the ``sync_2ff`` stay off the chains. Every scan flop has only an
inverted output, so some chains invert. ``make scan-sim LEVEL=rob_top``
traces the length and the inversion of every chain from the final database
and shifts four patterns through all of them. Shift with a reset asserted
and capture cycles with ``scan_en`` low are not simulated.

9. Register ring
================

The ring is a daisy chain on ``ring_clk`` through six nodes in the block:
node 0 is the top, nodes 1 to 4 are slices 3 to 0 and node 5 is the
scheduler. Frames of two 16-bit flits, a header and a data flit, enter on
``ring_in_*`` and leave on ``ring_out_*`` six ``ring_clk`` cycles later.
Frames may follow each other without a gap. The header, the registers and
their reset values are given in the interface, section 7.

A setting written over the ring reaches its core copy at most 6
``ring_clk`` cycles plus 3 ``core_clk`` cycles (33.5 ns at the rated
clocks) after the ``ring_clk`` edge at which the node writes it. A status
read returns the counter as it stood at most 10 ``ring_clk`` cycles (50 ns)
before the node reads it. Both bounds hold with ``core_clk`` at least four
times as fast as ``ring_clk``. At any other ratio they are 6 ``ring_clk``
plus 9 ``core_clk`` cycles and 10 ``ring_clk`` plus 6 ``core_clk`` cycles.
Each is one cycle longer for each synchronizer that resolves late.

A frame that returns with ``done`` low named no node. Node numbers are
fixed at 0 to 5 in every copy of the block. If both copies of the chip
shared one ring, the first copy in ring order would carry out every frame
and the second would never be reached, so the two copies cannot share one
ring as the block stands.

10. Revisions
=============

A0 is the design that this project signs off, on the base margins. It has
not passed sign-off yet. B0 is made by an ECO on the routed A0 database of
each level, with one ECO for the slice master that holds in all four of its
places, one for the scheduler and one for the top. B0 keeps the outline,
pins and pin order of A0, so it takes the place of A0 in the chip's
floorplan without change. The following table compares the two.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - A0
     - B0
   * - Hold uncertainty, every clock and mode
     - 5 ps
     - 10 ps
   * - Setup uncertainty
     - 35 ps
     - 35 ps
   * - Max transition, signal nets
     - 150 ps
     - 100 ps
   * - Max transition, clock nets
     - 80 ps
     - 80 ps
   * - Clock tree, macros, pins, ports, flops
     - built by the flow
     - frozen as in A0
   * - Instances touched
     -
     - at most 5% of each level's
   * - Setup and function
     - judged on the limits above
     - no negative setup slack, equivalent to the frozen RTL
   * - Constraints
     - ``rob_top_func.sdc``, ``rob_top_shift.sdc``
     - ``rob_top_b0_func.sdc``, ``rob_top_b0_shift.sdc``, the A0 files
       with the two B0 limits
   * - State
     - being rebuilt, not signed off
     - no B0 database and no B0 sign-off run yet

B0 must be timed in the chip with its own constraints. ``make handoff``
collects A0 only.
