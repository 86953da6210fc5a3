.. ===========================================================================
.. slice-8_routed.rst : first routed rob_slice and its sign-off run
.. ===========================================================================

=================================================
Run slice-8: rob_slice routed, first sign-off run
=================================================

1. What was run
===============

rob_slice with the bank order and the quarter-row clock gates (run
slice-7) was taken from synthesis to GDS with ``make final-rob_slice`` at 7
threads, then ``signoff run signoff/rob_slice.toml`` whole at 6 jobs (9.5
minutes, out folder ``build/signoff/rob_slice.full``).

2. Flow results
===============

The tree landed at 266.3 / 284.1 / 341.9 ps (SS, placement parasitics);
every gated group was within 270 to 299 ps, and 824 ungated registers
reached 341.9 ps. Global route ended with no overflow (M3 at 48.9%, the
busiest layer), and setup repair after it reached +7.8 ps. Detailed route
took 26 min 43 s and ended with no violation.

3. Sign-off
===========

The following table gives the main figures of the sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +83.5 / +200.9 / +266.0 ps
   * - Hold slack, worst corner (TT)
     - +2.0 ps
   * - Clock latency / skew / slew
     - 268.9 ps / 71.3 ps / 37.7 ps
   * - IR drop
     - 10.28 mV, 1.47% (limit 1.5%)
   * - DRC violations
     - 0 (10,689 markers in 13 rules that stock blocks break too)
   * - Cell area, placed cells
     - 3,049 um2, 19,885
   * - Power (bench workload)
     - 57.2 mW, of which macros 49.2 mW

The run failed three checks. Their lines and fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Tool lines
     - Cause
     - Fix
   * - ``fail constant_output: ... free_queue[3]``
     - With 8 queues per slice the top bit of the 4-bit slot-free queue
       number is always 0.
     - Listed under ``[[allow]]`` with that reason.
   * - ``fail slew/func/SS: 19 pins over; worst
       clkbuf_leaf_40_core_clk_regs/A 0.2 ns``
     - The tree buffer that drives nine leaves stood at (48.7, 18.6) um,
       90 um from the leaves it drives: legalization after hold repair,
       with its wide displacement, had moved tree cells.
     - Tree cells are held FIRM around that legalization, after the new
       macro clock buffers are legalized on their own.
   * - ``fail port_buffers: ... scan_out[7]``
     - Stitching connected the last flop of chain 7 straight to its port.
     - An output port driven by anything but a buffer gets one after the
       tree (``buffer_bare_outputs``).
   * - ``error run: runs/signoff.csv has no row for rob_slice``
     - First run.
     - ``--record`` on the final run.

The first version of the port buffer used the resizer's ``insert_buffer``,
which crashed (signal 11 in ``dbBlock::makeNewInstName``) on a driver
inside a hierarchical module, in both partitions. It is now built in the
database. The fixed flow is run slice-9.
