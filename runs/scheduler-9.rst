.. ===========================================================================
.. scheduler-9.rst : rob_scheduler rebuilt without cell padding
.. ===========================================================================

===========================================================
Run scheduler-9: rob_scheduler rebuilt without padding
===========================================================

1. What was run
===============

rob_scheduler was built from its committed inputs at 8 threads with the
cell padding of runs scheduler-7 and scheduler-8 taken out and their
global route capacity by layer (0.65 on M2, 0.5 on M3, 0.15 above) kept.
The first try stopped in the tree step's repair on a pin swap at a carry
net that the step holds as dont_touch:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm u_slot_allocator/_13489_/B of dont_touch net u_slot_allocator/_07201_

Pin swapping and gate cloning are now off in the tree step's repair too,
as they already were at global route, and the run was started again from
synthesis.

2. Results up to global route
=============================

The following table gives the figures of each stage (SS, the flow's own
estimates).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Figure
   * - Global placement
     - utilization 45.1% as the placer read it; its timing-driven mode
       raised the target density from 0.60 to 0.695 and inserted 3,736
       buffers on 1,281 nets with slew misses; 6.0% of tiles over their
       routing estimate at the end
   * - Tree, 4,018 registers
     - 245.7 / 272.7 / 299.6 ps (the tree step's window is 230 to
       290 ps); setup +10.0 ps after repair against the 10 ps margin,
       hold -2.5 ps at ``stage_source[2]/SI`` with 6 hold buffers
   * - Global route
     - no overflow after 12 extra iterations; M2 63.4%, M3 63.6%, M4
       47.8%, M5 42.8%, M6 29.0% of their adjusted capacity; 503,699 um
   * - Setup after global route
     - repair table +9.9 ps; closing report (FLW-0009) -2.1 ps, against
       -20.0 ps in run scheduler-8

3. Pin density
==============

An own count on the global route database (signal pins of standard
cells, taps and fill left out) reads 48,420 cells and 171,818 pins, 13.7
pins per um2 of the core outside the regfiles, against 10.65 on the
slice's final layout (20,499 cells, 62,694 pins). The scheduler holds
this density over its whole height (12,000 to 17,000 pins in every 10 um
band), where the slice's logic fills only three bands at that density.
Buffers are 11,000 of the scheduler's cells, 3,736 of them from the slew
repair of timing-driven placement.

4. Detailed route
=================

Detailed route was started with ``DETAILED_ROUTE_END_ITERATION=2`` at 8
threads, beside the top's route at 7 threads. Its first pass took about
40 minutes and ended with 18,526 violations, against 15,365 in run
scheduler-8, most of them again end-of-line keep-out on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   EOL                  0    840      0    136      0    231      0     46      0      1
   Short               25    599     14    219     19    492     43    437     15     83
   eolKeepOut           0   6267      0    480      0   1152      0    267      0      9

The first 20% of the die (its lowest rows) came through clean, as in
run scheduler-8. The run was stopped in its second pass when the top's
route reached 25 GB and the machine had 5 GB left. Taking the padding out
did not lower the violations, so the padding was not their cause; the
pin density of section 3 and the long nets of the pending map, which
take 9,920 of the buffers of placement's slew repair (4,666 of them
inside ``u_pending_map``), remain the lead. The synthesized netlist has
4,089 nets with 9 to 16 loads and 83 with more.

5. Not checked
==============

No routed database, no sign-off. Whether run scheduler-6's layout, which
reached 43 violations, had fewer violations after its first pass is not
known; its logs are gone.
