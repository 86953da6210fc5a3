.. ===========================================================================
.. rob_top-9.rst : rob_top tree step with the clock split on leaves only
.. ===========================================================================

=================================================================
Run rob_top-9: rob_top with the clock split on leaves only
=================================================================

1. Cause and fix
================

In run rob_top-8 the tree step split every clock net whose loads read over
60 ps, the clock port's own net and a pad net among them, and the latest
top register then stood at 705.3 ps at SS after padding, against 434.5 ps
as built and the window of 465 to 555 ps. A buffer ahead of part of a
higher net delays whole branches, which the padding cannot pull back.
``split_slow_clock_loads`` now takes only nets that clock flops alone,
and the top's tree step asks for that (``flow/rob_top/cts_post.tcl``).

2. What was run
===============

The tree step and the steps after it were run again on run rob_top-8's
placement (``do-cts``, ``do-grt`` and ``do-route`` at 7 threads). The
placement was made on the slice's views of run slice-14; the views of run
slice-15 differ from them by the three hold buffers of the slice's hold
round. The scheduler's views are still those of its tree database (run
scheduler-7). ``do-route`` repeated the global route step (28 minutes).

3. Tree step
============

The tool's lines read, at SS on placement parasitics:

.. code-block:: text

   [INFO FLW-0951] Register tree as built: 1641 sinks, 247.4 / 299.5 / 434.5 ps
   [INFO FLW-0954] 10 late registers moved to a nearer leaf
   [INFO FLW-0959] 0 clock nets split for slew
   [INFO FLW-0957] Partition pins after 17 chain pads: 245.6 240.4 236.3 241.1 241.6 ps
   [INFO FLW-0953] core_clk at slow: 1641 top registers, min 457.7, mean 509.2, max 562.5 ps, 9 pad buffers

The following table compares the two runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run rob_top-8
     - Run rob_top-9
   * - Clock nets split
     - 13
     - 0
   * - Top registers, min / mean / max
     - 465.3 / 526.6 / 705.3 ps
     - 457.7 / 509.2 / 562.5 ps
   * - Hold buffers of the tree step
     - 936
     - 1,131

No leaf reads over 60 ps on placement estimates, so the slow leaf of run
rob_top-6 (91 ps at TT) is left to the ECO stage, which splits clock
loads over 75 ps on the extracted wires. The top's registers still spread
over 104.8 ps, 7.3 ps under and 7.5 ps over the window: the root's own
leaves read 248.1 to 352.9 ps as built.

4. Global route
===============

Global route had no overflow. Repair at global route ended at +1.4 ps of
setup (194 buffers removed, 189 cells resized, 9 buffers) and hold at
+12.0 ps against its 12 ps margin with 194 hold buffers.
