.. ===========================================================================
.. slice-20.rst : rob_slice rebuilt from RTL on the mended tree
.. ===========================================================================

=============================================================================
Run slice-20: rob_slice from an empty build folder, SIGNOFF PASS
=============================================================================

1. Run
======

``make -C flow final-rob_slice NUM_CORES=6`` from 21:33 on commit b53844e,
with an empty build folder on this machine, beside the scheduler's flow
at 8 threads and testbench jobs. The ECO stage ended at 00:08 (2 hours 35
minutes from synthesis). The slice's own RTL did not change with the
mends of b53844e and fb59b4a; ``rtl/common/reset_sync.sv`` did, which the
slice reads but does not instantiate. Later commits change the scheduler,
the testbench and documents only, so the layout stands for the present
tree.

``make signoff-rob_slice JOBS=6`` then ran twice. The first run (on
commit 5d8c1db) failed on ``gatesim`` alone: in all 24 netlist runs the
bench judged garbage offers at cycle 1, because flops start at random
values in netlist simulation and the reset now asserts on edge 3. The
bench was corrected to take ``rob_ready`` as low in the first cycles of
the power-on reset and to fail if it is still high after them (commit
f35bdcc); ``--only gatesim`` then passed 24 of 24. The second whole run
(from 01:20, 17 minutes at 6 threads) gave **SIGNOFF PASS**, 28 checks
passed, recorded in ``runs/signoff.csv``.

2. Results
==========

Every figure equals that of run slice-19 (commit 0717c41), so the flow
gives the same layout at the same thread count from an empty build
folder. The following table gives the main figures from the sign-off
report.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup at SS / TT / FF
     - +35.8 / +167.3 / +236.8 ps
   * - Hold at SS / TT / FF
     - +19.5 / +8.0 / +2.1 ps
   * - Port skew against sign-off's 58.8 ps
     - 28.8 ps
   * - Clock slew at TT
     - 33.2 ps
   * - Static IR drop
     - 0.995% (6.96 mV)
   * - Placed cells, synthesized cells, registers
     - 20,538, 15,197, 3,424
   * - Power at TT
     - 57.1 mW
   * - DRC, LVS, routing
     - clean (11,011 markers in stock-block rules not judged)
   * - Coverage, mutants
     - 100% lines and branches; 29 of 30, control 18 of 20
   * - Bench (8 queues per slice, seed 1)
     - every run passes; ``workload`` 3.998 beats per cycle

The worst setup path at SS starts at the ``core_rst_n`` port (worst
path excerpts in ``runs/rob_slice_worst_paths.txt``).

3. Not run
==========

Scan shift simulation and the four-state check on this database, and the
slice's B0 (deferred).
