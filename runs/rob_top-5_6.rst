.. ===========================================================================
.. rob_top-5_6.rst : rob_top clock tree trials and the first routed top
.. ===========================================================================

===========================================================
Runs rob_top-5 and rob_top-6: clock tree and the routed top
===========================================================

1. Run rob_top-5: tree step trials
==================================

Run rob_top-5 (flow variant ``trial``) placed the top on views written from
the partitions' tree databases (``4_cts``) and ran the tree step again and
again on that placement (``do-4_1_cts``), 3 threads. The following table
gives what each attempt showed and what changed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Tool lines
     - Cause
     - Fix
   * - Setup at placement ``-2295.983`` at ``settings_hold[8]/SE`` and
       ``-1608.2`` at ``u_node1.ring_out_valid/D``, from ``scan_en``
     - The flow leaves ``scan_en`` free; its setup paths into ring_clk and
       partition pins were timed at the core period.
     - Flow only: ``set_false_path -setup -from scan_en``. Sign-off holds
       it by case analysis, and shift times it at 10 ns.
   * - ``FLW-0953 ... mean 615.4 ... 14 pad buffers``
     - Padding in large batches overshot the 505 ps target.
     - Half of the estimated rest a batch: 474.7 / 513.3 / 548.5 ps.
   * - Partition pins 1,406 to 1,767 ps
     - The older views' clock pin had 595 fF of load (no tree inside).
     - Views from the tree databases: 15 fF.
   * - Partition pins 226.6 to 285.1 ps
     - One chain at a time was padded, while each pad also loaded the root.
     - One pad a round to every chain behind, BUFx12f repeaters every
       100 um: 238.7 to 245.7 ps.
   * - ``[ERROR DPL-0033] detailed placement checks failed``
     - New trunk buffers, held FIRM before they were legal.
     - New buffers are legalized before the tree is held.

The last attempt met setup after the tree's repair but for ``rob_ready``
(-4.1 ps) and repaired hold with 576 buffers.

2. Run rob_top-6: the routed top
================================

Run rob_top-6 built the base top from synthesis to detailed route with
``make -C flow top-grt`` and then ORFS's route, fill and report steps, on
the same views as run rob_top-5. Run slice-9's and then run slice-10's
Liberty views replaced the slice's as they came, before the tree step and
before the final report; the LEF stayed the one of the tree database. The
following table gives its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 555.984 x 207.36 um, 2.68 to 1
   * - Top registers, core_clk, SS min / mean / max
     - 480.6 / 509.7 / 552.6 ps (9 pad buffers)
   * - ring_clk registers
     - 472.4 / 507.0 / 527.7 ps (9 pad buffers)
   * - Partition pins
     - 263.8 to 270.9 ps (17 chain pads and one at the root)
   * - Setup after the tree's repair, flow estimate
     - +1.2 ps
   * - Global route
     - no overflow, M2 at 26.0%, the busiest layer
   * - Setup after global route repair, flow estimate
     - +0.2 ps
   * - Detailed route
     - 49 min 28 s, no violation

The tree step named each trunk repeater's output net as the repeater, which
a Verilog netlist cannot hold (``yosys: Cannot add cell
\\partition_clock_1_1 because a signal with the same name``), and sign-off
found those 11 nets without parasitics. ``cts_post.tcl`` now names them
apart. The routed database was mended in place by
``flow/rob_top/eco_trunk_names.tcl`` on ``6_1_fill.odb`` before the final
report was written again.

3. Early sign-off of the layout
===============================

A sign-off run limited to the layout and timing groups (out folder
``build/signoff/rob_top.early_layout``) gave the following misses, with
the scheduler's views still from its tree database.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Tool lines
     - Cause
   * - ``fail setup/func/SS: -0.022884 ns ... u_crossbar/g_group[1]
       .beat_slot[7] to u_slice0/in_data[44]; 18 of 5494 endpoints miss``
     - The flow repaired on the slice's earlier view and its own
       parasitic estimate.
   * - ``fail hold/func/FF: -0.024931 ns ... u_slice3/sts_slot_discards[7]
       to u_node1.status_hold[23]; 34 of 5478 endpoints miss``
     - The same, for hold at the partitions' outputs.
   * - ``fail lef/rob_slice: 12 differences from the LEF that the layout
       was made with``
     - The top was placed on the tree database's LEF, whose obstructions
       stop at the core, not at the routed extent.
   * - ``fail slew/func/TT: 90.979 ps (at most 60) ...
       u_ready_control.quiet_count[7]/CLK``
     - One leaf of the register tree runs long to three flops.
   * - ``fail endpoints/func: 4 endpoints are unconstrained:
       band_free_queue[3] ...``
     - Bit 3 of each slice's slot-free queue number is tied low with 8
       queues, and the slice's view has no arc for it. The SDC now holds
       those pins at 0 by case analysis.
