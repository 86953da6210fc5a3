.. ===========================================================================
.. rob_top-12.rst : rob_top routed, ECO and first sign-off on the final views
.. ===========================================================================

=====================================================================
Run rob_top-12: rob_top detailed route, ECO stage and sign-off
=====================================================================

1. What was run
===============

``make -C flow top-final NUM_CORES=8`` at commit 6d8261a (flow of commit
ce9cbd1 and the content stamps of aa8673e), on run rob_top-11's tree
database: the stamps restarted the top at global route, since the
slice's abstract had been written again from run slice-16. Global route,
detailed route, finish, then the ECO stage (``scripts/eco_stage.sh
rob_top``, incremental route, on the views of runs slice-16 and
scheduler-12), then ``make signoff-rob_top JOBS=11`` (whole run, not
recorded) and ``make measure-timing MEASURE_THREADS=2`` (run measure-2).
Beside it ran the slice's B0 (run slice-b0-7, 4 threads).

2. Route
========

Global route: no overflow (M2 24.2%, M3 10.4%, M4 14.0%). Its repair: 948
buffers in 674 nets for slew (430 s), 237 hold buffers, setup +0.6 ps
after repair (worst at ``rob_ready``).

Detailed route, violations after each pass:

.. code-block:: text

   11,393  3,111  2,681  214  23  5  5  0
   [INFO DRT-0267] cpu time = 08:19:42, elapsed time = 01:11:27, memory = 14346.17 (MB), peak = 17391.90 (MB)

1 hour 11 minutes and 17.4 GB, against 3 hours 5 minutes and 26 GB on the
old grid (run rob_top-9): the grid's narrow via pads (review row P7) took
the route from 17 passes to 8.

3. ECO stage
============

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 2.1 ps, hold 1.1 ps
   [INFO FLW-0980] After the repairs, before routing: setup 17.6 ps, hold 8.1 ps
   [INFO FLW-0983] ECO: 15 clock buffers added, 33 cells new, moved or resized
   [INFO FLW-0990] ECO: 63 nets routed again
   route: 351  164  157  0        (44 min 28 s, 19.4 GB peak)
   [INFO FLW-0980] After, extracted: setup 12.4 ps, hold 1.1 ps
   [INFO FLW-0985] ECO touch-up round: 13 slew misses, setup met, hold met
   [INFO FLW-0987] ECO touch-up round: 2 cells new or changed, 4 nets routed again
   route: 72  72  72  4  4  0     (47 min 5 s, 21.1 GB peak)

The clock split (``split_clock_clusters``, loads over 75 ps) put 15
buffers on the top's clock nets: seven on the two ring_clk nets
``clknet_1_0_0_ring_clk`` and ``clknet_1_1_0_ring_clk``, and one each on
five of the partition pad chain's nets (``partition_chain_pad_1`` to
``_4`` and ``_6``). ``ECO_CLOCK_SKIP`` keeps the split off nets named
``partition_clock*`` only, so the chain that balances the partition pins
was split too. From global route to the ECO's end took 3 hours 26
minutes.

4. Sign-off (whole run, 11 threads)
===================================

+--------------+--------------------------------------------------------------+
| Check        | Result                                                       |
+==============+==============================================================+
| slack        | every corner and mode met; the pending row for setup at SS   |
|              | is to go (nothing fails under it)                            |
+--------------+--------------------------------------------------------------+
| electrical   | slew: 2 pins over 150 ps at SS and TT, 3 at FF:              |
|              | ``eco_clock_split_1/A`` 154.3 ps (158.1 at FF),              |
|              | ``eco_clock_split_0/A`` 152.7 ps, inputs of the ECO's split  |
|              | buffers on ``clknet_1_0_0_ring_clk``                         |
+--------------+--------------------------------------------------------------+
| clocks       | port skew at SS on core_clk 76.4 ps against 58.8 ps, 10 of   |
|              | 1,206 port registers over, earliest                          |
|              | ``u_crossbar/group_valid[2]`` at 461.5 ps against a mean of  |
|              | 538 ps; clock slew at TT met (pending rows to go)            |
+--------------+--------------------------------------------------------------+
| macros       | ``lef/rob_slice``: 12 differences in obstructions from the   |
|              | abstract the layout was made with (section 5)                |
+--------------+--------------------------------------------------------------+
| power        | met; the pending row for the missing scheduler GDS is to go  |
+--------------+--------------------------------------------------------------+
| ir           | VDD 0.68%, VSS 1.15% (static, limit 1.5%); the pending rows  |
|              | of runs rob_top-6 and -9 are to go                           |
+--------------+--------------------------------------------------------------+
| routing, lvs | pass                                                         |
+--------------+--------------------------------------------------------------+

Every other check passed. DRC is in section 7.

5. The abstract that the layout holds
=====================================

``scripts/flow_stamp.py`` reads a partition abstract's obstructions as an
input of global route, so a partition whose obstructions alone changed
restarts the top there. But global route reads the tree database, in
which the partition masters are those that the floorplan read; the new
abstract never reaches the layout. Sign-off compares the placed master
with the views and finds the slice's obstructions 12 layers apart (the
abstract of run slice-15 against run slice-16's). The top's global and
detailed route therefore avoided the old obstructions. Fix: an
abstract's obstructions now count as an input of synthesis, whose
database holds the masters (``scripts/flow_stamp.py``); not yet run.

6. Flat timing and clock window (run measure-2)
===============================================

``make measure-timing`` on the final netlists and SPEF of runs slice-16,
scheduler-12 and this run:

.. code-block:: text

   FAIL func/SS   hold WNS -19.2 ps, 40 endpoints failing (limit 0)
   PASS func/SS   setup WNS 0.2 ps, TNS 0.0 ps, 0 endpoints failing (limit 0)
   FAIL func/TT   hold WNS -4.3 ps, 5 endpoints failing
   FAIL func/FF   hold WNS -14.4 ps, 17 endpoints failing
   PASS shift/SS  setup WNS 31.5 ps, hold WNS 21.4 ps
   PASS shift/TT  hold WNS 7.9 ps
   FAIL shift/FF  hold WNS -6.8 ps, 5 endpoints failing
   FAIL func/SS   flat core_clk to every sink: 19391 sinks, latency 473.4 / 548.8 / 614.9 ps, skew 141.5 ps
   FAIL func/SS   top's own sinks: 1641 sinks, latency 473.4 / 574.5 / 614.9 ps, window 465 to 555 ps
   FAIL func/SS   partition pins: 277.7 to 303.5 ps, spread 25.9 ps (target about 250, spread at most 15)
   FAIL           slew: 3 pins over their limit in top (4 at FF); 0 in every partition copy

``make measure-ir`` on the three sign-off reports: VDD top 0.682% +
slice 0.982% = 1.664%, VSS top 1.151% + slice 0.997% = 2.148%, both
under 3%.

The worst hold paths run from the ``cell_data`` and ``cell_crc`` inputs to
``u_crossbar/g_group[0]`` registers. Top sign-off passes hold on the same
ports. The flat script reads the top's SDC, whose port delays count from
the mean clock arrival at the registers (``at_mean_arrival``); sign-off
gives the top alone a mean latency of 538.0 ps, and the flat run reads
the top's own sinks at a mean of 574.5 ps. Which arrival each run's port
delays used was not read, so the cause is not found yet.

The routed tree is 40 to 60 ps later than the tree step's placement
estimate (top registers 466.0 / 529.4 / 563.8 ps at the tree step,
473.4 / 574.5 / 614.9 ps routed), so the latest top register passes the
specification's 600 ps insertion limit, and the partition pins moved from
236.3 to 243.7 ps to 277.7 to 303.5 ps, partly from the five chain-pad
buffers of the ECO's split.

7. DRC
======

DRC ran on 236 of the die's 1,176 windows (3,886 s into the run): no
judged marker; 326,539 markers in 18 rules that stock blocks break too are
not judged. The 36,392 V6 spacing markers of run rob_top-6 are gone, so
the via stacks' cut pitch holds.

Sign-off's last lines:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3886 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row rob_top:drc:rule/V6.S.1-2-3: remove the row
   FAIL  record       31 of 37 items passed, 0 s
           fail cell_area_um2: 3680.6, recorded as 3463.7 (within 69.3)
           fail power_mw: 268.21, recorded as 245.02 (within 4.9)
           fail synth_cells: 10804, recorded as 10458 (within 209)
           fail wire_length_um: 4.6917e+05, recorded as 4.8445e+05 (within 9.69e+03)
   SIGNOFF FAIL rob_top (not signed off): 21 passed; failed: macros, power, ir, drc, slack, clocks, levels, record; open: electrical

Figures from its report: setup +12.2 / +131.6 / +189.3 ps and hold
+10.4 / +9.8 / +5.4 ps at SS / TT / FF in function mode (shift: setup
+31.5 ps, hold +5.4 ps at worst), clock slew 57.1 ps at TT, mean clock
latency 538.0 ps, skew 131.9 ps, port skew 76.4 ps, 30,840 placed cells,
power 268.2 mW (252.1 mW of it in the partitions and macros as sign-off
counts them).

Power, IR, DRC, slack, levels and two clock items failed only on pending
rows with no miss left under them; those rows are removed. ``record``
compares with the top's recorded figures in ``runs/signoff.csv`` (an
earlier run's: setup +1.1 ps, hold -0.78 ps, cell area 3,463.7 um2); this
run was not recorded.

With the stale rows removed, ``signoff run --only
lock,macros,slack,electrical,clocks,power,levels -j 8`` on the same
layout (own ``--out``) read the new pending map:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 136 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  power        4 of 4 items passed, 245 s
   OPEN  macros       10 of 11 items passed, 309 s
   OPEN  clocks       15 of 16 items passed, 500 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PARTIAL rob_top (not signed off): 4 passed; open: macros, clocks, electrical; not run: design, ...

The top's results of this run were moved out of the build folder after
these runs, so that its next run starts from synthesis on the new
abstract.

8. Not checked
==============

B0 of the top; channels and cell shares through ``make measure`` (the
cell shares were read with ``cell_shares.tcl`` alone: 30,840 cells, SLVT
18.81%, hold buffers 4.42% of cell area). The top's scan chains passed
their shift (run scan-2).
