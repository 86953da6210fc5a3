.. ===========================================================================
.. slice-16.rst : rob_slice ECO stage with clock loads split by group
.. ===========================================================================

=================================================================
Run slice-16: rob_slice A0, clock nets under 80 ps by the ECO
=================================================================

1. Cause
========

The B0 sign-off of run slice-b0-5 read the inputs of six register-tree
leaf buffers at 106.7 to 113.2 ps and two macro clock buffers at 101.4 and
101.8 ps. They are A0's clock nets, kept by the frozen tree, and they
exceed the specification's 80 ps for clock nets in A0 already; A0's
sign-off passed them because it checks clock slew at the registers' clock
pins only and judges these pins against the 150 ps signal limit. All
eight hang on one net, ``clknet_2_0__leaf_core_clk_regs``: a BUFx24 at
(48.7, 9.2) um drives 14 BUFx24 inputs and a clock load inverter from
x = 2.9 to 97.6 um, and the eight slow loads stand 27 to 49 um to its
right (own listing of the route stage's database).

2. Fix
======

The ECO stage's clock split (``flow/eco/eco_partition.tcl``) took every
clock net whose load pins read over 130 ps and put one BUFx12f at the
centre of all its slow loads. Its limit is now 75 ps
(``ECO_CLOCK_SLEW`` in ``scripts/eco_stage.sh``), and at 75 ps the old
split put the buffer for the net above at (58.6, 10.9) um, in the middle
of loads on both sides. ``split_clock_clusters``
(``flow/eco/eco_setup.tcl``) now cuts the slow loads at the widest gap
along the longer side of their box until each group spans at most 30 um
(width plus height), and gives each group a buffer of the net driver's
own master at the group's centre. A trial on the route stage's database
(placement estimates for the new nets) read the new buffers' inputs at
41.6 to 60.3 ps and their loads at 14.3 to 31.1 ps.

3. What was run
===============

``make -C flow eco-rob_slice NUM_CORES=4`` on the route stage's database
of run slice-11 (flow of commit 5270401), then ``make signoff-rob_slice
JOBS=4`` (whole run, without ``--record``). The tool's lines:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 27.3 ps, hold -5.9 ps
   [INFO FLW-0980] After the repairs, before routing: setup 55.3 ps, hold 8.0 ps
   [INFO FLW-0983] ECO: 17 clock buffers added, 667 cells new, moved or resized
   [INFO FLW-0980] After, extracted: setup 22.4 ps, hold -8.5 ps
   [INFO FLW-0985] ECO touch-up round: 0 slew misses, setup met, hold missed
   [INFO FLW-0987] ECO touch-up round: 25 cells new or changed, 50 nets routed again

Seven clock nets were split into 17 groups; the full route ended at 0
violations after five passes (6,721, 950, 705, 8, 0), the touch-up route
after five (150, 105, 109, 1, 0).

4. Result
=========

SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and
faults not applicable). The following table compares it with run
slice-15.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run slice-15
     - Run slice-16
   * - Setup at SS
     - +35.3 ps
     - +29.7 ps
   * - Hold at SS / TT / FF
     - +8.3 / +5.5 / +2.6 ps
     - +10.7 / +5.5 / +3.4 ps
   * - Skew
     - 52.7 ps
     - 62.4 ps
   * - Clock slew at the register pins, TT
     - 37.0 ps
     - 35.5 ps
   * - Worst clock-net load pin, any corner
     - 113.2 ps (clkbuf_leaf_*/A)
     - 74.5 ps, 0 of 4,073 over 80 ps
   * - Mean clock arrival at the port registers, SS
     -
     - 264.3 ps (latest 291.7 ps)
   * - IR drop
     - 1.00%
     - 0.997%
   * - DRC, LVS, routing
     - clean
     - clean

The clock-net figure is from ``scripts/measure/clock_net_slew.tcl`` on the
final database and SPEF, SS, TT and FF loaded together (worst over the
corners); the rest is the sign-off report. The split added a buffer level
to the groups' leaves, which raised the skew by 9.7 ps. The mean arrival
at the port registers stays inside the tree step's 230 to 290 ps window
(264.3 ps at SS); the latest port register reads 291.7 ps.

5. Not checked
==============

- ``runs/signoff.csv`` keeps run slice-15's row: this sign-off ran
  without ``--record``.
- The top's flat timing and clock window have not been run on this
  layout.
