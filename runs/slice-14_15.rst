.. ===========================================================================
.. slice-14_15.rst : rob_slice ECO at three corners, and the hold round
.. ===========================================================================

=================================================================
Runs slice-14 and slice-15: rob_slice ECO with a hold round
=================================================================

1. Run slice-14: the ECO stage at SS, TT and FF
===============================================

Run slice-13 missed hold at TT by 0.4 ps on one scan link, and the ECO
stage loaded only SS and FF. The stage now loads all three corners and was
run again on the route stage's database of run slice-11 (7 threads). A
first try stopped at the end of detailed route: the ECO script had been
edited while OpenROAD read it (it reads its script as it goes), so the
stages now run copies of their scripts and bash reads them whole.

The second try repaired as before (251 hold buffers on 228 endpoints, 292
slew buffers on 161 nets, one clock net split; 643 cells new, moved or
resized) and routed clean in 45 minutes. TT added no repair, and the same
link missed again:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 27.3 ps, hold -5.9 ps
   [INFO FLW-0980] After the repairs, before routing: setup 49.3 ps, hold 8.0 ps
   [INFO FLW-0980] After, extracted: setup 11.6 ps, hold -0.4 ps

A timing report of the link at TT on the route stage's database and on
the ECO's (each with its own extraction) gave the cause. The clock paths
moved by 4 ps and 0.2 ps, but the launching flop's QN delay fell from
57.8 ps to 40.1 ps: the ECO lays every wire anew, and the new route of
that net is far shorter. Slack went from +16.5 ps to -0.4 ps, beyond any
margin the repair could keep.

2. The hold round
=================

``flow/eco/eco_hold.tcl`` now follows the ECO in a session of its own. It
reads the routed database and the SPEF that the ECO extracted from it
(an extraction in the same session would drop the router's patches),
repairs hold to 3 ps, places only the new cells, destroys the wires of the
nets on new or moved cells, and routes them incrementally
(``global_route -start_incremental`` and ``-end_incremental``, then
``detailed_route``). On the result of run slice-14:

.. code-block:: text

   [INFO FLW-0980] Routed, extracted: setup 11.6 ps, hold -0.4 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO FLW-0987] ECO hold round: 3 cells new or changed, 6 nets routed again
   [INFO DRT-0199]   Number of violations = 131.   (pass 0)
   [INFO DRT-0199]   Number of violations = 0.     (pass 3)

Unlike the incremental route of run slice-11, the router kept every other
net's wires (131 violations after its first pass, against 706,173 then).
Each pass still visits the whole block: the round took 47 minutes at 6
threads, beside other runs. The round was run by hand on the ECO's output
with the committed script, and its result finished by the stage's own
last steps (ORFS final report and GDS, results in ``base/6_final.*``).
This is run slice-15.

3. Sign-off
===========

``signoff run signoff/rob_slice.toml -j 7`` on run slice-15 passed every
check but the two pending rows for hold at TT, under which nothing failed
any more; the rows were removed and the whole run repeated with
``--record``. The following table gives the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-13
     - slice-15
   * - Setup slack, SS
     - +37.5 ps
     - +35.3 ps
   * - Hold slack, worst corner
     - -0.4 ps (TT, 1 endpoint)
     - +2.6 ps
   * - Cell area
     - 3,092.0 um2
     - 3,092.3 um2
   * - Power
     - 57.2 mW
     - 57.2 mW
   * - Hold slack at SS / TT / FF
     - +0.8 / -0.4 / +0.3 ps
     - +8.3 / +5.5 / +2.6 ps
   * - Clock skew, clock slew at TT
     - 54.2 ps, 36.8 ps
     - 52.7 ps, 37.0 ps
   * - IR drop
     - 1.00%
     - 1.00% (6.98 mV)
   * - Routing, DRC, LVS
     - clean
     - clean

The recorded run (``--record``, 6 threads, out folder
``build/signoff/rob_slice.full``) ended ``SIGNOFF PASS rob_slice: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
and wrote the slice's rows of ``runs/signoff.csv``.

4. Not checked
==============

The hold round has not yet run inside ``make -C flow eco-rob_slice`` from
start to end; its two halves ran as described above. Whether every later
ECO needs a hold round, and how long the round takes without other runs
beside it, is not measured. The route stage's database of run slice-11 was
made by the flow of commit 711ccc6; the slice has not been rebuilt from
RTL with the present flow scripts (adder carry nets kept from repair,
global route hook), which a clean ``make signoff`` will do.
