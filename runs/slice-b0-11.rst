.. ===========================================================================
.. slice-b0-11.rst : rob_slice B0 with a last round, cut off in its last route
.. ===========================================================================

=============================================================================
Run slice-b0-11: rob_slice B0 with a last incremental round (did not finish)
=============================================================================

1. Change
=========

Run slice-b0-10 showed that a repair followed by a full route cannot hold
every signal net under B0's 100 ps (review row P17). The B0 stage of
commit d79e11a adds a last round (``B0_LAST_ROUND=1``, the default): it
reads the extraction of the second full route, repairs the slew misses
that it finds, and routes incrementally (``ECO_TOUCHUP_ROUTE=incremental``),
so that the nets it leaves alone keep their wires. The 60 um wire limit
of run slice-b0-10 is off (``B0_MAX_WIRE`` unset).

2. What was run
===============

``make -C flow b0-rob_slice NUM_CORES=6`` on run slice-16's A0 with the
flow of commit d79e11a, started at 06:17 beside the top's ECO stage (run
rob_top-14). The machine was shut down while the last round's detailed
route was running; its database, logs and reports are lost with it. The
figures below are those read from the stage's logs while it ran; no
sign-off ran and no touched-cell count was made.

3. Results
==========

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Round 1 and first full route
     - the same as run slice-b0-9 (110 cells new or changed; setup
       +19.7 ps, hold +0.7 ps on the first route's extraction), since
       the flow before the last round is unchanged
   * - Touch-up round
     - 249 slew misses; 331 cells new or changed; every signal net
       routed again
   * - Second route's extraction
     - setup +2.7 ps, hold +2.2 ps, **3 slew misses** over 100 ps
   * - Last round
     - 96 cells new or changed, 159 nets routed incrementally; the
       detailed route's first passes read 1,187, 143 and 274 markers,
       and it was still running when the machine stopped

4. Reading
==========

The second full route left 3 slew misses on this run against 62 in run
slice-b0-10 and 3 in run slice-b0-9: with the wire limit off, the count
returns to that of run slice-b0-9. That is consistent with the wire
limit having raised the count in run slice-b0-10, but two runs do not
show it. Whether the last round's incremental route
converges, and whether it holds every net under 100 ps, is not known:
the route did not end. The last round falls back to the second round's
database if its route fails. Run slice-b0-12 repeats the stage on the
rebuilt A0 (run slice-17).
