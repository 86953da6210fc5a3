.. ===========================================================================
.. top_floorplan.rst : rob_top floorplan, band, grid and repeaters
.. ===========================================================================

=====================================
Gerenuk-ROB top-level floorplan
=====================================

1. Design
=========

``rob_top`` places the scheduler partition and the four slice partitions in
one row, all in R0, with ``u_scheduler`` at the west end followed by
``u_slice0`` to ``u_slice3``. Under the row runs the south band, which
belongs to the top. It holds the link-group input registers, the slice
selects, the grant and slot-free band registers, the six ring nodes and the
block ready control, and all the wiring between them. A strip of rows on
the west, east and north edges holds the port buffers. The partitions are
read as hardened blocks from their LEF and Liberty views, so the top's flow
sees only its own cells and the partitions' pins.

The top routes signals on M1 to M7. Over a partition only M7, which is
vertical, is open to the top, because each partition's view blocks M1 to
M6. M8 and M9 carry power only.

The flow is OpenROAD-flow-scripts with the hooks in ``flow/rob_top``,
started by ``make -C flow top`` after ``make -C flow views``. The outline,
pins and partition origins are computed by ``geometry.tcl`` from the
partitions' LEF views and the values of section 2, so that a new view
moves the whole floorplan without any size being typed twice.

2. Outline
==========

The row is laid out west to east on a grid of 0.432 um in x and 2.16 um in
y. In x this is a common multiple of the 0.054 um site and the 0.048 um M5
pitch, and in y of the 0.27 um row and the 0.048 um M4 pitch, so every
partition pin lands on one of the top's tracks. The following table gives
the values that ``config.mk`` sets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Value
     - um
     - Use
   * - ``TOP_BAND_HEIGHT``
     - 75.60
     - South edge of the partitions above the die's south edge, set for
       an outline of about 2.7 to 1 (section 3.2)
   * - ``TOP_CHANNEL``
     - 6.048
     - Least gap between partitions, before rounding to the grid
   * - ``TOP_EDGE_GAP``
     - 7.56
     - Least gap between the row and the west, east and north die edges:
       1.08 core margin, 3.456 or 4.32 of rows, and the row halo
   * - ``TOP_CORE_MARGIN``
     - 1.08
     - Core inset on every side, four rows, as in the partitions
   * - ``MACRO_ROWS_HALO_X``, ``_Y``
     - 3.024, 2.16
     - Row keep-out around a partition. Half a channel in x, so that no
       row is left in a channel.

The following table gives the outline that the flow builds from the
partitions' views (rob_scheduler 110.16 x 123.66 um, rob_slice 101.466 x
123.66 um), as the floorplan step of run rob_top-5 reported it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Item
     - x (um)
     - y (um)
     - Note
   * - ``u_scheduler``
     - 7.776
     - 75.60
     - West gap 7.776
   * - ``u_slice0``
     - 123.984
     - 75.60
     - Channel 6.048 after the scheduler
   * - ``u_slice1``
     - 231.552
     - 75.60
     - Channel 6.102
   * - ``u_slice2``
     - 339.120
     - 75.60
     - Channel 6.102
   * - ``u_slice3``
     - 446.688
     - 75.60
     - Channel 6.102, east gap 7.830
   * - Die
     - 555.984
     - 207.360
     - North gap 8.10, aspect 2.68 to 1
   * - Core
     - 1.08 to 554.904
     - 1.08 to 206.28
     -

3. South band
=============

3.1 Wires across the band
-------------------------

Each link group's input registers stand under the slice of the same number,
and every slice's select takes all four groups, so every beat bit crosses
the band. The worst vertical cut is the channel between ``u_slice1`` and
``u_slice2``, which groups 0 and 1 cross eastward and groups 2 and 3
westward. The following table counts the wires at that cut from the RTL
widths and, for the top's own scan chains, from the stitch order of
section 8.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Signals
     - Wires
   * - Link groups, 4 x (1 + 1 + 9 + 256 + 32)
     - 1,196
   * - Scheduler grant to the four grant band registers
     - 21
   * - Slot free and arrival of slices 2 and 3, 2 x 18
     - 36
   * - Register ring, west through the nodes and back east
     - 34
   * - Settings-loaded flags and ``QUIET_TIME`` to the ready control
     - 22
   * - Scan chains 0 to 7 from ``u_slice1`` to ``u_slice2``
     - 8
   * - The top's scan chains 8 to 12, each across the cut and back
     - 10
   * - Block ready, synchronized core reset, scan enable
     - 3
   * - Total
     - 1,330

3.2 Height
----------

The band's horizontal wiring runs on M2, M4 and M6. M2 has seven tracks in
each 0.27 um row, one of which the rail takes, so 22.2 tracks per um. M4
has 20.8 and M6 15.6, together 58.6 tracks per um of band. At 60% use each
um of band height carries 35.2 wires, and the 1,330 wires need 37.8 um,
or 38.88 um on the grid. Cell pin access and the grid's via stacks
(section 5) took the band to 45.36 um in runs rob_top-3 and rob_top-4.

The outline sets the band higher. The row of partitions is 556 um wide,
set by the slices' macro rows and the utilization targets, so an outline of
about 2.7 to 1 needs a die about 206 um high. Above the 123.66 um
partitions and the 7.56 um north gap, that leaves 75.6 um (35 grid steps)
for the band, which gives 2.68 to 1. The band's extra height is spread
across the wiring and the top's own cells, and it leaves room for the B0
repeaters and hold buffers.

Run rob_top-3 measured the nets across every 20 um cut of the placed band
with ``scripts/top_band_report.tcl``: 1,430 at the worst cut (x = 340 um,
at the east end of ``u_slice1``), or 54% of a 45.36 um band, with repeater
segments counted as nets. A trial global route of the same database
(``trial_route.tcl``, M2 to M7 at the platform's 25% derating) ended with no
overflow on any layer.

4. Pins
=======

``place_pins.tcl`` places every top pin on a track of its edge, 0.3 um
long. Pins that continue a partition pin are found through the netlist
and placed at that pin's own x or y. The following table gives the plan by
edge.

.. list-table::
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - ``egr_*`` and ``crd_*`` of slice n, each straight above the pin of
       ``u_slice<n>`` that it continues
   * - South
     - M5
     - ``req_*`` and ``scan_in[0]`` to ``scan_in[7]`` stand under the
       scheduler's own request and ``scan_in`` pins. Link group g
       (``cell_valid``, ``cell_first``, ``cell_slot``, ``cell_data``,
       ``cell_crc``) is spread over the span of the ``in_*`` pins of
       ``u_slice<g>``, in the same order. ``core_clk`` is at the centre of
       the edge with ``core_rst_n`` 0.48 um east of it, and no other pin
       lies within 1 um of the clock.
   * - West
     - M4
     - ``gnt_*`` at the height of the scheduler's own grant pins,
       ``rob_ready`` one 0.384 um step above them
   * - East
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_en``, ``scan_in[8]`` to ``scan_in[12]`` and ``scan_out[0]``
       to ``scan_out[12]``, in that order from 3.08 um up at a 0.384 um
       pitch, beside the band

Chains 0 to 7 enter the scheduler at the west end of the row straight from
their pins, with no flop of the top in front of them (section 8). From the
east edge they would cross about 540 um of the die after the pins' 470 ps
input delay. The same run across the wider die of run rob_top-2 (600 um)
failed setup by 89.7 ps, so these eight inputs are placed on the south edge
under the scheduler. The other scan pins stay on the east edge, where the
top's own chains begin and end.

Two pins on one track, or a port left without an edge, stop the floorplan
step. After global placement, ``port_buffers.tcl`` moves each port buffer
that lies more than 10 um from its pin to the core edge next to it (run
rob_top-2), because repair does not buffer the net between a port buffer
and its port.

5. Power grid
=============

The top's own rows get M1 and M2 rails, which rise by via stacks straight
to M7, so that M3 to M6 in the band keep no straps and stay free for the
band's wiring. The partitions bring VDD and VSS out as M6 straps across
their width, which the top's M7 straps cross. The following table gives the
grid that ``pdn.tcl`` builds.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 16 32

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - VDD to VSS (um)
     - Connects to
     - Note
   * - M1, M2
     - 0.018
     - 0.54
     - 0.27
     - each other, M7
     - Rails on the top's rows
   * - M7
     - 0.544
     - 10.8
     - 4.856
     - M8; partitions' M6 with a 0.078 um cut pitch
     - Over the partitions too
   * - M8
     - 1.6
     - 10.8
     - 3.8
     - M9 with a 0.114 um cut pitch
     - Power only
   * - M9
     - 1.6
     - 10.8
     - 3.8
     -
     - Power only, the top's supply pins

The top's share of the static drop is 1.5% of the supply, 10.5 mV at
0.7 V. For sizing, a current of 4 uA per um2 over the whole die is assumed
(0.39 A, about 0.27 W), which is an assumption and not a measurement.
Between straps of one net 10.8 um apart, an M7 strap (0.74 ohm per um at
0.40 ohm a square) then drops 0.5 mV and an M8 strap (0.25 ohm per um at
the same sheet resistance) 0.2 mV. If each rail's bumps stand 50 um apart along M9, M9 drops 3.4 mV,
so the top's grid is estimated at about 4 mV, or 0.6%. The static drop
has not been computed by any tool yet (section 9).

6. Repeaters
============

6.1 Plan
--------

The band's long nets are repaired to a transition of 80 ps instead of the
SDC's 150 ps, so that they stay under 100 ps once routed and the later ECO's
100 ps limit needs no new repeaters on them. The margin of 20 ps covers the
difference between the placement estimate and routed parasitics, which has
not been measured on this design.

``scripts/top_repeater_table.tcl`` measures the slew at the next buffer's
input for one repeated segment at SS, with the flow's signal RC. The
following table gives its result in ps for each segment length (run
rob_top-3).

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 14 14

   * - Buffer
     - 25 um
     - 50 um
     - 75 um
     - 100 um
     - 125 um
     - 150 um
   * - BUFx2
     - 34.5
     - 64.7
     - 99.5
     - 140.0
     - 186.7
     - 239.8
   * - BUFx4
     - 24.3
     - 42.7
     - 66.8
     - 98.6
     - 138.0
     - 184.4
   * - BUFx4f
     - 22.4
     - 41.7
     - 67.2
     - 100.2
     - 140.5
     - 188.4
   * - BUFx6f
     - 18.1
     - 34.8
     - 57.9
     - 89.3
     - 128.3
     - 175.0

For the 80 ps target, a band net must therefore be repeated at least every
85 um with BUFx4 or every 60 um with BUFx2. A 330 um run from a link
group under ``u_slice0`` to the select under ``u_slice3`` needs at least
four segments with BUFx4, or six with BUFx2.

6.2 Implementation
------------------

The resize step's hook ``resize.tcl`` first repairs the whole top to the
SDC's own limits, then sets a maximum transition of ``TOP_BAND_SLEW`` (80 ps)
for the flow's own repair pass, which follows. The SDC is not changed, so
sign-off still judges 150 ps. A single pass at 80 ps over-buffered the nets
behind unrepaired heavy nets, at a BUFx2 every 10 um (run rob_top-1). The
same hook is set for the global-route step, which has not been run yet.

The following table gives the result after detailed placement (run
rob_top-3, placement estimate at SS).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Worst slew at any signal load pin
     - 82.2 ps
   * - Load pins over 80 ps, 90 ps, 100 ps
     - 29, 0, 0
   * - Buffer-to-buffer links
     - 7,222
   * - Link length, median and 90th percentile
     - 29.2 um, 51.6 um
   * - Buffers inserted by the resize step
     - 11,760

Of the 9,188 buffers that repair named as long-wire or load buffers,
5,445 are BUFx3, 1,497 BUFx6f and 1,302 BUFx2. At a median of about 30 um
they stand closer than section 6.1 needs, which costs instances (section
9).

7. Clock tree
=============

Every partition delivers its flops and macros 230 to 290 ps after its own
clock pin (partition implementation, section 7). The top therefore brings
``core_clk`` to all five partition pins about 250 ps after the die's
``core_clk`` pin, within 12 ps of each other, and clocks its own flops one
partition window later, 465 to 555 ps after the pin, so that a band
register and a partition register see the same edge. The tree step runs as
follows (``flow/rob_top/cts_post.tcl``).

1. The partition clock pins are taken off the clock net before the tree
   (``cts_pre.tcl``), and the tree builder builds the top's register trees
   for ``core_clk`` and ``ring_clk``.
2. Registers that no clock gate drives and that arrive more than 30 ps
   before the mean get, for each leaf net, a buffer ahead of them, in up to
   four rounds: the tree builder spread those 449 flops over 98 ps, and
   sign-off's port-register window is 5% of the period either side of the
   mean (58.8 ps). The register tree is then padded at the root with
   buffers until the mean latency of the top's flops is about 480 to
   495 ps at SS on the placement estimate, the latency of the partitions'
   own flops (a 250 ps pin plus about 245 ps inside).
3. The ``ring_clk`` tree is padded to the same latency. In shift both clocks
   come from the tester at one phase, and the padding keeps any path between
   the two trees at the skew of a path within one. No scan chain changes
   clock (section 8), so no scan link depends on it.
4. A trunk of its own feeds the partition pins: a root buffer at the clock
   pin and, for each partition, a chain of BUFx12f repeaters every 100 um,
   north to the top of the band and then along it to a last repeater under
   the pin. Chains more than 12 ps behind the latest are padded at their
   start, one buffer a round, because each pad also loads the root. Each
   pad stands beside the chain's first repeater, so that it drives a short
   wire.
5. The SDC is sourced again and setup and hold are repaired, with the tree
   cells held in place while the repair's buffers are legalized.
6. At global route, clock nets that drive other tree cells (the trunk, the
   pads and the trees' upper levels) are routed on M4 to M7, the layers
   whose resistance the tree's estimate assumes; the leaf nets keep the
   signal range (``flow/rob_top/global_route_pre.tcl``).

The following table gives the latencies that run rob_top-5 measured on
partition views from the partitions' tree databases (SS, placement
parasitics).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sinks
     - Before padding (ps)
     - After (ps)
   * - 1,641 core_clk flops, min / mean / max
     - 265.7 / 304.2 / 339.6
     - 474.7 / 513.3 / 548.5
   * - 394 ring_clk flops, min / mean / max
     - not recorded
     - 478.2 / 516.2 / 541.9
   * - Partition pins, scheduler and slices 0 to 3
     - 224.9, 175.2, 129.1, 175.3, 223.8
     - 245.7, 242.7, 238.7, 243.4, 244.0

8. Scan
=======

The block has 13 scan chains, all shifted with ``scan_en`` high. Chains 0
to 7 are wired in the RTL from ``scan_in[n]`` through ``u_scheduler`` and
``u_slice0`` to ``u_slice3`` to ``scan_out[n]``, and hold none of the top's
flops. The top's own flops go on chains 8 to 12, between ports of their
own, so no net that the flow makes reaches a partition pin. Chains 8 to 11
hold the ``core_clk`` flops and chain 12 the ``ring_clk`` flops, so no
chain changes clock and shift needs no lockup latch.

``scan_replace.tcl`` swaps the top's flops for scan flops after the
floorplan step and leaves the reset synchronizers and the first stages of
the ``sync_2ff`` as plain flops. After global placement ``scan_stitch.tcl``
sorts the flops of each clock by y and cuts them into two strips per chain.
A chain runs west along its lower strip from ``scan_in[n]`` and back east
along its upper strip to ``scan_out[n]``, so both of its ends are on the
east edge and no link crosses the die from a pin. The script stops on a
chain that would end on a synchronizer's first stage, on a scan flop that
neither clock reaches, and on any top scan flop that drives a partition's
``scan_in`` pin. The ports of chain 12 are timed on ``ring_clk`` in both
modes, and the other scan ports on ``core_clk``.

The following table gives the chains. The lengths of chains 0 to 7 follow
from the partitions' own chains in runs scheduler-6 and slice-10 (502 or
503 flops, and 428). Those of chains 8 to 12 come from a trial placement of
the present RTL, which is not a recorded run. It stitched all 2,019 scan
flops of the top.

.. list-table::
   :header-rows: 1
   :widths: 12 44 14 30

   * - Chains
     - Path
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[n]`` on the south edge, chain n of ``u_scheduler``, then
       of ``u_slice0`` to ``u_slice3``, ``scan_out[n]`` on the east edge
     - ``core_clk``
     - 2,214 or 2,215
   * - 8 to 11
     - ``scan_in[n]``, the top's ``core_clk`` flops, ``scan_out[n]``, all
       on the east edge
     - ``core_clk``
     - 408, 408, 408 and 409 (trial placement)
   * - 12
     - ``scan_in[12]``, the top's ``ring_clk`` flops, ``scan_out[12]``, all
       on the east edge
     - ``ring_clk``
     - 386 (trial placement)

9. Open items
=============

The following table lists what is not done or not met.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State
   * - Partition views
     - Written from each partition's placed database (``3_place``), with
       no clock tree. Their clock-tree arcs mean nothing, and the top's
       clock tree must wait for views from after the partitions' trees.
   * - Instance count
     - 24,697 cells after placement, 15,424 of them buffers, and 4,142
       taps, before the clock tree and hold repair.
   * - Static drop, routing, DRC
     - Not run. Section 5 is an estimate.
   * - Routed slew
     - The 20 ps margin between 80 ps and 100 ps is not measured.
   * - Scan
     - The chains of section 8 were stitched in a trial placement only. No
       recorded run has yet built, traced or shifted them. The earlier
       arrangement, with the top's flops ahead of the scheduler on every
       chain, was shifted on the routed database of run rob_top-6.

The two scan links at which chain 7 changed clock, which were timed as
synchronous paths and failed in run rob_top-3, no longer exist, because no
chain of section 8 passes from one clock to the other.
