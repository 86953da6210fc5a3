.. ===========================================================================
.. slice-b0-2.rst : rob_slice B0 ECO with an incremental route
.. ===========================================================================

=====================================================================
Run slice-b0-2: rob_slice B0 ECO routed incrementally
=====================================================================

1. Cause and fix
================

Run slice-b0-1 repaired slew on placement estimates and then laid every
wire anew. The new route made 120 pins read over the B0 limit of 100 ps
(worst 144.7 ps on the release arbiter's 63-load net), although the
repair had met it on its estimates. A revision should keep the A0 wires
where it changes nothing, so the B0 stage now runs the ECO with
``ECO_ROUTE=incremental``: only the nets on new, moved or resized cells
lose their wires, and the others keep their extracted parasitics in the
slew repair.

2. Tries
========

The B0 ECO was run at 4 threads beside the scheduler's and the top's
routes. The following table gives each try, its failure and the change
that followed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Try
     - Tool lines
     - Change
   * - Global routes as the slew repair's parasitics
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin
       'u_cell_writer/load_slew8534/Y' ... found route to 1 pins, expected
       8``
     - repair_design reads placement estimates for the nets it changes,
       over the extracted parasitics of the others
   * - A fresh global route ahead of the incremental one
     - 487,601 violations at 90% of the first detailed-route pass: every
       net had new guides and the router laid new wires over the old ones
     - the database's own guides are kept
   * - Extraction in the ECO session
     - 220,662 violations at 40% of the first pass: the extraction drops
       the router's patches from the wires it keeps (seen before in run
       slice-11)
     - the incremental ECO reads the final report's extraction
       (``6_final.spef``) and does not extract until its database is
       written

Every try repaired the same cells before routing:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 11.2 ps, hold -2.4 ps
   [INFO FLW-0980] After the repairs, before routing: setup -89.4 ps, hold 4.0 ps
   [INFO FLW-0983] ECO: 0 clock nets split, 1030 cells new, moved or resized
   [INFO FLW-0990] ECO: 1731 nets routed again

The setup figure before routing mixes placement estimates on the changed
nets with the old extraction of nets whose pins changed, so it is not a
routed figure.

3. Result of the last try
=========================

The ECO found 685 slew misses against the B0 limit (100 ps, repaired to
80 ps), resized 304 cells and inserted 696 buffers on 401 nets, and put
in 68 and then 27 hold buffers. Setup was not repaired, since it read
+11.2 ps before the repairs. The incremental route came clean in five
passes at 4 threads (22.7, 20.1, 10.9 and 5.3 minutes and a short one):
6,786, 383, 267, 1 and 0 violations. Extracted after the route:

.. code-block:: text

   [INFO FLW-0980] After, extracted: setup -54.3 ps, hold 2.3 ps

The slew repair's buffers and sizes cost setup, and no setup repair
followed it. The ECO now repairs setup again after the slew repair (with
the same moves, which keep the frozen registers), ahead of its second
hold repair; that order has not been run yet. The hold round on the final
route found no hold miss and changed nothing.

4. B0 sign-off
==============

``make signoff-rob_slice_b0`` (whole run, 7 threads) ended SIGNOFF FAIL:
26 checks passed, among them routing, DRC, LVS, equivalence, RTL, clocks,
power, IR, gate simulation and the bench. The following table gives the
rest and the touched count (``make touched LEVEL=rob_slice``).

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Check
     - Run slice-b0-1
     - Run slice-b0-2
   * - slack
     - setup +8.3 ps, hold -2.8 ps at FF
     - setup -8.0 ps on 4 of 7,464 endpoints (``core_rst_n`` to
       ``u_slot_table/slot_reserved[108]``), hold +2.1 ps
   * - electrical
     - 120 pins over 100 ps, worst 144.7 ps
     - 30 pins at SS, worst 134.6 ps (``u_cell_writer/_2349_/A``); 6 at
       TT and FF, the inputs of the tree's leaf buffers at 109 to 112 ps
   * - frozen placement
     - 71 A0 cells moved
     - 128 A0 cells moved
   * - touched
     - 702 of 20,499 (3.42%)
     - 1,158 of 20,499 (5.65%, limit 5%): 791 added, 239 resized, 128
       moved

Sign-off's setup (-8.0 ps) is far from the ECO's own extracted figure
(-54.3 ps). The ECO's session times the SDC that the route stage wrote,
which leaves ``scan_en`` free, where sign-off holds it by mode; whether
that is the whole difference has not been traced. The slew repair aimed at 80 ps on
685 nets and added 696 buffers: too many for the 5% limit, and still 30
pins over at SS. The record check errored, since runs/signoff.csv has no
B0 row yet; B0 rows are recorded when a run passes.

5. Not checked
==============

The new order (setup after slew) and a slew margin that fits the touched
limit.
