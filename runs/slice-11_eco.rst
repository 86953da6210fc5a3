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

5. Run slice-12: the ECO stage with a slew margin of 40%
=========================================================

The ECO stage was run again with its slew repair aiming at 90 ps
(``ECO_SLEW_MARGIN`` = 40): it found 249 slew violations on placement
estimates, resized 92 cells and inserted 292 buffers on 161 nets. The
route was clean, and its own extraction read setup +6.8 ps and hold
-12.7 ps. A sign-off run (``--out build/signoff/rob_slice.eco2``, stopped
after the checks below) found the slew misses gone and three new faults:

.. code-block:: text

   fail legal: check_placement: overlap (34): _1324_ (INVx2_ASAP7_75t_R) overlaps _1171_ ...
   fail hold/func/FF: -0.012683 ns (at least 0), u_cell_writer/low_data[207]$_DFF_P_/QN
        to u_payload_buffer.u_sram/g_bank[2].u_ram/wd_in[79]; 4 of 7464 endpoints miss
   fail shorts: 18 shorts: in_data[231] to u_cell_writer/_0597_ ...

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cause
     - Fix
   * - The cells that slew repair resized were still held FIRM from the
       legalization before it, so they overlapped their neighbours, and
       the router shorted them.
     - Each legalization holds only the cells left as they were, counted
       afresh.
   * - Slew repair upsized and buffered paths that hold repair had padded
       just before.
     - The extracted parasitics are read again after slew repair, and hold
       is repaired once more.

Its results were not recorded in ``runs/signoff.csv``.

6. Run slice-13: the ECO stage with both fixes
==============================================

The ECO stage with the two fixes of run slice-12 (``make -C flow
eco-rob_slice NUM_CORES=7``, 48 minutes): the same clock split and 251 hold
buffers, slew repair at 40% (249 violations on placement estimates, 92
cells resized, 292 buffers on 161 nets), then hold again on the extracted
parasitics (9 endpoints, 9 buffers); 643 cells new, moved or resized. Its
own state lines:

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 27.3 ps, hold -5.9 ps
   [INFO FLW-0980] After the repairs, before routing: setup 49.3 ps, hold 8.0 ps
   [INFO FLW-0980] After, extracted: setup 11.6 ps, hold 0.3 ps

Detailed route ended clean. ``signoff run signoff/rob_slice.toml -j 7
--out build/signoff/rob_slice.full --record`` (11 minutes) rewrote the
slice's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-11
     - slice-13
   * - Setup slack, SS
     - +88.3 ps
     - +37.5 ps
   * - Hold slack, SS / FF / TT
     - met / +4.4 ps / met
     - +0.8 / +0.3 / -0.4 ps
   * - Signal slew
     - 17 pins at up to 157.6 ps
     - met
   * - Clock skew, clock slew at the registers (TT)
     - 56.4 ps, 37.5 ps
     - 54.2 ps, 36.8 ps
   * - IR drop
     - 0.99%
     - 1.00% (7.0 mV)
   * - Cell area, power
     - 3,067.4 um2, 57.1 mW
     - 3,092.0 um2, 57.2 mW
   * - Placement, routing, DRC, LVS
     - clean
     - clean

It failed on slack and electrical. Electrical failed only on the six slew
rows of ``signoff/pending``, which nothing fails under any more (removed).
Slack failed on one endpoint at the typical corner:

.. code-block:: text

   fail hold/func/TT: -0.00039 ns (at least 0), u_crc32_check/remainder[26]$_DFFE_PP_/QN
        to u_cell_writer/beat_data[132]$_DFF_P_/SI; 1 of 7464 endpoints miss

The ECO stage loads only the slow and fast corners, as the flow does, so
it does not see the typical one. The miss is listed in
``signoff/pending``; ``--only slack,electrical --out
build/signoff/rob_slice.pending_check`` then reads slack as open and
electrical as passed. Setup fell by 51 ps with the slew repair's buffers
and the second hold repair, and stays met.

The next round: load the typical corner in the ECO stage's hold repair.

A fault in the stage itself was found here too: a run stopped half way
had removed the stamp, so the next run took an ECO's results for the
route stage's and kept them as ``6_final_pre_eco.*``. The stamp now stays
until new results are in place. In this build folder the files named
``6_final_pre_eco.*`` are therefore those of the ECO run that lost the
router's patches (section 2), not the route stage's; the route stage's
routed database stands as ``6_1_fill.odb``.
