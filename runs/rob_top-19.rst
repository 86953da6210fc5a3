.. ===========================================================================
.. rob_top-19.rst : the top's ECO with run rob_top-18's causes fixed; signed off
.. ===========================================================================

=============================================================================
Run rob_top-19: rob_top signed off (A0)
=============================================================================

``make -C flow eco-rob_top NUM_CORES=8`` (05:51 to 06:58) on the routed
database of run rob_top-17 (views of slice-19 and scheduler-15), commit
e435fe5, then ``make signoff-rob_top JOBS=8`` (06:58 to 07:46, with
``--record``) with no top row in ``signoff/pending``. The changes against
run rob_top-18 (see its record for the causes): the setup uncertainty
kept at the partition clock pins; clock split also on a register clock
pin over 57 ps at TT, with SLVT split buffers, and again in the touch-up
round; slew repair at 10% in the guides mode.

1. ECO
======

.. code-block:: text

   [INFO FLW-0949] hold uncertainty 17.0 ps, setup 35.0 ps at 5 partition clock pins
   [INFO FLW-0980] Before, extracted: setup 38.7 ps, hold -3.4 ps
   [INFO FLW-0961] Clock net clknet_leaf_7_ring_clk: 3 of 3 slow loads over 75 ps on BUFx24_ASAP7_75t_SL at (371.2, 66.7) um
   [INFO RSZ-0032] Inserted 22 hold buffers.
   [INFO RSZ-0038] Inserted 4 buffers in 3 nets.
   [INFO FLW-0980] After the repairs, before routing: setup 34.3 ps, hold 8.3 ps
   [INFO FLW-0983] ECO: 9 clock buffers added, 10 outputs without timing arcs buffered, 45 cells new, moved or resized
   [INFO FLW-0979] ECO: 32932 more signal nets lose their wires, routed again in their guides
   [INFO FLW-0980] After, extracted: setup 16.9 ps, hold -8.0 ps
   [INFO FLW-0985] ECO touch-up round: 0 slew misses, setup met, hold missed, 0 clock buffers added
   [INFO RSZ-0032] Inserted 66 hold buffers.
   [INFO FLW-0987] ECO touch-up round: 66 cells new or changed, 132 nets routed again

With its setup uncertainty, the ECO read the worst setup before its edits
at +38.7 ps (run rob_top-18 read +51.5 ps). The ring_clk leaf that failed
sign-off's TT limit in run rob_top-18 was split by the new TT test (the
other eight splits are those of the earlier runs, now in SLVT). Detailed
route in the guides: 10,884, 3,351, 2,944, 195, 13, 7, 7, 0 (eight
passes); touch-up round's incremental route: 163, 150, 147, 5, 5, 0.

2. Sign-off
===========

SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, faults and
record not applicable). Figures (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Item
     - rob_top-19
     - rob_top-18
   * - Setup, func/SS
     - +16.8 ps
     - -19.2 ps (reset path)
   * - Hold, SS / TT / FF
     - +12.6 / +12.2 / +5.7 ps
     - +11.5 / +11.4 / +4.5 ps
   * - Setup, shift/SS
     - +99.1 ps
     - +7.0 ps
   * - Port skew core_clk, SS (limit 58.8 ps)
     - 54.6 ps, beat_crc[5] at 547.7 ps, mean 493.1 ps
     - 60.4 ps (12 registers over)
   * - Clock pin slew at TT (limit 60 ps)
     - 44.7 ps
     - 63.2 ps (3 pins over)
   * - IR drop VDD / VSS (limit 1.5%)
     - 0.68% / 1.15%
     - 0.68% / 1.15%
   * - Placed cells, cell area
     - 30,559, 3,654.6 um2
     - 31,481, 3,731.6 um2
   * - DRC, LVS, routing
     - pass (258 rules)
     - pass

The worst paths are in ``runs/rob_top_worst_paths.txt`` (written by
``scripts/worst_paths.py``); the routed picture is
``runs/rob_top_routed.png`` (``save_image -resolution 0.5`` with the
supply nets hidden, on ``6_final.odb``).

With this run every A0 level is signed off: ``rob_slice`` (slice-19),
``rob_scheduler`` (scheduler-15) and ``rob_top`` (rob_top-19). They were
not signed off from one ``make signoff`` on a clean checkout: the slice
and the scheduler from run signoff-2 (commit 0717c41), the top's ECO from
this commit on run rob_top-17's routed database. The ECO scripts changed
after the partitions' ECO stages ran; their partition paths are unchanged
(the new features are set for the top only), but a rebuild would run the
partitions' ECO stages again.

Not checked in this run: flat timing and the clock window (run
measure-5), scan shift of the top on this layout.
