.. ===========================================================================
.. rob_top-15.rst : rob_top rebuilt on runs slice-17 and scheduler-13
.. ===========================================================================

=============================================================================
Run rob_top-15: rob_top from RTL on the rebuilt partitions (not finished)
=============================================================================

``make top JOBS=8`` with the flow of commit 0e2d7f0: the partitions'
views one corner a session from runs slice-17 and scheduler-13, then the
top from synthesis to its ECO stage. Figures read from its logs while it
ran; the run was still in the ECO stage's hold round when this record was
written, and no sign-off ran.

- Detailed route of the route stage: clean in 7 passes (10,927, 3,129,
  2,771, 208, 24, 4, 0).
- ECO stage, first round: 9 clock buffers added, 10 partition outputs
  without a timing arc buffered, 33 cells new, moved or resized; after
  its incremental route, setup +1.7 ps and hold -15.7 ps on the
  extraction.
- Hold round: 8 slew misses, hold missed; 2 cells new or changed, 4 nets
  routed again (still routing).

Rows P14 and P15 stay open until a top ECO of this kind routes clean and
signs off.
