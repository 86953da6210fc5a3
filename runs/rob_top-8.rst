.. ===========================================================================
.. rob_top-8.rst : rob_top rebuilt with the new scan chains and grid
.. ===========================================================================

==============================================================
Run rob_top-8: rob_top with the new scan chains, stopped
==============================================================

1. What was run
===============

``make -C flow top-final`` at 8 threads, on the views of run slice-14's
ECO result and of the scheduler's tree database (run scheduler-7, the only
scheduler database there is). It is the first run of the grid with cut
pitch and straps every 5.4 um (commit fe77034), the clock leaf split, the
wider margins and the new scan chains (chains 0 to 7 through the
partitions as the RTL wires them, 8 to 12 for the top's own flops).

2. Results up to detailed route
===============================

Scan stitching gave chains 8 to 11 of 408, 408, 408 and 409 ``core_clk``
flops and chain 12 of 386 ``ring_clk`` flops; 16 synchronizer flops were
left plain. Global placement took 36 minutes. Global route had no overflow
(M2 the busiest at 26.4%). Detailed route gave 10,468 violations after its
first pass and 2,729 after its second, at about 20 minutes a pass, and was
stopped in its third pass to free the cores, because of the clock finding
below.

3. Clock finding
================

The tree step's own lines read, at SS on placement parasitics:

.. code-block:: text

   [INFO FLW-0951] Register tree as built: 1641 sinks, 247.4 / 299.5 / 434.5 ps
   [INFO FLW-0959] 13 clock nets split for slew
   [INFO FLW-0952]   root    449 sinks   300.4   404.8   540.4 ps
   [INFO FLW-0953] core_clk at slow: 1641 top registers, min 465.3, mean 526.6, max 705.3 ps, 7 pad buffers

The split of slow clock nets (``TOP_CLOCK_SLEW`` = 60 ps, added for the
91 ps clock slew of run rob_top-6) comes after the tree is built and before
the registers are padded to their window. Each split puts a buffer in
front of some loads of a net and none in front of the rest, and two of the
13 nets are high in the tree (``core_clk`` itself and a pad net). The
padding then lifts the early sinks to the window but cannot pull the late
ones back: the latest top register stands at 705.3 ps, against 555 ps for
the top's window and 600 ps for flat insertion. The tree step then needed
936 hold buffers at its 12 ps margin. The split must come before the
balancing, or the split leaves must be balanced with their siblings.

4. Not checked
==============

No routed database, no sign-off and no flat timing came from this run. The
V6 cut pitch, the IR drop of the denser straps, the band slew, hold at FF
and the scan equivalence of the new chains are therefore still unproven;
their rows in ``signoff/pending`` keep the figures of run rob_top-6.
