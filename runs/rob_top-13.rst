.. ===========================================================================
.. rob_top-13.rst : rob_top from synthesis with the new tree step, sign-off
.. ===========================================================================

=======================================================================
Run rob_top-13: rob_top from synthesis, port skew and abstract closed
=======================================================================

1. What was run
===============

``make -C flow top-final NUM_CORES=8`` from an empty results folder, on
the views of runs slice-16 and scheduler-12. Synthesis to placement used
the flow of commit 604cc41; the tree step (clock tree synthesis) and all
later stages read the hooks of commit 3db49b8, which moved the register
target out of ``config.mk`` into ``cts_post.tcl`` while placement ran
(the value of ``TOP_REGISTER_LATENCY`` that the running make kept in its
environment is no longer read). The content stamp written at the end was
taken again from the files of commit 3db49b8, so that it describes what
the stages read. The first ECO stage was stopped by hand in its first
minutes to change the clock split; ``make -C flow eco-rob_top
NUM_CORES=8`` then ran the ECO stage with the flow of commit dafc7e7.
Sign-off: ``signoff run signoff/rob_top.toml -j 9 --record`` (whole
run). Flat timing: ``make measure-timing MEASURE_THREADS=2`` on the final
layouts of runs slice-16, scheduler-12 and this run (run measure-3).
Beside it ran the slice's B0 (runs slice-b0-8 and slice-b0-9, 6 threads).

2. Changes against run rob_top-12
=================================

- Tree step (``flow/rob_top/cts_post.tcl``): registers that no clock gate
  drives and that arrive more than 30 ps before the mean (placement
  estimate, SS) get one buffer ahead of them per leaf net and round, up to
  four rounds (review row P13); the register target is 485 ps, at the
  partitions' own flops, in place of 510 ps; the partition chain's pads
  stand beside the chain heads.
- Global route (``flow/rob_top/global_route_pre.tcl``): clock nets that
  drive only tree cells are routed on M4 to M7.
- ECO stage: the top's clock split puts its buffer halfway from the net's
  driver to its group of loads (``ECO_CLOCK_SPLIT_AT=0.5``; review row
  P11).
- The views of run slice-16 reached synthesis (review row P12).

3. Tree step and route
======================

.. code-block:: text

   [INFO FLW-0951] Register tree as built: ungated group 206.1 / 263.9 / 304.2 ps
   [INFO FLW-0962] Round 0: 6 leaf nets with registers over 30 ps before the mean of 273.0 ps got a buffer
   [INFO FLW-0962] Round 1: 4 leaf nets ... Round 2: 3 ... Round 3: 2
   [INFO FLW-0963] 15 buffers ahead of early registers
   [INFO FLW-0952]   root (ungated) 449 sinks   246.2   276.1   304.2 ps   (after the lift)
   [INFO FLW-0958] ring_clk at slow: 394 registers, min 463.0, mean 499.7, max 523.9 ps, 9 pad buffers
   [INFO FLW-0957] Partition pins after 9 chain pads: 217.0 212.4 223.0 212.5 215.5 ps
   [INFO FLW-0953] core_clk at slow: 1641 top registers, min 457.7, mean 487.8, max 517.6 ps, 9 pad buffers
   partition pins, 2 pad buffers at the trunk root: 266.2 261.7 272.2 261.8 264.8 ps

The top registers' spread on the estimate fell from 97.8 ps (run
rob_top-12: 466.0 to 563.8 ps) to 59.9 ps.

Global route: no overflow (M2 24.0%, M3 10.5%, M4 14.2%). Repair: 912
buffers in 607 nets for slew, then setup -207.4 ps repaired to -75.7 ps
on ``u_scheduler/core_rst_n``, 236 hold buffers. Detailed route, 8 passes,
59 minutes 36 seconds at 8 threads, 17.2 GB peak:

.. code-block:: text

   11,130  3,103  2,711  181  15  1  1  0

4. ECO stage (59 minutes)
=========================

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 42.4 ps, hold -5.0 ps
   11 clock split buffers, halfway to their loads: 3 on clknet_1_0_0_ring_clk, 3 on
     clknet_1_1_0_ring_clk, 2 on net17449, 2 on register_clock_pad_1's net, 1 on a crossbar leaf
   slew repair: 12 buffers in 9 nets; setup repair: -76.6 ps to -8.3 ps on u_scheduler/core_rst_n,
     7 buffers removed, 2 cells resized
   [INFO FLW-0980] After the repairs, before routing: setup 41.8 ps, hold 8.5 ps
   [INFO FLW-0983] ECO: 11 clock buffers added, 24 cells new, moved or resized
   route: 360  187  186  0      (41 min, 19.5 GB peak)
   [INFO FLW-0980] After, extracted: setup 19.5 ps, hold 3.5 ps
   [INFO FLW-0985] ECO touch-up round: 19 slew misses, setup met, hold met
   touch-up: slew repair, then setup -93.6 ps on the placement estimate; repair_timing stopped on GRT-0703
   eco_stage: WARNING: the hold round on the new route failed, its database is not used

The touch-up round counts slew against the flow's 80 ps band target
(``band_slew.tcl`` writes it into the flow's SDC), not sign-off's 150 ps.

5. Sign-off (whole run, 9 threads)
==================================

SIGNOFF_TAIL

6. Causes of the misses
=======================

- ``net19841`` has no wire and no route guide: it joins
  ``load_slew19842/Y`` (a buffer of the ECO's slew repair) to
  ``wire18910/A``, 96 um apart. The setup repair after the slew repair
  removed 7 buffers on the reset net to ``u_scheduler/core_rst_n``
  (``UnbufferMove``); the net that this left was not among the nets that
  the incremental global route routed, and the detailed route, which
  works from guides, left it open. The ECO does not check for nets
  without wires before it writes its database.
- ``band_free_queue[15]`` and ``[11]`` take the D input from
  ``u_slice3/free_queue[3]`` and ``u_slice2/free_queue[3]``, 245 um and
  156 um of unbuffered wire (33.7 fF and 24.4 fF). The slice's view gives
  ``free_queue[3]`` no timing arc (the bit is constant inside the slice),
  so repair never buffers the net. The same nets were unbuffered in run
  rob_top-12, where sign-off found no slew over 150 ps on them; which
  layers carried them then was not read.

7. Flat timing and clock window (run measure-3)
===============================================

MEASURE_TAIL

8. Clock-net slew (``clock_net_slew.tcl``)
==========================================

Route-stage layout (before the ECO):

.. code-block:: text

   182.4 ps  clkbuf_leaf_2_ring_clk/A   ... 13 ring_clk leaf-buffer inputs at 153.4 to 182.4 ps
   125.6 ps  partition_clock_5_1/A, 124.6 ps partition_chain_pad_6/A, 124.3 ps partition_clock_1_1/A
   clock-net load pins: 2335, worst 182.4 ps, over 80 ps: 24

Final layout (after the ECO's halfway split):

.. code-block:: text

   119.0 ps  partition_clock_5_1/A
   118.0 ps  partition_chain_pad_617494/A
   117.8 ps  partition_clock_1_1/A
   116.4 ps  partition_chain_pad_417492/A
   113.2 ps  partition_chain_pad_917497/A
   106.4 ps  partition_clock_5_2/A
    99.3 ps  partition_clock_4_2/A
    71.8 ps  clkbuf_leaf_8_core_clk_regs/A
    70.1 ps  clkbuf_leaf_15_core_clk_regs/A
    69.5 ps  clkbuf_leaf_2_ring_clk/A
   clock-net load pins: 2346, worst 119.0 ps, over 80 ps: 7

The ring_clk tree's two upper nets (``clknet_1_0_0_ring_clk`` and
``clknet_1_1_0_ring_clk``) lie on M4 and M5 (446 um of their 450 um), so
the routed layers now match the estimate, yet before the ECO their
leaf-buffer inputs read 153 to 182 ps, as on M2 and M3 in run rob_top-12
(158 to 187 ps): the wires span about 200 um from one BUFx24, and the
wire's own resistance sets the slew. The halfway split brought them to
69.5 ps at worst. The seven loads still over the specification's 80 ps
are the partition trunk's: its first repeaters stand 100 um from the
root and the chain pads beside them take the root's long wire (the pads
moved the slow point rather than removing it). The ECO leaves the trunk
alone (``ECO_CLOCK_SKIP``); it needs a shorter repeater pitch in the tree
step.
