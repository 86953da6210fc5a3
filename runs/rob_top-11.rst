.. ===========================================================================
.. rob_top-11.rst : rob_top without adder cells, to global route
.. ===========================================================================

=================================================================
Run rob_top-11: rob_top without adder cells, to global route
=================================================================

1. Change
=========

``ADDER_MAP_FILE`` is empty for the top (``flow/rob_top/config.mk``), so
synthesis maps no FAx1 or HAxp5 (run rob_top-10 had 7 and 73; this run 0,
counted in ``1_2_yosys.v``). Cause in run rob_top-10's record and review
row P9.

2. What was run
===============

``make -C flow top-grt NUM_CORES=7`` from an empty results folder, flow of
commit ce9cbd1, on the narrow-pad grid (review row P7), the slice's views
of run slice-15 and the scheduler's views of run scheduler-11's route
stage. The partitions' views were written again after this run from runs
slice-16 and scheduler-12: the scheduler's abstract is byte for byte the
same, the slice's differs only in its obstructions (moved by 0.048 um
at its east and west edges). The content stamps now read a partition abstract's obstructions as
an input of global route and its pins and outline as an input of
synthesis (``scripts/flow_stamp.py``), so the top's next run starts again
at global route.

3. Figures
==========

Placement stage slew repair, the project's pass and then the flow's:

.. code-block:: text

   [INFO RSZ-0038] Inserted 11020 buffers in 2916 nets.
   Took 37 seconds: repair_design -verbose -slew_margin 35
   [INFO RSZ-0038] Inserted 3556 buffers in 1434 nets.
   Took 14 seconds: repair_design -verbose -slew_margin 35

Tree step (SS, placement parasitics):

.. code-block:: text

   [INFO FLW-0951] Register tree as built: 1641 sinks, 206.4 / 269.8 / 304.2 ps
   [INFO FLW-0958] ring_clk at slow: 394 registers, min 487.4, mean 524.8, max 547.6 ps, 10 pad buffers
   [INFO FLW-0956] Partition pins before balancing: 222.8 172.9 126.6 172.9 221.4 ps
   [INFO FLW-0957] Partition pins after 17 chain pads: 243.7 240.4 236.3 241.1 241.6 ps
   [INFO FLW-0953] core_clk at slow: 1641 top registers, min 466.0, mean 529.4, max 563.8 ps, 11 pad buffers

Global route: no overflow on any layer (M2 24.2%, M3 10.4%, M4 14.0% of
capacity). Repair at global route: 945 buffers in 678 nets for slew, setup
+1.5 ps after repair (worst ``u_slice3/in_valid``), hold met at its 12 ps
margin with 190 hold buffers.

4. Against the plan
===================

- The top registers' latest arrival, 563.8 ps at SS, stands 8.8 ps past
  the plan's 465 to 555 ps window (run rob_top-9: 562.5 ps); the earliest,
  466.0 ps, is inside it.
- The partition pins stand within 7.4 ps of each other (plan: 15 ps).

5. Not run
==========

Detailed route, the ECO stage and sign-off. A detailed route of the top
took 3 hours 5 minutes and 26 GB in run rob_top-9, which did not fit
beside the partitions' ECO routes of runs scheduler-12 and slice-16
(18 to 22 GB). The
placed picture (``runs/rob_top_placed.png``) is of this run.
