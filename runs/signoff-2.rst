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
