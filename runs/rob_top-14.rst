.. ===========================================================================
.. rob_top-14.rst : the top's ECO stage with the fixes of review rows P14-P16
.. ===========================================================================

=============================================================================
Run rob_top-14: the top's ECO stage again on run rob_top-13's route
=============================================================================

1. Change
=========

Run rob_top-13 failed sign-off on two causes of its ECO stage (review rows
P14 and P15): setup repair removed buffers and left one net without a
wire, and two partition outputs with no timing arc drove long unbuffered
wires. The ECO stage of commit d79e11a:

- repairs setup without buffer removal (``-skip_buffer_removal``);
- puts a chain of ``BUFx4_ASAP7_75t_R`` every 60 um on each partition
  output without a timing arc (``buffer_arcless_outputs``), from the pin
  toward its loads;
- stops with an error if a net with two or more pins has no wire before
  it writes its database (``check_wired``; seen failing on run
  rob_top-13's final database, where it found ``net19841``);
- reads the route stage's extraction (``6_final_pre_eco.spef``) when an
  earlier ECO's results stand in ``6_final.*`` (review row P16);
- destroys the wires of the nets at a pin without access (DRT-1231) and
  routes again, as the B0 stage does.

2. What was run
===============

``make -C flow eco-rob_top NUM_CORES=8`` on run rob_top-13's route stage,
three times. The first try read the first ECO's extraction over the route
stage's database (review row P16) and was stopped; the second left the
new nets at partition outputs without parasitics, so repair saw no slew
on them (review row P16), and was stopped. The third started at 06:01
with the flow of commit d79e11a. The machine was shut down while its
detailed route was in its clean-up rounds; its database and logs are lost.
The figures below were read from the stage's log while it ran. No
sign-off ran.

3. Results (third try)
======================

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Before, extracted
     - setup +42.4 ps, hold -5.0 ps
   * - Clock split
     - 11 clock nets split
   * - Partition outputs without an arc
     - slice 0: 1 buffer on 4.1 um; slice 1: 1 on 21.1 um; slice 2: 3 on
       158.2 um; slice 3: 5 on 248.7 um (10 buffers)
   * - Hold repair
     - 7 buffers
   * - Slew repair
     - 12 buffers in 9 nets
   * - Setup repair
     - 3 buffers, 28 cells resized, none removed
   * - After the repairs
     - setup +41.8 ps, hold +8.5 ps; 46 cells and 72 nets routed again
   * - Detailed route
     - 611 and 196 markers after passes 0 and 1, then DRT-1231 at
       ``u_node3.status_hold[9]/SE``, a cell that the ECO did not touch;
       the retry routed that pin's net (``net12895``) again and started
       over: 816 markers, falling to 190, then no further: 186 metal
       spacing markers, most on the register and ring clock nets' pad
       shapes (``register_clock_pad_*``, ``ring_clock_pad_*``) and on
       VDD and VSS, 3 shorts and 1 cut spacing marker. The first
       clean-up round (60 nets) stood at 346 markers after its pass 0
       when the machine stopped.

Run rob_top-13's ECO route, from the same route stage, went 360, 187,
186, 0.

4. Reading
==========

The repairs did what rows P14 and P15 ask for, before routing: no buffer
removed, and both long wires of run rob_top-13 (slices 2 and 3, 158 and
249 um) repeated. The route did not converge after the DRT-1231 restart:
most markers that stood are on the clock nets' pad shapes and on the
grid; whether they lie beside the cells that the ECO added or resized was
not read before the logs were lost. Whether the
route would converge without the restart, or with the clock nets left out
of the rip-up, was not tried. Rows P14 and P15 stay open until a top
ECO routes clean and signs off.
