.. ===========================================================================
.. scheduler-23.rst : scheduler on the spill-queue RTL, clock-path slew
.. ===========================================================================

=====================================================================
Run scheduler-23: the scheduler of c76b2f6 laid out, clock port mend
=====================================================================

1. What was run
===============

From an empty build folder, ``make -C flow final-rob_scheduler
NUM_CORES=8`` on the RTL of commit c76b2f6 (spill queue), beside run
slice-24. The route stage took 7,765 s in all, 4,765 s of it in detailed
route (18,558, 3,314, 2,698, 74, 6, 6 and 0 markers, the first three as
in run scheduler-22), and the ECO stage 2 hours 4 minutes:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup -9.3 ps, hold 0.3 ps
   [INFO FLW-0980] After the repairs, before routing: setup 6.0 ps, hold 8.0 ps
   [INFO FLW-0983] ECO: 10 clock buffers added, 0 outputs without timing arcs buffered, 128 cells new, moved or resized
   [INFO FLW-0980] After, extracted: setup -4.6 ps, hold -5.6 ps
   [INFO FLW-0985] ECO touch-up round: 6 slew misses, setup missed, hold missed, 0 clock buffers added
   [INFO FLW-0987] ECO touch-up round: 18 cells new or changed, 36 nets routed again

Its first route ended clean after five passes (1,932, 1,334, 1,311, 21,
0), the hold round's after five (781, 659, 655, 6, 0).

2. Clock-path slew
==================

``scripts/measure/clock_path_slew.tcl`` on the ECO stage's result
(``6_final_eco.*``) fails at SS in both modes on one pin, the input of
the ECO's own split buffer at the tree's root:

.. code-block:: text

     SS  80.15 ps  eco_clock_split_0/A
     SS  74.56 ps  clkbuf_leaf_15_core_clk_regs/A
   FAIL clock_path_slew rob_scheduler func SS: 1 of 7942 clock-path pins over 80 ps, worst 80.15 ps at eco_clock_split_0/A
   PASS clock_path_slew rob_scheduler func FF: 0 of 7942 clock-path pins over 80 ps, worst 69.55 ps at clkbuf_leaf_15_core_clk_regs/A
   PASS clock_path_slew rob_scheduler func TT: 0 of 7942 clock-path pins over 80 ps, worst 69.31 ps at clkbuf_leaf_15_core_clk_regs/A

The net is ``core_clk`` itself, from the port on the bottom edge to the
middle of the block. The SDC drives every input through a ``BUFx4``, and
the ECO's split had put its buffer among the loads, at the far end of the
same wire, so the pin kept nearly the slew of the load it replaced.

The first try of the gate swap stage (commit 873ded9) found no cell
driver to swap and split the net the same way, at (54.9, 64.0) um, which
could not help, and was stopped before its route. The stage now buffers
a port-driven clock net at the port (``clock_port_buffer`` in
``flow/eco/gate_swap.tcl``):

.. code-block:: text

   [WARNING FLW-0921] clock_slew_fix: core_clk at 80.15 ps has no driver with an SLVT twin
   [INFO FLW-0926] clock_port_buffer: BUFx12f_ASAP7_75t_L at (55.1, 1.1) um drives the 3 loads of core_clk
   [INFO FLW-0925] clock_slew_split: 1 clock buffers added

The same session's ``slew_fix`` put a ``BUFx4_ASAP7_75t_SL`` at the
driver of one data net over 150 ps (``net19238``).

3. Result
=========

The second try of the gate swap stage (commit 3b3c2d1, 8 threads)
routed the two changed cells' four nets clean after four passes (570,
508, 507, 0 markers; 51 minutes for the stage). On its result the check passes in
both modes, and ``make signoff-rob_scheduler JOBS=10`` (10 minutes) gives
SIGNOFF PASS with 28 checks. The following table gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO stage's result
     - After the gate swap stage
   * - Worst clock-path pin, SS / FF / TT
     - 80.15 / 69.55 / 69.31 ps (1 pin over at SS)
     - 74.56 / 69.55 / 69.31 ps (none over)
   * - Setup at SS
     - 0.0 ps (the stage's own figure)
     - +0.07 ps
   * - Hold at SS / TT / FF
     - +4.0 ps (the stage's own figure, worst corner)
     - +19.0 / +12.0 / +2.8 ps
   * - Clock skew, port skew, register clock slew
     -
     - 70.0 ps, 35.1 ps, 25.3 ps
   * - Cell area, synthesized cells, IR drop, power
     -
     - 7,326.8 um2, 43,645, 0.874%, 24.1 mW
   * - Coverage, mutants
     -
     - 100% of lines and branches; 30 of 30 (one set aside) and 20 of
       20

Setup stands 0.07 ps above the limit, so this layout has no margin left
for a later change. Sign-off's utilization figure is 60.55% (with the
macros); the own measurement of ``make measure`` was not run, since the
top has not been laid out on these partitions, and the requirement of 52%
stays missed. ``runs/rob_scheduler_routed.png`` is the flow's final image
of the gate swap stage's database, scaled down.
