.. ===========================================================================
.. signoff-2.rst : make signoff after the ECO timing corrections
.. ===========================================================================

=============================================================================
Run signoff-2: make signoff after the ECO timing corrections
=============================================================================

1. What was run
===============

``make signoff`` from 22:34 on commit 0717c41, on the build folder that
run signoff-1 left. The ECO stage's scripts changed (section 2), so every
level's ECO ran again; the scheduler's RTL had changed during run
signoff-1 (its range check, commit bc03677, after that run had
synthesized it), so ``scripts/flow_stamp.py`` removed the scheduler's
results and it was built again from synthesis. The slice ran from its ECO
stage on its routed database of run slice-18. Commit bf0cb5c (sign-off
of each whole run writes its figures, ``--record``) landed before any
sign-off step began.

The runs are named slice-19, scheduler-15, rob_top-17, slice-b0-14,
scheduler-b0-2 and rob_top-b0-1.

2. Causes found before the run
==============================

Three differences between what the ECO sessions timed and what sign-off
times, each read on the databases of run signoff-1.

Port delays. The project's SDCs count port delays from the register
nearest the clock's mean arrival (``at_mean_arrival``). Sign-off picks
that register in each corner's own session on the final database; the
flow's SDC, which the ECO read, names the register that was nearest
over all corners when the flow wrote it. At the top that register stood
18.8 ps (SS), 13.0 ps (TT) and 9.3 ps (FF) later than sign-off's, so
the ECO read input hold 9.3 ps better at FF than sign-off: the input
``cell_data[382]`` read +3 ps in the ECO and -0.84 ps at sign-off (run
rob_top-16). In the slice the flow's register stood within 0.5 to
1.7 ps of sign-off's. The ECO sessions now hold back the SDC's port
delays and set them once parasitics are read, from the register whose
distance to sign-off's changes least between corners, each moved by the
worst corner's distance (``port_delays_as_signoff`` in
``flow/eco/eco_setup.tcl``). At the top the best register still stands
+4.9 ps (SS) to -4.7 ps (FF) from sign-off's, so port paths carry up to
9.6 ps of margin beyond sign-off's; in the slice, 0.3 ps.

Partition views. The partitions' timing views carry no on-chip variation:
``write_timing_model`` leaves out the 5% early and late derates of the
partitions' SDCs. ``u_slice2/gnt_slot[2]``: the view's hold constraint
at FF is 103.8 ps, flat timing's equivalent is 116.8 ps (182 ps of clock
and 68 ps of data inside the slice, derated); the top's sign-off reads
+10.4 ps and flat timing -3.1 ps on the same path. This, not the ring
status crossing, is the flat FF hold miss of run signoff-1. The top's
ECO sessions now add 12 ps to the hold uncertainty at the five partition
clock pins (``ECO_PARTITION_HOLD_EXTRA``), 5% of about 200 ps of clock
and 100 ps of data at FF less the hold round's 3 ps margin; sign-off's
constraints are unchanged. A session on run rob_top-16's database with
this setting read 19 partition input pins under 15 ps of hold at FF.

Vias. Sign-off sets the cut layers' resistance (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9, as the platform's
RC settings give them) before it extracts; the technology LEF gives
none, so the ECO's own extractions read every via as a short. The ECO
sessions now set the same values.

The slice's B0 record (run slice-b0-13) put the ECO's setup reading
about 20 ps under sign-off's. Read again: the ECO's worst setup path is
``scan_en`` to a scan-enable pin (+13.8 ps at SS), which the flow's SDC
leaves free in the functional mode so that shift paths get hold repair,
while sign-off's functional mode holds ``scan_en`` at 0. Sign-off's worst
is ``core_rst_n`` at +25.2 ps. The two readings do not disagree on any
path that both time.

3. Partitions
=============

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Minutes
   * - ``partition-rob_slice`` (ECO stage and sign-off; 6 threads)
     - SIGNOFF PASS (slice-19)
     - 49
   * - ``partition-rob_scheduler`` (synthesis to sign-off; 8 threads)
     - SIGNOFF PASS (scheduler-15)
     - 181

Slice ECO (``6_eco.log``): port delays from
``quarter_data[24]`` at -0.1 / +0.1 / +0.2 ps from sign-off's register;
before, setup +26.8 ps and hold -5.8 ps; 17 clock buffers, 663 cells new,
moved or resized; touch-up round 37 cells, every net routed again.
Sign-off: setup +35.8 ps at SS (+25.2 ps in run slice-18), hold +19.5 /
+8.0 / +2.1 ps at SS / TT / FF (+5.4 ps at FF in slice-18), port skew
28.8 ps, IR drop 0.986% and 0.995%, 20,538 placed cells, DRC, LVS and
every other group pass.

Scheduler: synthesis to route as in run scheduler-14 (detailed route
15,342 markers after pass 0, clean at the end); ECO: before, setup
-15.1 ps and hold -1.7 ps; 17 clock buffers, 178 cells; hold round 30
cells, 60 nets routed again. Sign-off: setup +7.1 ps, hold +8.9 / +6.1 /
+3.2 ps, port skew 36.2 ps, IR drop 0.833% and 0.874%, 48,865 placed
cells.

4. Top (run rob_top-17)
=======================

Views one corner a session from slice-19 and scheduler-15, then the top
from synthesis. Tree step: register tree as built 206.1 / 273.4 /
305.3 ps; the lift put 18 buffers ahead of early registers in six rounds
(6, 3, 4, 2, 2, 1 leaf nets) and found none in the seventh; registers
417.5 / 489.8 / 516.7 ps at the slow corner on placement estimates;
partition pins 193.2 to 198.9 ps after 11 chain pads. Detailed route
clean. ECO stage:

.. code-block:: text

   [INFO FLW-0949] hold uncertainty 17.0 ps at 5 partition clock pins
   [INFO FLW-0946] port delays on core_clk count from u_crossbar/g_group[1].beat_data[13]$_DFF_P_/CLK, against sign-off's register: slow +0.7, fast -0.3, typical +0.1 ps
   [INFO FLW-0980] Before, extracted: setup 51.5 ps, hold -3.4 ps
   [INFO FLW-0980] After the repairs, before routing: setup 61.3 ps, hold 8.3 ps
   [INFO FLW-0983] ECO: 8 clock buffers added, 10 outputs without timing arcs buffered, 33 cells new, moved or resized
   [ERROR DRT-1231] Pin u_crossbar/g_group\[2\].beat_data\[170\]$_DFF_P_/SI does not have access point
   [INFO FLW-0973] b0_route: DRT-1231 at ...beat_data\[170\]$_DFF_P_/SI; net u_crossbar/_00468_ loses its wires, route again (1 of 4)
   [INFO DRT-0199]   Number of violations = 749.      (pass 0 of the restarted route)
   [INFO DRT-0199]   Number of violations = 370.      (passes to 64)
   [INFO FLW-0991] Route clean-up 1: 370 violations, 117 nets routed again
   [INFO FLW-0991] Route clean-up 2: 370 violations, 117 nets routed again

Markers after the restarted route (``eco_route_drc.rpt``): 171 metal
spacing, 121 shorts, 47 cut spacing, 24 end-of-line keep-out, 7
end-of-line spacing; 40 on VDD and 40 on VSS, the rest on the register
and ring clock nets' pad shapes (``register_clock_pad_*``,
``ring_clock_pad_*``), the ECO's clock split nets and the buffered
partition outputs. The ECO was stopped in its second clean-up round at
03:13 and no sign-off ran. Run rob_top-14 stood the same way after a
DRT-1231 restart (186 markers on the same clock pad shapes), while runs
rob_top-13 and rob_top-16 had no restart and routed clean, so the
restart, which starts the whole incremental route again after laying one
net anew, is the lead. Not read: which cell took the access of the SI pin.

5. B0
=====

Slice (slice-b0-14, on slice-19): first full route 259 signal pins over
100 ps on the ECO's extraction; touch-up round 318 cells, full route: 29
pins; last round 102 cells, 171 nets routed incrementally, whose route
stood at 404 markers (332 metal spacing, 50 shorts; 142 on VDD, 123 on
VSS, most others on the gated clock nets ``quarter_clk`` and
``clknet_*``) for 64 passes; stopped in its first clean-up round, so the
stage kept the touch-up round's database. Sign-off: SIGNOFF OPEN on
electrical only, 29 pins at up to 117.3 ps
(``u_egress_port/egr_data[117]/D``); setup +41.2 ps, hold +0.1 ps at FF;
frozen checks pass; ``make touched``: 394 of 20,538 A0 instances
(1.92%). The step log wrote PASS for it, since the step read only the
exit status (SIGNOFF OPEN exits 0); ``scripts/signoff_step.sh`` now
writes OPEN (commit dceff56, tried on a fake step log of each kind).

Scheduler (scheduler-b0-2, on scheduler-15): port delays from a register
at -1.8 to +2.1 ps from sign-off's. Before, setup +7.1 ps and hold
-1.8 ps at B0's 10 ps uncertainty; hold repair 131 buffers, slew repair
519 buffers and 207 resizes, setup repair 57 resizes; after the repairs
and the frozen registers' masters given back, setup -62.4 ps on placement
estimates; 726 cells. First full route clean in seven passes (15,206 to
0); on its extraction setup -20.5 ps, hold -9.5 ps and 1,201 signal pins
over 100 ps. Touch-up round: 856 cells new or changed, every signal net
routed again; stopped in that route at 03:13. Run scheduler-b0-1 read
1,193 pins and -20.1 ps at the same point.

6. Scan shift and four-state (run scan-4)
==========================================

After the run was stopped, by hand: ``make scan-sim`` on the final
databases of slice-19 (8 chains of 428 flops, SCAN PASS, 37 s) and
scheduler-15 (chains of 502 and 503, SCAN PASS, 81 s), and ``make
xcheck-gate`` on the synthesized netlists of slice-19, scheduler-15 and
rob_top-17 (XCHECK PASS, 27 s).

7. Not run
==========

Sign-off of the top, flat timing, the clock window, shares, channels,
summed IR and scan shift of the top on these layouts, the top's B0 and
the B0 checks.
