.. ===========================================================================
.. scheduler-7.rst : rob_scheduler rebuilt with cell padding and a setup margin
.. ===========================================================================

=======================================================================
Run scheduler-7: rob_scheduler with cell padding and a setup margin
=======================================================================

1. What was run
===============

The build folder of run scheduler-6 was lost with the machine, so
rob_scheduler was built again from its committed inputs at 8 threads, with
two changes taken from run scheduler-6:

* One site of padding on each side of every cell at global and detailed
  placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and
  ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 1). Run scheduler-6 stalled in
  detailed route at 43 violations in the pending map's densest rows, with
  M2 and M3 at 56% after global route.
* A setup margin in repair (``SETUP_SLACK_MARGIN``), since sign-off read
  setup 19.5 ps worse than the flow's estimate at global route.

2. The tree step
================

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Tool lines
     - Cause
     - Fix
   * - With ``SETUP_SLACK_MARGIN`` = 20, setup repair ran 55 minutes, at
       -1.1 ps against its margin on
       ``u_pending_map/g_port[0].g_row[10].u_row_gate.u_icg/ENA`` for the
       last thousand iterations, and then hold repair stopped:
       ``[ERROR ODB-1200] InsertBufferBeforeLoads: Load pin '_18619_/SN'
       is not connected to net '_00342_'``.
     - ``_18619_`` is a half adder (HAxp5). Its Liberty has timing arcs
       from the CON output into the SN output, so repair counted SN as a
       load of the net on CON.
     - Margin 10 ps. A second try without gate cloning and a third
       without pin swapping, with a Tcl ``catch`` around repair, stopped
       on the same pin (the catch did not take the error). In the fourth
       the tree step sets dont_touch on every net on a CON output of an
       adder (898 nets) before repair, and repair ran through: 40
       minutes, 387 hold buffers.

The tree itself was the same in every try: 4,018 registers at 246.9 /
270.3 / 298.1 ps (SS, placement parasitics), 3 output ports buffered.

3. Global route
===============

Global route had no overflow, with M2 at 59.8% and M3 at 58.2% (56.8% and
56.3% in run scheduler-6): the padding spread the cells but did not lower
the layers' mean use. Repair at global route (pin swapping and gate
cloning left out) then took setup to -5.1 ps against its 10 ps margin,
that is +4.9 ps on the flow's estimate, on the request counters' clock
gate enables, with 161 buffers, and hold to +6.0 ps with 97 buffers.

4. Detailed route
=================

Detailed route (stock settings, 8 threads) ended its first three passes
with 17,978, 5,285 and 4,407 violations, at about 25 minutes a pass, and
was still running when the session stopped; the run has no routed
database. Run scheduler-6 had stalled at 43 violations from its 6th pass;
whether the padding cures the pending map's hot spots is therefore not
known yet. Sign-off figures of the scheduler remain those of run
scheduler-6, whose database is gone.
