.. ===========================================================================
.. slice-b0-7.rst : rob_slice B0 on run slice-16, route again after DRT-1231
.. ===========================================================================

=============================================================================
Run slice-b0-7: rob_slice B0, the pin without access passed, 146 markers left
=============================================================================

1. Change
=========

Run slice-b0-6 stopped in its third detailed-route pass on DRT-1231 at the
D pin of a frozen register. ``flow/eco/b0_route.tcl`` (B0 sessions only,
so the A0 ECO key does not change) wraps ``detailed_route``: when the
router stops on DRT-1231, the net on the named pin loses its wires and the
route runs again, up to four times. ``flow/eco/b0_stage.sh`` sources it
ahead of the shared ECO scripts and names the session's log, from which
the wrapper reads the pin.

2. What was run
===============

``make -C flow b0-rob_slice NUM_CORES=4`` at commit 724f7e4, on run
slice-16's A0, beside the top's route (run rob_top-12, 8 threads). The
repairs before routing repeat run slice-b0-6 line for line: setup
-17.0 ps and hold 4.1 ps before routing, 428 cells new, moved or resized,
735 nets routed again.

3. Route
========

Violations after each pass, from the ECO's log:

.. code-block:: text

   first route   2,689  228  (stopped in pass 3 on DRT-1231, the same pin as run slice-b0-6)
   [INFO FLW-0973] b0_route: DRT-1231 at u_egress_port/g_entry\[0\].g_quarter\[0\].quarter_data\[110\]$_DFF_P_/D;
                   net u_payload_buffer.bank_read_data\[110\] loses its wires, route again (1 of 4)
   second route  2,835  377  287  152  146  146 ... 146  (passes 5 to 64 took no time; 44 min 38 s)
   clean-up 1    149 nets of the markers laid anew: 813 ... 146
   clean-up 2    the same 149 nets: ... 146
   [ERROR FLW-0984] detailed route left 146 violations

The wrapper did what it was written for: the second route passed the
third pass and found no pin without access. The route then stood at 146
markers from its fifth pass to its 64th, with the passes taking no time,
and two rounds that laid the markers' 149 nets anew came back to the same
146. The stage failed, so no B0 database of the slice stands.

4. The 146 markers
==================

Counted from the route's marker report by class and by the nets they
name (own reading of ``eco_route_drc.rpt``):

.. list-table::
   :header-rows: 1

   * - Markers
     - Class
   * - 49
     - Metal spacing on M1 and M2 between a clock net and a rail or a
       signal net, at clock-gate and clock-buffer pins
   * - 34
     - Shorts on M2, signal net to signal net (the ECO's new nets, such
       as ``net9162`` to ``net9184``, against A0 nets)
   * - 32
     - M3 spacing, shorts, and end-of-line keep-out between a signal net
       and the grid's M3 via pads (for example a 3 nm overlap of
       ``u_release_arbiter/net9129`` with the VDD pad at x = 66.327 um)
   * - 31
     - End-of-line keep-out and spacing on M2 and M4, V4 cut spacing,
       rechecks

The first class is in A0 already as the router sees it: a route of run
slice-16's final database with no net changed (``detailed_route
-droute_end_iter 1``, a diagnostic script outside the project, 3 threads)
reported 50 metal-spacing markers on M1 (12) and M2 (38) after its first
pass, where sign-off's deck finds none on that layout. The clock nets
carry the tree's non-default rule (double spacing), which the deck does not
know. The other 97 markers come with the B0 nets.

5. State and next step
======================

No B0 database of the slice; the ``rob_slice_b0`` pending rows keep run
slice-b0-5's figures.

A diagnostic route (a script outside the project, 3 threads, with the
wrapper above) of the database written before routing in run
slice-b0-6, with the non-default rule taken off its 39 clock nets and
``-droute_end_iter 8``: the first route stopped on DRT-1231 at the same
pin after two passes (2,611 and 170 markers), and the second route ran
2,704, 259, 186, 95, 94, 94, 94 and ended at 94 markers. None of them is a
clock-net spacing marker, so the non-default rule accounts for that class
(49 in this run). The other classes stay at the same counts: 33 M2 shorts,
each between a net that the ECO did not touch and a new net
(``u_release_arbiter/net9128`` against ``_0051_``, ``net9184`` against
``beat_data[228]``), 0.001 to 0.17 um long; 29 markers at the grid's M3
via pads; 32 end-of-line, cut-spacing and recheck markers.

Not found yet: why the router stops working on these markers, and why a
clean-up that lays both nets of each marker anew gives the same count. A
reading to test next: the new cells stand in A0 whitespace under M2
segments of untouched nets, and their pin access needs that M2.
