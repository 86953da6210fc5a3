.. ===========================================================================
.. slice-9_10.rst : rob_slice sign-off, then the tree and port fixes
.. ===========================================================================

===============================================================
Runs slice-9 and slice-10: sign-off and the fixes it called for
===============================================================

1. Run slice-9
==============

Run slice-9 is the flow with the tree cells held and the output port
buffers (run slice-8), taken from synthesis to GDS with
``make final-rob_slice``. Its sign-off run (``signoff run
signoff/rob_slice.toml --record``, 7.5 minutes, out folder
``build/signoff/rob_slice.full``) wrote the first row set of
``runs/signoff.csv``. The following table gives its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-8
     - slice-9
   * - Setup slack, func SS
     - +83.5 ps
     - see ``runs/signoff.csv``
   * - Hold slack, worst corner
     - +2.0 ps
     - see ``runs/signoff.csv``
   * - Utilization (own script, 6_final)
     - n/a
     - 52.73%
   * - SLVT share of cells
     - n/a
     - 24.40%
   * - Hold-buffer share of cell area
     - n/a
     - 8.10% (2,523 buffers)
   * - Scan shift, 8 chains of 428
     - n/a
     - pass (``make scan-sim``)

It failed six checks, as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Tool lines
     - Cause
     - Fix
   * - ``fail loop ... (port_buffer_free_queue_3_)``, ``fail drivers ...
       free_queue[3]``, and in equiv and rtl ``outputs differ ...
       free_queue[3]``
     - The new port buffer was put on the tie cell's net of the constant
       output ``free_queue[3]``. That net carries the port's name, so the
       written netlist closed a loop through the buffer.
     - Ports driven by a tie cell are left alone.
   * - ``fail slew/func/SS: 9 pins over; worst
       clkbuf_leaf_40_core_clk_regs/A 0.215 ns``
     - Holding the tree cells did not cure it: the tree builder itself put
       the branch buffer ``clkbuf_2_1_0`` at the root, 100 um from the nine
       leaves it drives.
     - ``CTS_BUF_DISTANCE`` of 60 um (set in ``cts_pre.tcl``).
   * - ``fail port_skew/func/FF/core_clk: 0.060911 ns (at most 0.0588)``
     - Ungated registers up to 341.9 ps at SS, 57.8 ps after the mean.
     - Registers more than 35 ps after the mean move to the nearest leaf
       (``rehang_late``), and the tree's repeaters above.
   * - ``fail drop/VDD: 1.502 % (at most 1.5)``
     - The M5 and M6 straps, 5.4 um apart, are just short.
     - Open.

2. Run slice-10
===============

Run slice-10 is run slice-9's placement taken through the fixed tree step
and routed again, in the flow variant ``fix`` so that run slice-9's
database stayed whole for the top. Its tree landed at 251.6 / 281.3 /
306.0 ps (SS, placement parasitics), against 266.3 / 284.1 / 341.9 ps in
run slice-9, and only ``scan_out[7]`` got a port buffer.

3. ECO attempt on run slice-10
==============================

``flow/eco/eco_partition.tcl`` was run on run slice-10's routed database
with the sign-off parasitics (``build/signoff/rob_slice.full/parasitics``):
hold repair to 3 ps and a BUFx12f feeding the two leaves at the far end of
the slow clock branch. Before it, the script read setup +62.6 ps and hold
-4.9 ps. Hold repair found 103 endpoints under its margin and inserted 97
buffers. Its global route estimate then read setup +6.2 ps and hold
+3.0 ps. Detailed route went from 1,239 violations to 153 and 90, and then
stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_egress_port/g_entry\[2\].g_quarter\[0\].quarter_data\[80\]$_DFF_P_/D does not have access point

The routed database of run slice-10 therefore stays as it was, and its two
misses stay in ``signoff/pending``. The next try destroys the wires of the
nets that the router names, as well as those whose pins moved.
