.. ===========================================================================
.. implementation.rst : partition floorplans, power grid, clocks, constraints
.. ===========================================================================

====================================
Gerenuk-ROB partition implementation
====================================

1. Flow
=======

Both partitions are built with OpenROAD-flow-scripts on the ASAP7 platform.
``flow/Makefile`` runs each one from the project root, with the settings
of ``flow/common.mk`` and one ``config.mk`` per partition, and writes under
``build/flow/NAME``. The floorplan, macro and pin placement, power grid and
scan are the project's own Tcl hooks in ``flow/scripts``. The following
table gives the settings by stage.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Stage
     - Setting
     - Reason
   * - Libraries
     - ``ASAP7_USE_VT`` LVT, RVT, SLVT
     - LVT first, so flops, ties and clock buffers are LVT. SLVT is
       counted at every stage (limit 35% of cells).
   * - Synthesis
     - ``CORNER`` WC, clock 1,176 ps, ``SYNTH_HIERARCHICAL`` 1, slang
       front end
     - The platform's default corner is the fast one. Hierarchy keeps
       unit names in the netlist for path reports.
   * - Synthesis
     - ``DONT_USE_CELLS`` on make's command line, with ``DFFHQx4_*``
       added to the platform's list
     - ``DFFHQx4`` has no scan twin. The platform overwrites the list
       from a design's own configuration.
   * - Repair
     - ``CORNERS`` slow and fast, each with the macros' only view;
       ``HOLD_SLACK_MARGIN`` 10 ps
     - The stock flow repairs one corner.
   * - Floorplan
     - ``DIE_AREA``, ``CORE_AREA`` (section 2); ``FOOTPRINT_TCL``
       ``place_pins.tcl``; ``POST_FLOORPLAN_TCL`` ``scan_replace.tcl``;
       ``MACRO_PLACEMENT_TCL`` ``place_macros.tcl``; ``PDN_TCL``
       ``pdn.tcl``
     - Sections 3 to 6 and 9.
   * - Floorplan
     - ``MACRO_ROWS_HALO_X``, ``_Y`` 2.16 um; ``MIN_ROUTING_LAYER`` M2,
       ``MAX_ROUTING_LAYER`` M6
     - Row keep-out around macros, a multiple of the row and track
       grids. Partitions route on M1 to M6.
   * - Estimates
     - ``LAYER_PARASITICS_FILE`` ``set_rc.tcl``
     - The platform's RC with the clock wire estimate on M5 (section 7).
   * - Placement
     - ``PLACE_DENSITY`` 0.60 in the slice and 0.50 in the scheduler
       (``flow/rob_scheduler/place.mk``), timing and routability driven;
       ``POST_GLOBAL_PLACE_TCL`` ``global_place_post.tcl``
     - Chains are stitched by location after global placement
       (section 9). Placement adds buffers with open supply pins, which
       ``global_connect`` joins. The timing-driven mode keeps the buffers
       of its own slew repair and raises the target to fit them: from 0.60
       to 0.695 in the scheduler, whose logic then packed to about 70%
       locally; from 0.50 it ends at 0.60 (run scheduler-11).
   * - Placement
     - ``POST_RESIZE_TCL`` ``resize_post.tcl``, ``PLACE_REPAIR_TNS`` 10
     - The stock flow repairs setup before placement, with no wires, and
       next after the clock tree. Setup is repaired once more here, on the
       placement estimate, for the worst 10% of failing endpoints, before
       legalization. Supplies are joined again after it.
   * - ECO stage
     - ``scripts/eco_stage.sh`` on the filled, routed database:
       ``flow/eco/eco_partition.tcl`` and its hold round
       ``flow/eco/eco_hold.tcl``
     - Setup, hold and slew repaired on the extracted wires, clock loads
       over 75 ps split, only the changed nets routed again in the
       scheduler.
   * - Gate swap and slew
     - ``scripts/gate_swap_stage.sh`` on the ECO stage's final database:
       ``flow/eco/gate_swap.tcl``, 5 ps of setup at each clock-gate
       enable, 3 ps of hold at each swapped cell's pins
     - ``repair_timing`` leaves clock-gate enables out of its endpoints.
       The LVT and RVT data cells on the worst path to each enable below
       the margin get the SLVT master of the same footprint, so no cell
       or wire moves. The same stage takes slew misses that the ECO's
       repairs left on the extracted wires (``repair_design`` estimates
       the nets that it visits from placement): the driver gets its SLVT
       master, or else a ``BUFx4`` at the driver takes the net's loads,
       and only the changed cells' nets are routed again. Clock network
       nets with a pin above 76 ps get an SLVT driver, or else a buffer
       halfway from the driver to the slow loads.

2. Outline
==========

2.1 Sizes
---------

Each outline is set from the partition's cell area at its utilization
target, 54% in the slice and 52% in the scheduler. Utilization is
standard-cell area, taps and clock tree included and fill left out, over
the core area less the macro area, at the final database. The first
outlines were sized from synthesis with an allowance for the tree and
repair (runs slice-4 and scheduler-3). The clock tree and hold repair then
added more than that allowance in the slice: 3,313 hold buffers in run
slice-5, most of them on the payload banks' inputs, which need 50 ps of
hold at every corner. The slice's north strip also overflowed at global
route (run slice-5). The slice was therefore made 7.56 um taller, all of it
for the north strip, and the scheduler was given the same height at a
narrower width. The following table gives the outlines in use and the
utilization that run slice-8 and run scheduler-6 measured after the clock
tree and its repair (``scripts/measure/cell_shares.tcl`` on ``4_cts.odb``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - rob_slice
     - rob_scheduler
   * - Die (um)
     - 101.466 x 123.66
     - 110.16 x 123.66
   * - Core (um)
     - 99.306 x 121.50
     - 108.00 x 121.50
   * - Macro area (um2)
     - 6,180
     - 562
   * - Cells and taps after the tree (um2)
     - 3,081
     - 6,409
   * - Utilization after the tree
     - 52.3%
     - 51.0%
   * - Target
     - 54%
     - 52%

The core sits 1.08 um (four rows) inside the die on every side, so pins at
the die edge never touch the M5 straps. The slice's width is set by its
macro row (section 3): four banks, the regfile column and two logic columns
of 9.85 um need 99.3 um. Global route and detailed route add a few tenths
of a point to the figures above, and the final figures are in the README.

2.2 Die
-------

The partitions stand in one row above the top's south band, scheduler at
the west end. The top's outline follows from the partitions' views and its
own band height, which is chosen so that the die is about 2.7 to 1 (top
floorplan document, section 2).

3. rob_slice floorplan
======================

The four payload banks stand upright in two pairs. Each pair faces a shared
logic column. The west bank is R180 and the east bank MX, so that both pin
edges face the column, read data leaves at the north end of the pins and
address and write data enter at the south end. Write data comes from the
input and CRC logic in the south strip, and read data goes to the egress
logic in the north strip. The slot table and the order memory stand upright
in one column between the pairs, back to back with bank 2, with their pins
facing a 4.34 um routing channel on the west. The slot table is the lower
one, nearer the grants and arrivals. The following table gives the macro
positions of run slice-8 (lower left corner, um).

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 12

   * - Macro
     - x
     - y
     - Orientation
   * - Payload bank 0
     - 1.080
     - 16.200
     - R180
   * - Payload bank 1
     - 27.648
     - 16.200
     - MX
   * - Slot table
     - 48.708
     - 21.600
     - R0
   * - Order memory
     - 48.708
     - 60.480
     - R0
   * - Payload bank 2
     - 57.078
     - 16.200
     - R180
   * - Payload bank 3
     - 83.646
     - 16.200
     - MX

The banks sit 15.1 um above the south core edge and leave 22.4 um to the
north edge. The north strip takes the 512-bit read data into the egress
rows and registers and the credit counters, and it overflowed at global
route when it was as high as the south strip (run slice-5). ``place_macros.tcl`` finds the macros by master name, orders
the banks by their bank index and finds the regfiles by the unit that holds
them. It puts every macro on the site grid, and on a row whose height puts
all of the macro's M4 pins on M4 tracks. Bank 0 and bank 3 are flush with
the core edge. A gap between a macro and the core edge of less than 14 um
is closed, and none is left here.

4. rob_scheduler floorplan
==========================

The two request counter macros stand back to back on the centre line,
port 0 in R0 facing west and port 1 in MY facing east, each beside its own
counter pipeline. They sit 16.2 um above the south core edge, so that the
request registers have rows under them. The pending map, the arbiters, the
slot allocator and the throttle take the rest of the core. Run scheduler-3
placed port 0 at (54.000, 17.280) and port 1 at (62.370, 17.280) on the
first outline, and run scheduler-6 at (46.710, 17.280) and (55.080,
17.280).

5. Pins
=======

Pins are placed by ``place_pins.tcl`` from the interface document's
partition ports, on the die edge, in the order of the following table along
the edge (south edge west to east, west edge from the south). Each pin is
0.024 um wide and 0.3 um long, on a track.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 64

   * - Partition
     - Edge
     - Layer
     - Ports
   * - rob_slice
     - south
     - M5
     - ``scan_en``, ``scan_in``, ``cfg_*``, ``gnt_*``, ``in_valid``,
       ``in_first``, ``in_slot``, ``in_data``, ``in_crc``, ``free_*``,
       ``arr_*``, ``sts_*``, ``core_rst_n``, ``scan_out``; ``core_clk``
       at the centre
   * - rob_slice
     - north
     - M5
     - ``egr_valid``, ``egr_first``, ``egr_last``, ``egr_error``,
       ``egr_queue``, ``egr_data``, ``egr_ready``, ``crd_*``
   * - rob_scheduler
     - south
     - M5
     - ``scan_en``, ``scan_in``, ``cfg_*``, ``req_*``, ``free_*``,
       ``arr_*``, ``sts_*``, ``core_rst_n``, ``scan_out``; ``core_clk``
       at the centre
   * - rob_scheduler
     - west
     - M4
     - ``gnt_*``, from 2 um above the south edge at a 0.384 um pitch

6. Power grid
=============

Each partition has one VDD and one VSS net on the grid of the following
table, written by ``pdn.tcl``. The M6 straps are the partition's power
pins, which the top joins from M7.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 46

   * - Layer
     - Width (um)
     - Pitch (um)
     - Offset (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - 0
     - Rails on the rows
   * - M5
     - 0.12
     - 5.4
     - 0.3
     - Straps over rows and macros, VDD and VSS 0.072 um apart
   * - M6
     - 0.288
     - 5.4
     - 0.513
     - Straps and power pins, VDD and VSS 0.096 um apart

Both macros bring VDD and VSS out as M4 bars across their width, so the M5
straps that cross them are joined by M4 to M5 vias. The grid keeps no halo
of its own around macros, because rows already stop at the row halo. A grid
halo left the rails of the pocket under the slot table with no strap
(PDN-0179, run slice-1). In the slice, one M5 strap overlaps the east end
of bank 0's bars by only 0.04 um, too little for a via (PDN-0110, 109
bars), and those bars are fed by the other straps.

At a 5.4 um pitch no rail is more than 2.7 um from an M5 strap, and the
straps take 6% of the M5 tracks and 12% of the M6 tracks. The vias between
M5 and M6 are pdngen's default arrays, as in the platform's own grid. The
grid's static drop against the partition's share of 1.5%, and its DRC, are
not yet checked.

7. Clocking
===========

``core_clk`` enters at the centre of the south edge. Clock gates are the
RTL's ``clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, with ``scan_en``
on the test enable. The platform estimates clock wires at 51 ohm/um, well
above the 19 ohm/um of M5, the middle of the M4 to M6 range the tree is
routed on, so the flow sets the clock estimate to M5.

Every partition gives all of its sinks one window after its clock pin, 230
to 290 ps at SS, so that the top can deliver one arrival to all partition
pins. The tree step runs as follows.

1. ``cts_pre.tcl`` takes the macros' clock pins off the clock net, because
   the tree builder otherwise puts the macros on a tree of their own.
2. The tree builder builds the register tree, gated branches included.
3. ``cts_post.tcl`` gives each macro a clock buffer of its own beside its
   clock pins, fed from the net that feeds the nearest register leaf. A
   macro then sees the leaves' latency without a long leaf wire. A first
   try that hung the regfile on the nearest leaf itself, whose driver stood
   47 um away, clocked it late enough to leave 81.8 ps of hold that repair
   could not mend (run slice-5).
4. Registers more than 35 ps after the mean move to the nearest leaf of
   the ungated tree. The latency of every register and macro pin is then
   measured at SS. A tree that is short of the window is padded with
   buffers at the root. A long one is only reported (``cts_window.txt`` in
   the reports folder).
5. The SDC is sourced again, so that port delays count from the mean
   arrival of the built tree, and setup and hold are repaired. Hold repair
   may use the kit's HB delay cells here, which the flow's list of cells
   otherwise bars with the other weak cells, because the macros' 50 ps hold
   requirement would otherwise take thousands of two-stage buffers. An
   output port driven straight by a flop gets a buffer first.
6. The repair's buffers are legalized with the tree cells held in place.
   A legalization that was free to move them put a branch buffer 90 um
   from its leaves (run slice-8).

The tree builder puts a repeater every 60 um along its trunk
(``CTS_BUF_DISTANCE``, set in ``cts_pre.tcl``). Without it a branch buffer
at the root drove leaves 100 um away at 215 ps of slew (run slice-9).

The following table gives the window that the tree step measured (SS,
placement parasitics).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Registers min / mean / max (ps)
     - Macro pins (ps)
     - Note
   * - slice-8
     - 266.3 / 284.1 / 341.9
     - 278.5 to 289.7
     - 824 ungated registers reach 341.9 ps, every gated group is within
       270 to 299 ps
   * - slice-10
     - 251.6 / 281.3 / 306.0
     - not recorded
     - with the trunk repeaters and the late registers moved
   * - scheduler-6
     - 242.9 / 267.4 / 283.5
     - 276.4 to 284.8
     - inside the window

The slice's egress rows have one clock gate for each quarter row (128
bits, one pair of facing banks). With one gate for all 512 bits of a row,
each gated tree spanned the slice and reached 369.4 ps (run slice-7).

The tree step works on placement estimates, and the timer leaves the
SDC's ``-clock_path`` limit of 80 ps out of its slew checks, so repair
and sign-off judge the tree's pins against the 150 ps of every other
pin. The limit is met on the extracted wires by the ECO stage
(``split_clock_clusters`` in ``flow/eco/eco_setup.tcl``). Every clock net
whose load pins read over 75 ps at any corner has those loads cut into
groups at most 30 um across (at the widest gap along the longer side of
their box), and each group gets a buffer of the net driver's master at its
centre. The ECO stage's own route can leave a pin above the limit again:
four pins of one slice net read 80.64 to 81.89 ps at SS (run slice-24).
The gate swap stage therefore takes every clock network net with a pin
above 76 ps on the final extraction, gives its driver the SLVT master of
its footprint, and where that is not enough (81.19 ps on that wire-bound
net) puts a buffer halfway from the driver to the slow loads. Sign-off
checks clock slew only at the registers' clock pins, so
``scripts/measure/clock_path_slew.tcl`` (``make measure-clock-slew``, part
of ``make measure``) holds every pin of every clock network net against
the SDC's clock-path limit at SS, FF and TT in both modes and fails on
any pin over it. The following table gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Run
     - Group buffers
     - Worst clock-net load pin
     - Skew, mean arrival at SS
   * - slice-16
     - 17 on 7 nets
     - 74.5 ps, 0 of 4,073 over 80 ps
     - 62.4 ps, 264.3 ps
   * - scheduler-12
     - 17 on 7 nets
     - 67.7 ps, 0 of 4,960 over 80 ps
     - 54.0 ps, 268.4 ps
   * - slice-24
     - 17 on 7 nets, 1 more in the gate swap stage
     - 73.36 ps, 0 of 4,447 over 80 ps (81.89 ps, 4 over, before the
       gate swap stage)
     - 77.5 ps at sign-off, mean not measured

8. Constraints
==============

8.1 Modes and clocks
--------------------

Each level has one SDC per mode in ``constraints/``, all in ps and fF.
Derates, transition limits, port drivers and loads are shared in
``rob_common.tcl``. The following table gives the modes.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - ``core_clk`` 1,176 ps; at the top also ``ring_clk`` 5,000 ps
     - ``scan_en`` 0. The flow leaves it free (``ROB_SCAN_FREE``), so
       that shift paths get hold repair too.
   * - shift
     - every clock 10,000 ps
     - ``scan_en`` 1

Every clock has 35 ps of setup and 5 ps of hold uncertainty. Cells and nets
are derated by 5% early and late, and the two macros, which have only a
typical view, by 10%. Transition is limited to 150 ps on signals and 80 ps
on clocks. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
carries 5 fF. Port delays count from the mean clock arrival at the
registers (``at_mean_arrival``), and every ``-min`` delay is 0. In shift
the ports keep their functional budgets.

8.2 Exceptions
--------------

The partitions have one clock and no exception beyond the case analysis on
``scan_en``. At the top, ``core_rst_n`` and ``ring_rst_n`` are bounded to
1,176 ps with ``set_max_delay -ignore_clock_latency`` and have no hold
check, because both are asynchronous at the pins and enter a
``reset_sync``. Each ring node crosses between ``core_clk`` and
``ring_clk`` in three ways: request and acknowledge into the first stage of
a ``sync_2ff``, settings and status as data held still by the handshake
(``core_settings``, ``ring_status``), and ``status_valid`` into one ring
flop (``status_take``) a ring cycle before it is used. Each is bounded to
one core period the same way, so that held data has settled before the
synchronized request that releases it is seen. The top's SDC has not yet
been read against a netlist, so its register names are unchecked.

8.3 Partition port budgets
--------------------------

Each partition port meets either a register in the top's band or a top pin
with a budget of its own (interface document, section 8). A budget below is
the time outside the partition, from the mean clock arrival. The top's
side is estimated from the kit at SS: an LVT flop's clock to output is
about 95 ps, and a wire repeated with ``BUFx4`` every 100 um costs about
0.72 ps/um with the platform's signal RC (27 ps a buffer, 1.32 ps/fF, and
32 ohm and 0.173 fF per um). In the row of section 2.2 a link group's
register lies at most 330 um from the slice it feeds (240 ps), and the
scheduler at most 450 um from slice 3 (320 ps). The following table gives
the budgets and their derivation. A partition keeps 1,176 ps less the
budget less 35 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 10 40

   * - Partition
     - Ports
     - Dir
     - Budget (ps)
     - Derivation
   * - rob_slice
     - ``in_*``
     - in
     - 600
     - Link-group register 95, band run 240, slot decode and one-hot
       select about 100. 165 ps are left for derates and denser
       repeaters. The slice keeps 541 ps.
   * - rob_slice
     - ``gnt_*``
     - in
     - 600
     - Band grant register beside the scheduler 95, queue-to-slice decode
       about 60, run to slice 3 320. 125 ps are left.
   * - both
     - ``cfg_*``, ``core_rst_n``, ``scan_en``, ``scan_in``
     - in
     - 600
     - The ``rob_ready`` register, a ring node's core copy or the reset
       synchronizer 95, the reset's scan mux about 30, run 320. 155 ps are
       left.
   * - rob_scheduler
     - ``free_*``, ``arr_*``
     - in
     - 600
     - The band register under each slice 95, run from slice 3 320. 185 ps
       are left.
   * - both
     - ``free_*``, ``arr_*``, ``sts_*``, ``scan_out``
     - out
     - 600
     - To a band register or a ring node's core copy, which the top may
       place up to 450 um away: run 320, setup about 30. The partition
       keeps 541 ps.
   * - rob_slice
     - ``egr_ready``, ``crd_*``
     - in
     - 500
     - The top's pin budget of 470 and about 30 for its input buffer and
       the short run to the slice's north edge.
   * - rob_slice
     - ``egr_*`` outputs
     - out
     - 560
     - The top's pin budget of 530 and about 30 for its output buffer.
   * - rob_scheduler
     - ``req_*``
     - in
     - 540
     - The top's pin budget of 470 and about 70 to cross the south band
       under the scheduler.
   * - rob_scheduler
     - ``gnt_*``
     - out
     - 620
     - The top's pin budget of 590 and about 30 from the scheduler's west
       edge to the die's. The band's grant register beside the scheduler
       needs less.

Sign-off holds each port to a ``[[timing.port]]`` entry of the partition's
own configuration, which must carry these budgets, the ``BUFx4_ASAP7_75t_R``
driver and the 5 fF load.

9. Scan
=======

``scan_replace`` stops on ASAP7, so ``scan_replace.tcl`` swaps every
``DFFHQN`` for the ``SDFH`` of the same drive and Vt in the database, after
the floorplan step. ``SDFH`` has only ``QN``, like the flop it replaces, so
D, CLK and QN keep their nets and the chains invert. SE goes to
``scan_en``. Synchronizer first stages stay plain flops and join no chain,
and a flop or latch with no scan twin stops the run. After global
placement ``scan_stitch.tcl`` cuts the scan flops into eight vertical
stripes of equal count, west to east, one per chain. Each chain climbs the
west half of its stripe and comes down the east half, so both ends lie near
the south edge, where ``scan_in`` and ``scan_out`` are. The tie cell that
held ``scan_out`` low in the RTL is removed. The following table gives the
chains of the placed partitions.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Partition
     - Chains
     - Flops per chain
   * - rob_slice (slice-4)
     - 8
     - 428, 3,424 in all
   * - rob_scheduler (scheduler-3)
     - 8
     - 525 or 526, 4,206 in all

10. Checks
==========

``make -C flow ci-slice`` takes rob_slice from synthesis through global
placement in a build of its own (``build/flow/ci``), which took 7 minutes
23 seconds from a clean build at 8 threads (run ci-2). It then
reads each mode's SDC on the placed database at SS and fails on a name that
matches nothing, on any ``check_setup`` warning in the functional mode
(unconstrained endpoints among them), on a macro that is not fixed, lies
outside the core, is off the manufacturing grid, is turned in a way its LEF
does not allow or overlaps another, on a supply pin that is not on its net,
and on a grid that ``check_power_grid`` finds open around the fixed cells.
In shift, OpenSTA passes no clock edge through a clock gate whose test
enable is held at 1, so the registers behind every gate show as
unconstrained (3,624 endpoints in the slice). Shift is therefore held to
its names only.

The full runs (``make -C flow slice`` and ``scheduler``) make the same
checks on the database after detailed placement.

``scripts/check_floorplan.tcl`` holds a placed database and the flow's
settings to the targets of the following table. It failed as it must on
both bad inputs in ``tests/cases`` (``make -C flow
test-check-floorplan``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - Utilization
     - At most the target (54% slice, 52% scheduler) and at most 12 points
       below it
   * - Outline
     - Die and core of the database equal the settings
   * - Keep-outs
     - Halo settings at least 2.16 um, and no row within a macro's halo.
       Macros abut or stand at least 4 um apart.
   * - Macros
     - Payload banks R180 or MX, each R180 bank facing an MX bank at the
       same height across a column. Regfiles R0 or MY. Every macro signal
       pin on an M4 track.
   * - Pins
     - Every signal pin on its edge and layer (section 5), ``core_clk``
       within 1 um of the south edge's centre, grants in the southern
       third of the west edge. Supply pins on M6.
   * - Routing layers
     - ``MIN_ROUTING_LAYER`` M2, ``MAX_ROUTING_LAYER`` M6, no grid shape
       above M6
   * - Scan
     - Eight chains, each traced from ``scan_in[n]`` through SI and QN to
       ``scan_out[n]``, every scan flop on one of them, lengths within one
       flop, no chain ending on a synchronizer's first stage, and no plain
       flop other than a first stage

11. Own measurements
====================

11.1 Scripts
------------

The targets that sign-off does not measure are taken by the scripts in
``scripts/measure`` from the final database, netlist and SPEF of each
level (``6_final`` under ``build/flow/LEVEL``) and from each level's
sign-off report. ``make measure`` runs them all and writes one report per
script under ``build/measure``, with one PASS or FAIL line per figure, and
gathers those lines in ``build/measure/verdicts.txt``. A script that cannot
read an input, stops, or gives no PASS line fails (``run_one.sh``). The
following table gives the scripts, their limits and the bad input that each
was seen to fail on (``make test-measure``).

.. list-table::
   :header-rows: 1
   :widths: 17 33 22 28

   * - Script
     - Figure
     - Limit
     - Bad input
   * - ``flat_timing.tcl`` (sta, one session per corner)
     - Parasitics: every SPEF read, and no driver with a load left
       without parasitics
     - None missing
     - ``TOP_SPEF`` left empty
   * - ``flat_timing.tcl``
     - Setup WNS, TNS and failing endpoints at SS, hold WNS and failing
       endpoints at SS and FF, worst paths
     - No negative slack
     - ``measure_bad_timing.sdc``: 2,000 ps of setup and hold uncertainty
   * - ``flat_timing.tcl``
     - ``core_clk`` latency from the pin to every sink, and skew
     - 465 to 555 ps, skew at most 90 ps
     - The window's upper end set to 1 ps and the skew limit to 0
   * - ``flat_timing.tcl``
     - Latency of the top's own sinks
     - 465 to 555 ps
     - As above
   * - ``flat_timing.tcl``
     - Latency of each partition's sinks from its clock pin
     - 230 to 290 ps
     - The window's upper end set to 1 ps
   * - ``flat_timing.tcl``
     - Arrival at the five partition clock pins
     - Within 15 ps of each other (about 250 ps)
     - ``measure_late_partition_clock.py``: four buffers in front of
       ``u_slice2``'s clock pin
   * - ``cell_shares.tcl`` (openroad, one level)
     - Utilization
     - 54% slice, 52% scheduler, within 1 point
     - ``measure_bad_cells.tcl``: 1,500 added cells
   * - ``cell_shares.tcl``
     - SLVT share of cells (also given by area)
     - At most 35% at every level
     - ``measure_bad_cells.tcl``: every cell swapped to its SLVT twin
   * - ``cell_shares.tcl``
     - Hold-buffer area over cell area
     - Under 10% in each partition
     - ``measure_bad_cells.tcl``: the 1,500 cells are named ``holdN``
   * - ``channels.tcl`` (openroad, rob_top)
     - Width of the channel between neighbouring partitions
     - At most 12 um
     - ``measure_bad_channel.tcl``: ``u_scheduler`` moved 6.48 um west;
       a missing database
   * - ``ir_sum.py``
     - Static drop of the top plus the worse partition, per rail
     - At most 3%
     - ``measure_ir_*.json``: VDD at 1.2% plus 2.1%; a missing report

11.2 Rules of measurement
-------------------------

The flat session reads the kit's Liberty of its corner for LVT, RVT and
SLVT and the macros' views, the three final netlists, the top's SPEF and
each partition's SPEF with ``-path`` on every instance, and the top's
functional SDC with every clock propagated. The SDC's port delays count
from the mean clock arrival, so the clock tree is declared built before it
is read. The partitions' SDCs derate the typical-only macros by 10%, which
the top's SDC does not, so the flat session adds those derates.

Latency is the late, derated arrival of the rising edge at a sink less the
arrival at the ``core_clk`` pin. The sinks are every register clock pin and
the macros' ``clk``, ``rclk`` and ``wclk``. OpenSTA keeps no arrival on a
hierarchical pin, so a partition pin's arrival is taken at the first leaf
loads of the partition's clock net, and the short wire from the pin to
those loads counts on the top's side. A partition's latency includes its
root buffer, whose delay follows the slew that the top delivers to the
pin, so the partition windows are judged on the flat design only. The
clock windows are judged at SS and only reported at FF.

Utilization counts every standard cell and tap, clock tree and hold
buffers included, over the core area less the macro area. ``FILLER`` and
``DECAP`` cells are fill and left out, because the platform's fill list
holds both and the flow places decaps nowhere else. The SLVT and hold
shares leave taps out as well, which raises both shares. Hold buffers are
the instances named ``holdN``, the names that hold repair gives. The
utilization targets are read as values to be met within 1 point at the
final database.

The IR figure of a level is its worst drop per supply net from the ``ir``
check of its own sign-off report (``build/signoff/LEVEL.full``). The top's
worst drop may lie at one of its own cells rather than at a partition pin,
so the sum is an upper bound.

11.3 Development mode
---------------------

``make measure-dev`` runs the same scripts on copies of the placed
databases in ``build/measure_dev``, with netlists written from them and no
parasitics. Every timing line is then marked DEVELOPMENT. The real target
fails when a SPEF is missing. The following table gives the figures of the
placed databases of runs slice-4, scheduler-4 and rob_top-4. They have no
clock tree and no hold repair, so the clock and timing figures say nothing
about the design yet.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (placed, development mode)
     - rob_slice
     - rob_scheduler
     - rob_top
   * - Utilization
     - 51.75%
     - 44.58%
     - 8.84%
   * - SLVT share of cells
     - 27.94%
     - 19.68%
     - 25.45%
   * - Hold-buffer area
     - 0
     - 0
     - 0
   * - Channels (um)
     -
     -
     - 6.156, 6.102, 6.102, 6.102

Flat at SS with ideal wires, setup WNS was -4,894 ps with 30,439 endpoints
failing and hold WNS -4,558 ps, and at FF hold WNS was -1,415 ps. The
latency to the 19,391 sinks was 6,156 to 9,078 ps. Each SS session took
about 2 minutes at 4 threads, and ``make measure-dev`` took 4 minutes 41
seconds in all. The IR sum failed because no sign-off report with an
``ir`` check exists yet. ``make test-measure`` took 2 minutes 29 seconds,
and every bad input failed as it must.

11.4 Open items
---------------

Until a clock tree is built, the timing and clock tests fail on the good
input too, so they show that a FAIL line is written and not that the bad
input alone caused it. The clock windows' tests lower a limit below the
measured value rather than change the design. The reading of the
partitions' SPEF with ``-path`` and the parasitics count were tried only
on SPEF estimated from the placed databases, not yet on extracted SPEF. The flat session reads one SPEF per level, as the flow extracts at
one corner.
