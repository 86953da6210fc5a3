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

Started 01:44, ended 02:52 (68 minutes; DRC 4,009 s of it). The top's
pending rows of run rob_top-12 were removed before it, so that every miss
shows.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 4009 s
   FAIL  parasitics   0 of 3 items passed
           fail SS: 1 of 33123 loaded nets have no or partial parasitics (unrouted or open?): net19841
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst band_free_queue[15]$_DFF_P_/D 0.4601 ns (at most 0.15),
                band_free_queue[11]$_DFF_P_/D 0.2225 ns
   FAIL  routing      5 of 6 items passed
           fail opens: 1 of 33123 signal nets open: net19841 (load_slew19842/Y on M1 at 451.531 72.324 um
                does not reach wire18910/A)
   FAIL  lvs          6 of 7 items passed
           fail opens: 1 of 33125 nets open: net19841
   N/A   record       35 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rob_top (not signed off): 25 passed; failed: routing, lvs, parasitics, electrical

Figures from its report: setup +19.5 / +192.3 / +243.8 ps and hold
+15.9 / +11.6 / +6.3 ps at SS / TT / FF in function mode (shift: setup
+89.0 ps, hold +6.3 ps at worst); port skew 53.4 ps at SS against
58.8 ps (farthest port register ``u_crossbar/g_group[0].beat_crc[5]``,
late, at 556.6 ps against a mean of 503.2 ps; run rob_top-12: 76.4 ps); clock slew 43.0 ps
at TT (57.1 ps); skew 100.8 ps; IR drop 0.68% (VDD) and 1.15% (VSS);
power 268.2 mW; cell area 3,654.3 um2; 30,603 placed cells, SLVT 19.05%,
hold buffers 3.45% of cell area (``cell_shares.tcl``). DRC ran all 258
rules with no judged marker. ``--record`` wrote this run's figures to
``runs/signoff.csv`` although the run failed; the top's row there is now
this run's, not a signed-off one.

The three misses of run rob_top-12 are gone: no clock pin over 150 ps,
port skew within its window, and the layout holds the abstract of run
slice-16. Two new ones remain (section 6).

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

``make measure-timing MEASURE_THREADS=2`` on the final netlists and SPEF
of runs slice-16, scheduler-12 and this run (output kept outside the
build's measure folder):

.. code-block:: text

   FAIL func/SS   parasitics: 1 loaded drivers without parasitics (limit 0) load_slew19842/Y
   FAIL func/SS   setup WNS -4.7 ps, TNS -9.0 ps, 2 endpoints failing (limit 0)
   PASS func/SS   hold WNS 6.9 ps, 0 endpoints failing
   PASS func/TT   hold WNS 5.5 ps
   PASS func/FF   hold WNS 3.4 ps
   PASS shift/SS  setup WNS 61.5 ps, hold WNS 21.4 ps
   PASS shift/TT  hold WNS 10.7 ps
   PASS shift/FF  hold WNS 3.5 ps
   FAIL           slew: 2 pins over their limit in top (every corner); 0 in every partition copy
   FAIL func/SS   flat core_clk to every sink: 19391 sinks, latency 484.7 / 534.8 / 594.8 ps, skew 110.1 ps
   FAIL func/SS   top's own sinks: 1641 sinks, latency 484.7 / 537.5 / 594.8 ps, window 465 to 555 ps
   FAIL func/SS   partition pins: 269.1 to 289.6 ps, spread 20.6 ps (target about 250, spread at most 15)

Run measure-2 had hold -19.2 / -4.3 / -14.4 ps at SS / TT / FF on the
crossbar's input registers and -6.8 ps in shift at FF; with the top's
registers aimed at the partitions' own flops, hold passes in both modes
at every corner. The latest sink now arrives at 594.8 ps (614.9 ps). The
flat setup miss is the reset synchronizer's path into the scheduler
(``u_core_reset_sync.second_stage`` to ``u_scheduler/slot_cap[1]``, and
one more endpoint): the lift put two buffers ahead of the
synchronizer, which launches at 499.6 ps against a capture at 466.9 ps
inside the scheduler. Sign-off of the top alone reads that path through
the scheduler's view at +19.5 ps. The slew and parasitics lines are the
misses of section 6.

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

9. Scan shift (run scan-3)
==========================

``make scan-sim LEVEL=rob_top SCAN_DB=build/flow/rob_top/results/asap7/rob_top/base/6_final.odb``
on this run's final database, with the final databases of runs slice-16
and scheduler-12 for the partitions:

.. code-block:: text

   Chain 12: 386 flops (386 in this level, ring_clk), inverts 0
   Scan flops in this level: 2019, off every chain: 0
   Expected lengths from build/scansim/rob_top/chains.txt, 13 chains
   Shifted 2270 cycles per phase, 9080 in all
   SCAN PASS
   Runtime: 416 s
