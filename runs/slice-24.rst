.. ===========================================================================
.. slice-24.rst : clock-path slew of the partitions against the SDC limit
.. ===========================================================================

=====================================================================
Run slice-24: clock-path slew of rob_slice, found and mended
=====================================================================

1. Cause
========

``constraints/rob_common.tcl`` limits clock paths to 80 ps
(``set_max_transition 80 -clock_path [all_clocks]``) beside 150 ps on
every other pin. The timer in OpenROAD and in sign-off leaves the
``-clock_path`` limit out of its slew checks: on the slice's tree database,
``report_check_types -max_slew`` judged ``clkbuf_leaf_42_core_clk_regs/A``,
a pin that the timer itself marks as a clock pin, against 150 ps. So
neither ``repair_design`` nor the gate swap stage's ``slew_fix`` sees the
clock limit, and sign-off's electrical check passed the pins below. The
only guard was the ECO stage's clock split, which judges loads over 75 ps
on the route stage's extraction before its own route.

2. What was run
===============

From an empty build folder, ``make -C flow final-rob_slice NUM_CORES=6``
(flow of commit 873ded9; route stage 31
minutes, ECO stage 47, gate swap stage 16), then ``make
signoff-rob_slice JOBS=5`` (12 minutes). The new own check,
``scripts/measure/clock_path_slew.tcl``, read every pin of every clock
network net at SS, FF and TT on the ECO stage's final database and
extraction (``6_final_eco.*``) and on the gate swap stage's.

On the ECO stage's result the check fails. Every pin over the limit hangs
on one net, the root of one quarter row's gated tree:

.. code-block:: text

     SS  81.89 ps  eco_clock_split_0/A
     SS  81.87 ps  clkbuf_4_8__f_u_egress_port/g_entry[1].g_quarter[2].quarter_clk/A
     SS  81.16 ps  clkbuf_4_10__f_u_egress_port/g_entry[1].g_quarter[2].quarter_clk/A
     SS  80.64 ps  clkbuf_4_11__f_u_egress_port/g_entry[1].g_quarter[2].quarter_clk/A
   FAIL clock_path_slew rob_slice func SS: 4 of 4445 clock-path pins over 80 ps, worst 81.89 ps at eco_clock_split_0/A
   FAIL clock_path_slew rob_slice func FF: 4 of 4445 clock-path pins over 80 ps, worst 81.81 ps at eco_clock_split_0/A
   PASS clock_path_slew rob_slice func TT: 0 of 4445 clock-path pins over 80 ps, worst 78.97 ps at eco_clock_split_0/A

A ``BUFx24_ASAP7_75t_L`` at (20.1, 70.2) um drives 16 ``BUFx24`` leaf
drivers from y = 34.3 to 111.2 um; the four slow loads stand 38 to 42 um
above it, among them the ECO's own split buffer.

3. Mend
=======

The gate swap stage (``scripts/gate_swap_stage.sh``,
``clock_slew_fix`` and ``clock_slew_split`` in ``flow/eco/gate_swap.tcl``)
now takes every clock network net with a pin above 76 ps at any corner on
the final extraction. The driver first gets its SLVT master, which moves
no wire. Where that leaves the net above 76 ps, or drops hold below 3 ps,
the swap is taken back and a buffer of the driver's master goes halfway
from the driver to the slow loads, with only its two nets routed again.
Here the SLVT driver read 81.19 ps, since the net is wire-bound, so the
split took all four loads:

.. code-block:: text

   [WARNING FLW-0922] clock_slew_fix: clknet_0_u_egress_port\/g_entry\[1\].g_quarter\[2\].quarter_clk 81.89 ps, 81.19 ps with clkbuf_0_u_egress_port\/g_entry\[1\].g_quarter\[2\].quarter_clk as BUFx24_ASAP7_75t_SL (hold 2.0 ps), taken back
   [INFO FLW-0961] Clock net clknet_0_u_egress_port\/g_entry\[1\].g_quarter\[2\].quarter_clk: 4 of 4 slow loads over 76 ps on BUFx24_ASAP7_75t_L at (15.4, 89.3) um
   [INFO FLW-0925] clock_slew_split: 1 clock buffers added

The route of the two nets ended clean after four passes (147, 122, 119,
0 markers).

4. Result
=========

The following table gives the slice before and after the mend.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO stage's result
     - After the gate swap stage
   * - Worst clock-path pin, SS / FF / TT
     - 81.89 / 81.81 / 78.97 ps (4 pins over)
     - 73.36 / 72.34 / 70.06 ps (none over)
   * - Sign-off
     - not run
     - SIGNOFF PASS, 28 checks
   * - Setup at SS
     - +27.8 ps (the stage's own figure)
     - +37.5 ps
   * - Hold at SS / TT / FF
     - +2.0 ps (the stage's own figure, worst corner)
     - +19.4 / +7.7 / +1.8 ps
   * - Clock skew, port skew, register clock slew
     -
     - 77.5 ps, 28.7 ps, 33.2 ps

Before the mend, run slice-23's sign-off read hold +19.5 / +8.0 / +2.1 ps
and setup +35.8 ps on the same route. The shift mode gives the same slews
as the functional mode. ``runs/rob_slice_routed.png`` and
``runs/rob_slice_clocks.png`` are the flow's final images of the gate
swap stage's database, scaled down.

The gate swap stage of commit 3b3c2d1, which adds a buffer at a clock
port for the scheduler, gave the same ``6_final.odb`` (same SHA-256) when
run again on this ECO result.

The check fails as it must on two bad inputs (``make clock-slew-test``,
in CI): the placed slice with no clock tree (3,464 of 3,464 pins over at
SS) and a limits file without the clock-path line. The scheduler's run on
the same flow is recorded in ``runs/scheduler-23.rst``.
