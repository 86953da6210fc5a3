.. ===========================================================================
.. correlation-1.rst : flow setup estimates against sign-off on rob_slice
.. ===========================================================================

=====================================================================
Run correlation-1: the flow's setup estimates against sign-off
=====================================================================

1. Question
===========

Run scheduler-6 recorded setup at -1.3 ps after the global route stage's
repair, and sign-off then read -20.8 ps on the routed layout. The run
asked whether the flow times the layout more kindly than sign-off, and by
which component.

2. What was run
===============

No routed scheduler layout exists, so rob_slice's final layout (run
slice-15) was timed at SS in func mode in OpenROAD sessions that changed
one item at a time against a session that rebuilds sign-off's own timing.
That session reproduced sign-off's ``timing/func/SS/sta.tsv`` to 0.001 ps
(+35.3 ps). The 20 worst port paths and the 20 worst register paths were
compared with the same start points, and all 7,787 endpoints for the
global route estimate. The sessions ran from a scratch folder at 2
threads and are not part of the flow.

3. Results
==========

The table below gives the mean difference, flow minus sign-off, in ps for
port paths and register paths (a positive figure is kinder than
sign-off).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Change against sign-off's session
     - Data wires
     - Data cells
     - Clock
     - Slack
   * - Flow's Liberty set (SS and FF in one session)
     - 0 / 0
     - 0 / 0
     - -0.7 / 0
     - -0.7 / 0.0
   * - Flow's written SDC (``6_final.sdc``)
     - 0 / 0
     - 0 / 0
     - -2.0 / 0
     - -2.0 / 0.0
   * - Flow's extraction (``6_final.spef``)
     - same file
     - same file
     - same file
     - 0 / 0
   * - Placement estimate with ``set_rc.tcl``
     - +14.4 / +10.6
     - -4.5 / +3.3
     - +2.6 / -3.4
     - +12.5 / +10.4
   * - Global route estimate, fresh global route
     - +11.2 / +5.3
     - -6.2 / -18.6
     - -2.4 / -3.0
     - +2.7 / -16.9

Over all endpoints the global route estimate reads a mean of -4.7 ps
against sign-off (5th to 95th percentile -14.0 to +3.0 ps). Global route
lays twice the routed M2 (53,600 against 26,400 um), so its signal
capacitance reads 9% high. Sign-off adds no derate, uncertainty or port
delay of its own, and the flow's extraction equals sign-off's SS
parasitics.

4. Cause
========

The global route estimate is not kinder than sign-off. The -1.3 ps of run
scheduler-6 is the last line of the repair table, before hold repair,
legalization and the incremental route of the global route stage. The
stage's own closing figure (FLW-0009, same estimate) read -20.0 ps in run
scheduler-8 against +3.6 ps on its repair table, so the scheduler's setup
is lost inside the global route stage after its repair, not between the
flow and sign-off. The placement estimate is 10 to 12 ps kind, as
expected of a Steiner estimate.

5. Not checked
==============

The scheduler and its G1 pick loop, hold, TT, FF and shift mode, and
which step of the scheduler's global route stage loses the setup.
