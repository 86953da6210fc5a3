.. ===========================================================================
.. rob_top-10.rst : rob_top on the narrow-pad grid, stopped at placement
.. ===========================================================================

=====================================================================
Run rob_top-10: rob_top on the narrow-pad grid, stopped at placement
=====================================================================

1. What was run
===============

``make -C flow top-grt NUM_CORES=7`` from an empty results folder, with
the flow of commit 5270401: the grid with two columns of cuts in the M2 to
M7 stacks (review row P7), the slice's views of run slice-15 and the
scheduler's views of run scheduler-11's route stage (``6_final`` before
its ECO stage). Synthesis, floorplan and global placement ran as before;
global placement took 974 s and ended at 3.82% overflowed tiles, and the
port-buffer step moved 1,026 buffers to their pins.

2. What failed
==============

The placement stage's slew repair (``3_4_place_resized``) stopped twice
with signal 11 at the same point of the flow's second pass, after the
project's first pass (``flow/rob_top/resize.tcl``) had inserted 14,670
buffers in 3,111 nets:

.. code-block:: text

       16000 |     +0.1% |     168 |     453 |           229 |     14228
   Command terminated by signal 11

A third run under gdb gave the backtrace: the timing graph's levelization
(``sta::Levelize::relevelize``, called from
``est::EstimateParasitics::estimateWireParasiticSteiner`` through
``rsz::RepairDesign::makeRepeater``) recursed 34,600 frames deep and
overflowed the 8 MB stack. With the stack raised to 256 MB (``TOP_STACK``
in ``flow/Makefile``), the same pass stood at the same row for more than
60 minutes at one core, inside incremental levelization
(``sta::Levelize::setLevelIncr``, 4,751 and then 7,550 frames deep at two
samples), and was stopped.

3. What was measured about the cause
====================================

- The same step on run rob_top-9's global placement, with the same views
  and stack, ended in about 90 s (33,456 to 36,990 instances). The
  trigger is therefore in this placement and what the first pass made of
  it, not in the views.
- The partitions' views have no combinational arc (0 of 289 in the
  scheduler's, 0 of 999 in the slice's; only clock-to-output and checks).
- ``check_setup -loops`` on this run's global placement reports no
  combinational loop.
- The longest chain of buffers and inverters after the first pass is 38
  cells long (``scripts/measure/buffer_chain.tcl``), so the deep recursion is
  not a buffer chain.
- The longest combinational run of the global placement's netlist is 31
  cells, with no back edge (``scripts/measure/comb_depth.tcl``, depth
  first over the database's nets; registers, macros and partitions cut
  it, clock, power and ground nets left out). A levelization 34,600 frames deep is
  therefore not a path of the netlist: it comes from the timing graph's
  own edges.
- Each partition view gives its clock pin ``max_clock_tree_path`` and
  ``min_clock_tree_path`` arcs with the clock pin as their related pin, an
  edge from the pin to itself. A trial with those arcs taken out of
  copies of the six views (one thread, same placement) stood at the same
  row 16,000 after 12 minutes and was stopped, so they are not the cause.

- A trace of the second pass (``set_debug_level RSZ repair_net 1``, one
  thread) printed 16,474 nets and stood at ``u_crossbar/_11235_/SN``, the
  SN output of a FAx1 in the crossbar's lost-beat counter, which drives
  one inverter. FAx1's Liberty (SS, TT and FF) has an arc from its output
  CON to its output SN.
- The same pass with the nets on every FAx1 and HAxp5 output held
  (``set_dont_touch``, 160 nets of the top's 7 FAx1 and 73 HAxp5) ended
  in 22 s (3,387 buffers in 1,363 nets).

Cause, as far as measured: repairing a net at an adder cell's output
leaves the timing graph's incremental levelization recursing without end;
the tool's levelization, not the netlist, is at fault. The adder cells
come into the top only through the platform's adder map in synthesis. Fix
(run rob_top-11): ``ADDER_MAP_FILE`` is empty for the top
(``flow/rob_top/config.mk``), so its counters are built from simple gates
and no cell with an output-to-output arc is left; the partitions keep
theirs, where no repair has stalled.

4. State
========

The global placement of this run (``3_3_place_gp.odb``) is kept in the
build folder; the top has no repaired placement, tree or route on the
narrow-pad grid. Run rob_top-9's databases (old grid) were moved out of
the top's results folder and give no figure of this commit.
