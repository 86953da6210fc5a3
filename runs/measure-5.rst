.. ===========================================================================
.. measure-5.rst : own measurements on the signed-off A0 layouts
.. ===========================================================================

=============================================================================
Run measure-5: flat timing, clock window and shares on slice-19, scheduler-15 and rob_top-19
=============================================================================

``make measure MEASURE_THREADS=4`` (07:47 to 07:58, commit c09867b) on
the final databases of runs slice-19, scheduler-15 and rob_top-19, each
level's netlist and SPEF read together, beside the slice's and the
scheduler's B0 runs. 8 of 71 figures fail (``build/measure/verdicts.txt``).

.. code-block:: text

   PASS func/SS          setup WNS 8.1 ps, TNS 0.0 ps, 0 endpoints failing (limit 0)
   PASS func/SS          hold WNS 12.7 ps, 0 endpoints failing (limit 0)
   PASS func/TT          hold WNS 8.0 ps, 0 endpoints failing (limit 0)
   PASS func/FF          hold WNS 2.0 ps, 0 endpoints failing (limit 0)
   FAIL shift/SS         setup WNS -18.4 ps, TNS -35.7 ps, 2 endpoints failing (limit 0)
   PASS shift/SS         hold WNS 21.4 ps, 0 endpoints failing (limit 0)
   PASS shift/TT         hold WNS 10.7 ps, 0 endpoints failing (limit 0)
   PASS shift/FF         hold WNS 3.5 ps, 0 endpoints failing (limit 0)
   FAIL func/SS          flat core_clk to every sink: 19391 sinks, latency 411.9 / 537.1 / 588.2 ps (min / mean / max), skew 176.3 ps, window 465 to 555 ps, skew limit 90
   FAIL func/SS          top's own sinks: 1641 sinks, latency 411.9 / 527.1 / 585.5 ps (min / mean / max), skew 173.6 ps, window 465 to 555 ps
   FAIL func/SS          u_scheduler from its pin (pin at 279.7 ps): 4022 sinks, latency 221.3 / 261.2 / 287.1 ps, skew 65.7 ps, window 230 to 290 ps
   FAIL func/SS          u_slice0 from its pin (pin at 284.8 ps): 3432 sinks, latency 219.7 / 256.2 / 301.0 ps, skew 81.3 ps, window 230 to 290 ps
   PASS func/SS          partition pins: 272.2 to 287.2 ps, spread 15.0 ps (target about 250, spread at most 15)

(the other three slice copies read as ``u_slice0`` within 0.3 ps). Slew
passes in the top and in every partition copy at every corner and mode.
SLVT 23.91% / 20.95% / 19.10% (slice / scheduler / top), hold buffers
9.04% and 2.60% of cell area, utilization 53.62% and 51.86%, channels
6.048 to 6.102 um, summed IR 1.667% (VDD) and 2.145% (VSS): all pass.

Findings:

- Flat hold now passes at every corner in both modes. Run signoff-1 read
  -3.1 ps at FF on two slice grant inputs; the top's ECO keeps 12 ps of
  hold in hand at the partition clock pins (review row P19).
- Flat shift/SS setup misses by 18.4 ps on two paths from the
  ``core_rst_n`` port (``set_max_delay 1176 -ignore_clock_latency``)
  through the reset synchronizer's scan bypass and the top's repeater
  chain (734.8 ps to the scheduler's pin) into synchronous-reset
  registers of the scheduler (``slot_cap[1]``), whose last stage is a
  hold buffer of 103.9 ps. The top's sign-off reads the same port to the
  scheduler's pin through the scheduler's view and passes (shift setup
  +99.1 ps); run measure-4 read shift setup +78.0 ps on the layouts of
  signoff-1. Reading of the numbers (not yet checked in a session of its
  own): flat, the path takes 438.7 ps from the scheduler's pin to the
  register's D pin plus 20.9 ps of setup, 459.6 ps; the scheduler's view
  gives ``core_rst_n`` a setup arc of 229.7 ps at SS (run rob_top-18's
  report), which is about that less the scheduler's own clock latency
  (221 to 287 ps after its pin). The view's arc counts from the
  partition's clock pin, so the top's check credits that latency, which
  the top's ``set_max_delay -ignore_clock_latency`` on the reset ports
  means to leave out. In func mode the path starts at the synchronizer's
  register and the credit is right.
- Clock window: skew 176.3 ps (measure-4: 148.9 ps). The top's own sinks
  span 411.9 to 585.5 ps, against 440.4 to 568.5 ps in run measure-4 and
  the tree step's window of 465 to 555 ps. The top's ECO of run
  rob_top-19 added nine clock split buffers in SLVT (one on the register
  tree's trunk) and laid the clock wires anew. The slices' own sinks span
  81 ps and the scheduler's 66 ps, against the plan's 60 (230 to 290 ps
  after the pin). Listed afterwards (``SINK_LIST=25`` on
  ``scripts/measure/flat_timing.tcl``, func/SS, same inputs, 3 threads):
  the earliest top sinks are the core reset synchronizer's two flops at
  411.9 ps (the tree step leaves them off its lift, review row P15), the
  next 457.2 ps; the latest are the 13 ``u_crossbar/g_group[0].beat_crc``
  flops at 584.8 to 585.5 ps, below the ECO's clock split on that leaf
  (the next latest 555.3 ps). Without those two groups the top's sinks
  would span 457 to 555 ps, and the flat skew would still be about
  131 ps against the slices' latest sinks at 588 ps.
