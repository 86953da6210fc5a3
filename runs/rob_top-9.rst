.. ===========================================================================
.. rob_top-9.rst : rob_top tree step with the clock split on leaves only
.. ===========================================================================

=================================================================
Run rob_top-9: rob_top with the clock split on leaves only
=================================================================

1. Cause and fix
================

In run rob_top-8 the tree step split every clock net whose loads read over
60 ps, the clock port's own net and a pad net among them, and the latest
top register then stood at 705.3 ps at SS after padding, against 434.5 ps
as built and the window of 465 to 555 ps. A buffer ahead of part of a
higher net delays whole branches, which the padding cannot pull back.
``split_slow_clock_loads`` now takes only nets that clock flops alone,
and the top's tree step asks for that (``flow/rob_top/cts_post.tcl``).

2. What was run
===============

The tree step and the steps after it were run again on run rob_top-8's
placement (``do-cts``, ``do-grt`` and ``do-route`` at 7 threads). The
placement was made on the slice's views of run slice-14; the views of run
slice-15 differ from them by the three hold buffers of the slice's hold
round. The scheduler's views are still those of its tree database (run
scheduler-7). ``do-route`` repeated the global route step (28 minutes).
The finish step (``do-finish``, 8 threads) then wrote the final database
and report; no GDS was merged, since the scheduler has none.

3. Tree step
============

The tool's lines read, at SS on placement parasitics:

.. code-block:: text

   [INFO FLW-0951] Register tree as built: 1641 sinks, 247.4 / 299.5 / 434.5 ps
   [INFO FLW-0954] 10 late registers moved to a nearer leaf
   [INFO FLW-0959] 0 clock nets split for slew
   [INFO FLW-0957] Partition pins after 17 chain pads: 245.6 240.4 236.3 241.1 241.6 ps
   [INFO FLW-0953] core_clk at slow: 1641 top registers, min 457.7, mean 509.2, max 562.5 ps, 9 pad buffers

The following table compares the two runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run rob_top-8
     - Run rob_top-9
   * - Clock nets split
     - 13
     - 0
   * - Top registers, min / mean / max
     - 465.3 / 526.6 / 705.3 ps
     - 457.7 / 509.2 / 562.5 ps
   * - Hold buffers of the tree step
     - 936
     - 1,131

No leaf reads over 60 ps on placement estimates, so the slow leaf of run
rob_top-6 (91 ps at TT) is left to the ECO stage, which splits clock
loads over 75 ps on the extracted wires. The top's registers still spread
over 104.8 ps, 7.3 ps under and 7.5 ps over the window: the root's own
leaves read 248.1 to 352.9 ps as built.

4. Global route
===============

Global route had no overflow. Repair at global route ended at +1.4 ps of
setup (194 buffers removed, 189 cells resized, 9 buffers) and hold at
+12.0 ps against its 12 ps margin with 194 hold buffers.

5. Detailed route
=================

Detailed route ran at 7 threads beside the scheduler's route. The
following table gives the violations after each pass.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Passes
     - Violations after each
   * - 0 to 3
     - 10,254, 2,810, 2,599, 184 (30, 39, 21 and 12 minutes)
   * - 4 to 8
     - 52, 44, 42, 41, 41 (2 minutes each)
   * - 9 to 17
     - 10, 6, 4, 4, 3, 3, 3, 1, 0 (the 9th took 45 minutes at 25 GB)

The route took 3 hours 5 minutes and 26 GB at its peak.

The last violations to go were shorts on M3 between signal wires and VDD or
VSS, in boxes of 0.018 by 0.034 um: the M3 pads of the grid's via stacks
from the M2 rails to the M7 straps. The report after the 5th pass held
30 such shorts among its 44 violations, at x = 214 to 228 um and 320 to
366 um (the crossbar), and the one after the 15th held 3:

.. code-block:: text

   violation type: Short
   	srcs: net:u_crossbar/_03329_ net:VSS
   	bbox = (354.8160, 33.4630) - (354.8340, 33.4970) on Layer M3

The grid of this run (commit fe77034) puts an M7 strap every 2.7 um and a
stack from each M2 rail to each strap, so a row of pads crosses M3 at
every rail under every strap. Run rob_top-6's grid routed clean in fewer
passes.

6. Sign-off of the route stage's layout
=======================================

The route stage's layout (no ECO stage) was signed off in part with
``signoff run signoff/rob_top.toml --only logic,timing,layout`` at 8
threads, on the partitions' views named in section 2. The following table
gives the checks.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Check
     - Verdict
     - Figure
   * - equiv, rtl
     - pass
     - the new scan chains: every item passes, and the pending rows of
       the flow-stitched links into ``u_scheduler/scan_in`` match nothing
       any more (review row S1)
   * - routing
     - pass
     - the route stage's route, clean
   * - structure, crossings, placement, grid, parasitics, corners
     - pass
     -
   * - exceptions, constrained, sdc
     - pass
     -
   * - macros
     - pass
     - the pending rows on the tree-database LEFs match nothing any more
   * - slack
     - fail
     - setup -5.0 ps on 1 of 5,494 endpoints at SS
       (``u_crossbar/g_group[0].beat_slot[8]`` to ``u_slice0/in_data[171]``);
       hold +7.7 ps, the worst over every corner
   * - clocks
     - fail
     - clock-pin slew 95.6 ps at TT against 60 ps, 10 of 2,035 pins
       (``band_free_queue[14]/CLK``); window and skew pass
   * - electrical
     - fail
     - 25 pins over 150 ps at SS: ``band_free_queue[15]/D`` 500.8 ps,
       ``wire17706/A`` 255.3 ps, ``u_slice1/core_rst_n`` 250.4 ps, and the
       inputs of ring_clk's leaf buffers 153 to 206 ps behind its pad chain
   * - power, ir
     - error
     - the scheduler's GDS is missing
   * - drc, lvs, function, project
     - not run
     - no scheduler GDS to merge

The verdict was SIGNOFF FAIL (cell area 3,776.5 um2 of the top's own
cells, 469,930 um of wire). The ECO stage, which repairs slew, setup and
clock loads on the extracted wires, was not run on this layout for time.

7. Grid change for the next run
===============================

The grid's pads were read from the floorplan database, and the grid was
built again in a scratch session with two columns of cuts in the M2 to
M7 stacks (``add_pdn_connect -max_columns 2``). The following table gives
the pads of one stack.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Pads per net
     - Full strap width
     - Two columns
   * - M3
     - 30,124 (VDD)
     - 0.496 x 0.034 um
     - 0.106 x 0.034 um
   * - M4
     - 30,124 (VDD)
     - 0.514 x 0.024 um
     - 0.124 x 0.024 um
   * - M5
     - 30,124 (VDD)
     - 0.492 x 0.046 um
     - 0.102 x 0.046 um

A global route of the tree database with each grid (no repair, 2
threads, the top's layers and the platform's adjustment of 0.25) gave the
capacities below, with no overflow in either.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Full strap width
     - Two columns
     - Change
   * - M3
     - 1,537,335
     - 1,787,939
     - +16.3%
   * - M5
     - 1,149,103
     - 1,320,747
     - +14.9%
   * - All layers
     - 7,219,018
     - 7,641,433
     - +5.9%

``flow/rob_top/pdn.tcl`` now builds the stacks so. Neither a detailed
route nor the IR drop of this grid has been run.
