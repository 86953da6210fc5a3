.. ===========================================================================
.. slice-17.rst : rob_slice A0 rebuilt from RTL with the present flow
.. ===========================================================================

=============================================================================
Run slice-17: rob_slice A0 from RTL to sign-off on a new machine
=============================================================================

1. Why
======

The build folder of every earlier run was lost with its machine, so the
partitions were built again from committed files, from an empty build
folder. The slice had not been built from RTL with the ECO stage of the
present flow (its sign-off of run slice-16 stood on run slice-11's route
stage).

2. What was run
===============

``make partition-rob_slice SLICE_JOBS=6`` (the first half of ``make
signoff``'s partition step) from 11:21, beside the scheduler's (run
scheduler-13, 8 threads), with the flow of commit d79e11a. The route
stage took 20 minutes to its clean detailed route (5 passes: 6,723, 884,
670, 5, 0; 17 minutes 45 seconds). Its figures equal those of run
slice-11: the ECO's first lines read the same slack.

First try of the ECO stage:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 27.3 ps, hold -5.9 ps
   [INFO FLW-0980] After the repairs, before routing: setup 55.3 ps, hold 8.0 ps
   [INFO FLW-0983] ECO: 17 clock buffers added, 0 outputs without timing arcs buffered, 658 cells new, moved or resized
   [INFO FLW-0980] After, extracted: setup 20.7 ps, hold -7.1 ps
   [INFO FLW-0987] ECO touch-up round: 22 cells new or changed, 44 nets routed again
   [ERROR DRT-1231] Pin u_egress_port/g_entry\[2\].g_quarter\[0\].quarter_data\[38\]$_DFF_P_/D does not have access point
   [ERROR FLW-0988] detailed route left 103 violations

The first round's full route was clean in 7 passes (7,022, 982, 625, 26,
6, 6, 0). The hold round's incremental route read 134 and 103 markers,
stopped on DRT-1231 at a register that the round had not touched, and
after the retry (that pin's net laid anew) stood at 103 markers for 60
passes and two clean-up rounds. All 103 are metal spacing on M1 (35) and
M2 (68), each between VDD or VSS and a clock net that the round did not
change: the tree's root nets, the delay nets at the root and the clock
gates' output nets (``quarter_clk``, ``input_clk``, ``output_clk``). The
stage then kept the first round's database, with hold -7.1 ps, and its
sign-off (started by the same make target) was stopped. Run slice-16's
hold round had met about 105 markers in its second and third passes
and cleared them in its fourth; why this one did not, after the restart,
was not found.

3. Change
=========

The slice's hold round now lays every signal wire anew, as its first
round does (``ECO_TOUCHUP_ROUTE=full`` for ``rob_slice`` in
``scripts/eco_stage.sh``), and repairs with 6 ps in hand instead of 3,
since a full route moves the slack of nets it does not touch. The
scheduler and the top keep the incremental hold round.

4. Second try
=============

``make partition-rob_slice SLICE_JOBS=6`` again (the route stage was up
to date; the ECO stage ran from 12:57 to 13:41, 44 minutes):

.. code-block:: text

   [INFO FLW-0980] Routed, extracted: setup 20.7 ps, hold -7.1 ps
   [INFO RSZ-0032] Inserted 35 hold buffers.
   [INFO FLW-0987] ECO touch-up round: 35 cells new or changed, every signal net routed again
   [INFO FLW-0967] Every net with two or more pins has a wire

The hold round's route was clean in 7 passes (6,550, 1,015, 786, 7, 2, 2,
0). The whole sign-off (``signoff run signoff/rob_slice.toml -j 6``,
7 minutes) gave **SIGNOFF PASS**, 29 checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run slice-16
     - Run slice-17
   * - Setup at SS
     - +29.7 ps
     - +25.2 ps
   * - Hold at SS / TT / FF
     - +10.7 / +5.5 / +3.4 ps
     - +19.1 / +10.6 / +5.4 ps
   * - Skew; clock slew at the registers, TT
     - 62.4 ps; 35.5 ps
     - 63.4 ps; 38.7 ps
   * - Port skew
     -
     - 26.8 ps
   * - IR drop
     - 0.997%
     - 0.996% (6.97 mV)
   * - Power
     -
     - 57.2 mW
   * - Placed cells
     - 20,535
     - 20,536
   * - Utilization, SLVT, hold buffers (``make measure-cells``)
     - 53.60%, 23.9%, 9.01%
     - 53.62%, 23.89%, 9.04% of cell area
   * - Clock-net load pins over 80 ps (``clock_net_slew.tcl``)
     - 0 of 4,073, worst 74.5 ps
     - 0 of 4,073, worst 74.7 ps

5. Not checked
==============

The scan shift simulation and the four-state check on the gate netlist
were not run on this database. Flat timing needs the top, which was not
rebuilt in this run.
