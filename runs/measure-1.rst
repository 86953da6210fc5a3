.. ===========================================================================
.. measure-1.rst : own measurements on the first routed databases
.. ===========================================================================

============================================
Run measure-1: flat timing and cell shares
============================================

1. What was run
===============

``make measure-timing measure-cells measure-channels measure-ir`` on the
final databases of runs slice-10, scheduler-6 and rob_top-6, at 4 threads:
flat timing in OpenSTA with every level's final netlist and SPEF (each
slice copy and the scheduler by ``read_spef -path``), one session per
corner, and the cell shares and channels from the databases.
``make scan-sim`` flushed every chain of every level on the same databases.

2. Results
==========

The following table gives the figures and their verdicts.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Verdict
   * - Setup, flat, SS
     - -20.8 ps, TNS -313.7 ps, 42 endpoints
     - fail
   * - Hold, flat, SS / FF
     - -10.6 ps (45 endpoints) / -8.0 ps (125 endpoints)
     - fail
   * - core_clk pin to every sink, flat, SS
     - 19,391 sinks, 464.0 / 505.6 / 559.9 ps, skew 95.9 ps
     - fail against the plan's 465 to 555 ps and 90 ps; within the 600 ps
       and 100 ps of the requirements
   * - Top's own sinks
     - 487.3 / 525.5 / 559.9 ps
     - fail, 4.9 ps over 555
   * - Partition pins
     - 243.6 to 256.4 ps, spread 12.8 ps
     - pass
   * - Scheduler sinks from its pin
     - 220.4 / 248.7 / 274.5 ps
     - fail, under 230 ps
   * - Slice sinks from its pin, each copy
     - 219.5 / 254.3 / 284.4 ps
     - fail, under 230 ps
   * - Utilization
     - slice 52.57%, scheduler 51.18%
     - slice fail (54 +/- 1), scheduler pass
   * - SLVT share of cells
     - slice 24.64%, scheduler 20.14%, top 24.97%
     - pass
   * - Hold-buffer share of cell area
     - slice 8.25%, scheduler 2.16%
     - pass
   * - Channels
     - 6.048, 6.102, 6.102, 6.102 um
     - pass
   * - IR drop summed
     - the scheduler's sign-off gives no drop (its ir check stops on the
       locked limits)
     - fail
   * - Scan shift
     - slice 8 x 428, scheduler 502 and 503 (chains 3 and 7 invert), top
       2,418 to 2,805 flops a chain
     - pass

The flat sinks under 230 ps lie inside the partitions, which the partition
runs measured at their own pins at 250 to 306 ps on placement parasitics;
the flat figures are on extracted parasitics with the top's real clock
slew at the partition pins. Flat hold is worse than each level's own, as
expected for a partition read inside the top.


The worst flat setup path is the scheduler's own worst path
(``u_scheduler/ready`` to ``u_scheduler/stage_position[0]``, -20.8 ps),
the same miss as its sign-off run.
