.. ===========================================================================
.. rob_top-18.rst : the top's ECO routed in the guides, and its sign-off
.. ===========================================================================

=============================================================================
Run rob_top-18: the top's ECO with every wire laid anew in its guides
=============================================================================

``make -C flow eco-rob_top NUM_CORES=8`` (03:45 to 04:51) on the routed
database of run rob_top-17 (views of slice-19 and scheduler-15), commit
c4b4743, then ``make signoff-rob_top JOBS=8`` (04:51 to 05:34) with the
top's pending rows taken out.

1. Why the ECO route changed
============================

Run rob_top-17's ECO route was read again from its log and marker report.
Its incremental route had 370 markers before the DRT-1231 stop, at 90% of
its first pass, so the restart did not make them: 171 metal spacing, 121
shorts, 47 cut spacing and 31 end-of-line markers, 61 of them at the
core clock port's nine pad buffers (x 278 um, y 2 to 4 um) and 41 at the
ring clock port's, where the pad nets (non-default rule, double spacing)
stand against VDD and VSS on M1 and M2. No ECO cell stands at the ring
clock's pads. In run slice-b0-14 each DRT-1231 stop of the same kind of
route left about 135 more markers in the next first pass (1,031, 1,168,
1,303, 1,438). Every route of all wires of the top has ended clean (route
stage: 7 passes), so the ECO now keeps the incremental global route's
guides and lays every signal wire anew in them (``ECO_ROUTE=guides``,
``flow/eco/eco_partition.tcl``; the touch-up round falls back to the same
mode, ``ECO_TOUCHUP_FALLBACK``).

2. ECO
======

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 51.5 ps, hold -3.4 ps
   [INFO RSZ-0038] Inserted 819 buffers in 693 nets.
   [INFO FLW-0980] After the repairs, before routing: setup 61.2 ps, hold 8.3 ps
   [INFO FLW-0983] ECO: 8 clock buffers added, 10 outputs without timing arcs buffered, 1063 cells new, moved or resized
   [INFO FLW-0990] ECO: 2067 nets routed again
   [INFO FLW-0979] ECO: 31751 more signal nets lose their wires, routed again in their guides
   [INFO FLW-0980] After, extracted: setup 7.0 ps, hold -22.5 ps
   [INFO FLW-0985] ECO touch-up round: 13 slew misses, setup met, hold missed
   [INFO RSZ-0032] Inserted 174 hold buffers.
   [INFO FLW-0987] ECO touch-up round: 188 cells new or changed, 371 nets routed again

Detailed route in the guides: 11,187, then 6 passes to 0 markers. The
touch-up round's incremental route: 392, 192, 191, 7, 0. The slew repair
aimed at 90 ps (40%), the margin that ``scripts/eco_stage.sh`` gave every
route other than the incremental one; it buffered 693 nets.

3. Sign-off
===========

SIGNOFF FAIL, 27 checks passed. DRC (36 minutes), LVS, routing,
parasitics, electrical, IR drop (1.15%), power (268.4 mW with the
partitions), equiv, rtl, bench, gate simulation, crossings, corners and
the rest pass. Hold +11.5 / +11.4 / +4.5 ps at SS / TT / FF in both
modes; 31,481 placed cells. Misses:

.. code-block:: text

   fail setup/func/SS: -0.019214 ns (at least 0), u_core_reset_sync.second_stage$_DFF_PN0_/QN to u_scheduler/core_rst_n; 1 of 5494 endpoints miss
   fail port_skew/func/SS/core_clk: 0.060435 ns (at most 0.0588), u_crossbar/g_group[0].beat_crc[5]$_DFF_P_/CLK at 0.5653, mean 0.5049; 12 of 1206 port registers over
   fail slew/func/TT: 63.195 ps (at most 60), u_node2.ring_out_valid$_SDFF_PN0_/CLK; 3 of 2035 pins over

4. Causes
=========

Each was read in an ECO session on the final database (scripts of this
commit's ``flow/eco``, the sign-off's SS parasitics read at every corner):

- Setup: the ECO read the reset path at +15.8 ps with the same arrival as
  sign-off (1,176.6 ps) and a required time 35.0 ps later. The hold
  uncertainty that the ECO sets on the partitions' clock pins (row P19)
  replaces the clock's uncertainty at those pins for setup too, so every
  setup check at a partition input lost its 35 ps in the ECO. The fix
  sets the clock's setup uncertainty at those pins as well (FLW-0949 now
  gives both) and the ECO's SDC leaves the pin lines out.
- Clock slew: the route of every wire also laid the clock nets anew.
  ``u_node2.ring_out_valid/CLK`` read 58.5 ps at TT before the ECO and
  63.2 ps after (66.8 ps at SS, under the ECO's 75 ps slow-corner limit),
  since the leaf is wire-bound. The clock split now also takes a
  register's clock pin over 57 ps at TT (``ECO_CLOCK_SLEW_TT``), and the
  touch-up round splits again on the final route's extraction.
- Port skew: the leaf buffer of ``u_crossbar/g_group[0].beat_clk`` read
  86.4 ps at its input at SS before the ECO (the specification's clock
  limit is 80 ps), so the ECO split it; the split buffer (the driver's
  BUFx24 in LVT, 50.7 ps at SS) made the leaf's 13 registers the latest
  of the port registers, 12 of them up to 1.6 ps over the limit. Split
  buffers are now the SLVT cell of the driver's master
  (``ECO_CLOCK_SPLIT_SLVT``).

The next run (rob_top-19) takes these fixes and the 10% slew margin for
the guides mode.
