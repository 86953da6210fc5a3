.. ===========================================================================
.. slice-b0-10.rst : rob_slice B0 with a wire-length limit in both repairs
.. ===========================================================================

=============================================================================
Run slice-b0-10: rob_slice B0 with a 60 um wire limit, 62 slew pins left
=============================================================================

1. Change
=========

Run slice-b0-9 left three pins over B0's 100 ps after its second full
route. Two of them are point-to-point nets of 78 and 82 um of half
perimeter from a BUFx3 to a register's D pin (``net3995``, ``net3998``),
the third a BUFx2 driving an SRAM data pin (``net4423``); on the first
route's extraction they read 81.3, 84.2 and 86.6 ps, on the second 114.6,
102.4 and 102.2 ps, with no cell on them moved or changed (own probe:
``report_check_types -max_slew`` on both extractions). The B0 stage set
``ECO_MAX_WIRE=60``: both repairs (``repair_design``) repeat wires over
60 um. The slice holds 131 signal nets over 60 um of half perimeter.

The flow of this run also carries the top's ECO changes (setup repair
without buffer removal, buffers on partition outputs without a timing
arc, the check for nets without wires before the database is written);
on the slice they change nothing: no partition output lacks an arc, and
the B0 setup repair already kept to sizing and buffering.

2. What was run
===============

``make -C flow b0-rob_slice NUM_CORES=6`` on run slice-16's A0, from
04:01 to 05:42 (101 minutes), beside the top's ECO stage (run
rob_top-14). Then ``signoff run signoff/rob_slice_b0.toml -j 6`` (whole
run, 15 minutes) with the slice's B0 pending rows of run slice-b0-9 in
place, and ``make touched LEVEL=rob_slice``. The stage's own logs were
removed by the next B0 run (slice-b0-11); the lines below are those that
the stage prints, kept in the make log.

3. Results
==========

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 22.7 ps, hold -1.6 ps
   slew repair: 158 buffers in 140 nets
   [INFO FLW-0980] After the repairs, before routing: setup 44.6 ps, hold 4.1 ps
   [INFO FLW-0983] ECO: 0 clock buffers added, 0 outputs without timing arcs buffered, 268 cells new, moved or resized
   [INFO FLW-0980] After, extracted: setup -0.3 ps, hold 0.3 ps
   [INFO FLW-0985] ECO touch-up round: 276 slew misses, setup missed, hold met
   slew repair: 260 buffers in 164 nets
   [INFO FLW-0987] ECO touch-up round: 309 cells new or changed, every signal net routed again
   second route: ... 20  0
   [INFO FLW-0967] Every net with two or more pins has a wire

Sign-off:

.. code-block:: text

   PASS  frozen, equiv, parasitics, slack, corners, lvs, routing, rtl, bench, clocks, drc, gatesim, ...
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 62 pins over; worst wire9139/A 0.1105 ns (at most 0.1),
                u_payload_buffer.u_sram/place4445/Y 0.1084 ns
           fail slew/shift/SS: the same
   SIGNOFF OPEN rob_slice_b0 (not signed off): 29 passed; open: electrical

Figures: setup +5.7 ps at SS, hold +12.1 / +6.4 / +1.2 ps at SS / TT
/ FF, clock slew 39.5 ps at TT. The 62 pins were listed by the own probe
above on the final extraction (kept outside the repository). The electrical item
shows OPEN because the pending rows of run slice-b0-9 name it; the pins
are others.

``make touched LEVEL=rob_slice``:

.. code-block:: text

   PASS touched: 577 of 20535 A0 instances, 2.81 % (at most 5 %)
        touched: 537 added, 0 removed, 40 resized, 0 moved; frozen check pass

4. Reading
==========

The three nets of run slice-b0-9 are under 100 ps, but 62 other pins
are over, by 0.2 to 10.5 ps: 37 in ``u_egress_port`` (34 of them C2 and
A1 inputs) and 10 in ``u_slot_table``. Their slew on the first route's
extraction was not read (that extraction went with the logs); run
slice-b0-9 showed nets under 90 ps on one route and over 100 ps on the
next. Each full route moves the slew of nets that
no repair touched, by up to about 20% (run slice-b0-9), so a repair before a full route
cannot hold every net under 100 ps. Whether the wire limit itself raised
the count (its buffers take whitespace and tracks beside those nets) or
the route varied by chance was not measured. The limit is off again by
default (``B0_MAX_WIRE``), and the B0 stage gets a last round on the
second route's extraction whose route is incremental, so that nets which
it leaves alone keep their wires (run slice-b0-11).
