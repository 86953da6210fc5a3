.. ===========================================================================
.. slice-11_eco.rst : rob_slice rebuilt, and the ECO stage on its routed database
.. ===========================================================================

=====================================================
Run slice-11: rob_slice rebuilt and the ECO stage
=====================================================

1. What was run
===============

The build folder of the earlier runs was lost with the machine, so
rob_slice was built again from its committed inputs with ``make
final-rob_slice`` at 6 threads (1 h 19 min to GDS, 57 minutes of it in
detailed route). The flow was that of run slice-10. Its clock tree came out
as in run slice-10: 3,424 registers at 251.6 / 281.3 / 306.0 ps (SS,
placement parasitics), and detailed route ended clean.

The ECO stage (``scripts/eco_stage.sh``, ``flow/eco/eco_partition.tcl``,
``make -C flow eco-rob_slice``) was then written and run on the routed,
filled database, at 7 threads. It extracts the routed wires, splits each
clock net whose load pins see more than 130 ps, repairs setup and hold on
the extracted parasitics (hold to 8 ps), places only the new and resized
cells, routes the block again and writes the final report and GDS through
ORFS in the flow variant ``eco``. Its results take the place of
``base/6_final.*``; the route stage's own are kept as
``6_final_pre_eco.*``.

2. ECO attempts
===============

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Tool lines
     - Cause
     - Fix
   * - Incremental route (``global_route -start_incremental``, the edits,
       ``-end_incremental``, ``detailed_route``): 274,766 violations at a
       third of the first pass, 706,173 at its end.
     - The router kept the old wires of every net and laid new ones over
       them from the new guides.
     - Every signal wire is destroyed and the block routed again from a
       new global route with the route stage's settings: 42 minutes,
       clean.
   * - Sign-off of that result: ``fail gds/wires: 9 wires, vias or pins of
       the database are missing from the GDS``; 9,373 minimum-area and
       2,085 corner-spacing markers; ``note: no wire has a patch:
       extract_parasitics drops them``.
     - The script wrote the database after its last extraction, which
       dropped the router's patches.
     - The database is written before that extraction.
   * - The same run: ``fail slew/func/SS: 2 pins over; worst input264/A
       0.18 ns (at most 0.15), hold8410/Y 0.1796 ns``.
     - A hold buffer placed away from its load left a long net.
     - After placement the new nets are estimated from placement, repaired
       for slew (``repair_design``, 20% margin) and placed again.

The same sign-off run (stopped after the checks above, to free the cores)
found the hold misses at FF and the clock slew misses of run slice-10
gone: their six rows in ``signoff/pending`` failed as 'nothing fails under
the pending row'.

3. Final ECO
============

The final ECO run (49 minutes at 7 threads) split one clock net
(``clknet_2_1__leaf_core_clk_regs``, 9 loads over 130 ps, the branch of
run slice-10), inserted 251 hold buffers on 228 endpoints, and its slew
repair inserted 5 buffers on 4 nets and resized one cell; 257 cells were
new, moved or resized. Global route had no overflow (M3 the busiest at
48.5%), and detailed route ended clean. Its own state lines:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 27.3 ps, hold -5.9 ps
   [INFO FLW-0980] After placement, before routing: setup -53.8 ps, hold -18.8 ps
   [INFO FLW-0980] After, extracted: setup -44.5 ps, hold 2.1 ps

The middle line is read on placement estimates, not on the extracted
wires. The last setup figure is the flow SDC's own, which leaves
``scan_en`` free and times it at the core clock; its worst path runs from
``scan_en`` through the slew repair's new wire buffers to a clock gate's
SE pin. Sign-off holds ``scan_en`` at 0 in the functional mode and times
it at 10 ns in shift, and found setup met (below).

4. Sign-off
===========

``signoff run signoff/rob_slice.toml -j 6 --out build/signoff/rob_slice.full
--record`` (15 minutes) wrote the slice's rows of ``runs/signoff.csv``.
The following table gives its figures against run slice-10.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-10
     - slice-11
   * - Setup slack, SS
     - +85.3 ps
     - +88.3 ps
   * - Hold slack, worst (FF)
     - -4.9 ps (5 endpoints)
     - +4.4 ps
   * - Clock skew
     - 58.6 ps
     - 56.4 ps
   * - Clock slew at the registers (TT)
     - n/a
     - 37.5 ps
   * - IR drop
     - 1.07%
     - 0.99% (6.9 mV)
   * - Cell area
     - 3,040.9 um2
     - 3,067.4 um2
   * - Power
     - 57.1 mW
     - 57.1 mW
   * - Routing, DRC, LVS
     - clean
     - clean

The run failed on two groups. 'slack' failed only on the two hold rows of
``signoff/pending``, which nothing fails under any more; they were removed.
'electrical' failed on signal slew:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst u_release_arbiter/_3999_/A 0.1575 ns
   (at most 0.15), u_release_arbiter/_3956_/B 0.1574 ns (at most 0.15)
   fail slew/func/FF: 16 pins over; worst u_release_arbiter/_3999_/A 0.1576 ns

Both worst pins are loads of ``u_release_arbiter/net5071``, which one
BUFx10 (``place5072``) drives to 63 loads. The route stage's database did
not miss there; the ECO's new route and its slew repair on placement
estimates did. The six slew rows of ``signoff/pending`` now name these
pins, and ``signoff run ... --only slack,electrical --out
build/signoff/rob_slice.pending_check`` reads electrical as open and slack
as passed with them. The next ECO round should repair slew on the
extracted wires after routing, or split that net before it.
