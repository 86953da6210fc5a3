.. ===========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ===========================================================================

====================
Design review table
====================

1. Findings
===========

The plan of Gerenuk-ROB was reviewed against its requirements before design
work, by working concrete cases through it. The table below lists every
fault found, with its severity, the fix adopted in the specification (or
the reason for none) and the test or run that covers it. Test names are
runs of the top-level testbench (``+test=NAME``) unless another check is
named. A cover marked "planned" is not built yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - One read-modify-write per request and one per decrement give two
       macro reads a cell. One-port traffic reaches 0.5 grant per cycle, and
       a 100-cycle burst at two requests per cycle gives 0.54.
     - serious
     - Counts split into a local count in flops and an excess in the macro
       (specification section 3.1). Flows of up to three requests never
       use the macro, and deep flows use half a read per request and half
       per grant.
     - Murphi pipeline model; bench run ``burst`` (burst and one-port grant
       rates printed as figures)
   * - R2
     - A posted decrement is lost when G2 posts into a full queue that G1
       saw with a free entry a cycle earlier. The count stays high and a
       grant without a request follows.
     - serious
     - G1 masks a port whose refill queue has no free entry after counting
       the entry G2 posts in the same cycle. A request cancels a waiting
       refill and drops one in flight at write-back.
     - Murphi pipeline model (queue full, cancel in flight); bench run
       ``refill``
   * - R3
     - A queue without egress credit takes every slot of its slice within
       about 6,000 cycles, and the other queues of the slice stop.
     - serious
     - Per-queue slot count in the scheduler, raised at grant and lowered
       by ``free_``, masked at ``SLOT_CAP`` (32 after reset).
     - run ``credit_starve`` (other queues' rate checked)
   * - R4
     - The platform model of the payload macro ORs new data into old, so a
       reused slot returns corrupted data without an error flag.
     - serious (verification)
     - The project's own models of both macros.
     - every run reuses slots; run ``slot_rewrite`` (complementary data)
   * - R5
     - The slot table has two writers (descriptor at grant, CRC status at
       arrival) for one write port.
     - serious
     - CRC status in 128 flops beside the arrival bits. The slot table is
       written only at grant and read only at arrival.
     - run ``crc_burst`` (grant burst to one slice with CRC errors)
   * - R6
     - Grants held across a core reset put a stale cell into a slot
       granted again after the reset, and throttle counts underflow.
     - serious
     - ``rob_ready`` low during the reset and a quiet time after it. The
       ingress drops older grants, and beats for unreserved slots are
       discarded and counted.
     - run ``core_reset`` (request and beat in the first cycle after
       ``rob_ready`` rises)
   * - R7
     - A short reset leaves stale counts in the counter macros, and
       ``gnt_valid`` is unknown in four-state simulation.
     - serious
     - The flag ``H`` in flops marks which excess fields are valid, so no
       macro row is read before it is written (specification section
       3.1). This replaces the clearing sweep of the plan.
     - run ``short_reset``; four-state Icarus simulation after reset
       (planned)
   * - R8
     - The plan's clock budget allows 160 ps of flat skew.
     - serious
     - One window for every partition (sinks 230 to 290 ps after the
       partition pin), partition pins within 15 ps at 250 ps, and the
       top's flops at 465 to 555 ps.
     - flat clock script from the first clock tree on (planned)
   * - R9
     - The band's 1,196 nets repaired just to 150 ps need B0 changes on
       more than 5% of the top's instances.
     - serious
     - Band nets repeated to stay under 100 ps in A0. Every level keeps a
       slew margin, a hold margin and whitespace for B0.
     - count of touched instances in the B0 run (planned); band repeater
       plan from the first top placement
   * - R10
     - Payload macros in R0 or MY put read data at the south end of the
       pins, crossing 532 nets in a 15 um column.
     - minor
     - Each pair is placed R180 (pins east) and MX (pins west).
     - floorplan check of macro orientation; congestion at global route

2. Second review
================

A second reading of the plan against the requirements found the cases
below. Each was worked through the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - Cells for one slice can reach the crossbar on several link groups in
       one cycle, because each source knows only its own grants and fabric
       delay varies. The slice takes one beat per cycle, so the others are
       lost and their queues block.
     - serious, open
     - The requirements give the slice one beat per cycle and the block
       no cell buffer. The specification states as an ingress contract
       that the fabric's last stage arbitrates each slice across the four
       link groups, and the block detects and counts a collision. Cell
       buffers large enough to cover the fabric's round trip do not fit
       the top's budget. The contract needs the customer's confirmation.
     - run ``ingress_errors`` (collision counted); listed as open
   * - C2
     - After a core reset the ingress resends its backlog at two requests
       per cycle. Requests to eligible flows take every read cycle, the
       posted decrements starve, and grants almost stop for up to 195,840
       cycles.
     - serious
     - Local two-bit counts per flow in flops, with the macro used only to
       spill or refill two requests at a time (specification section 3.1).
       A grant needs no macro read.
     - Murphi pipeline model; bench run ``burst`` (backlog at two requests per
       cycle to deep flows, grant rate printed)
   * - C3
     - A core reset alone clears or reloads the egress credits while the
       receiver still holds cells, so credits are lost or overdrawn.
     - serious
     - Credits are zero after a core reset, ``rob_ready`` also goes to the
       egress receivers, which discard a partial cell while it is low and
       return one credit per free place when it rises. Returns while it is
       low are ignored.
     - run ``core_reset``
   * - C4
     - After a core reset alone the core may run on default settings while
       the ring still shows the programmed ones, so ``rob_ready`` rises
       before the programmed quiet time.
     - serious
     - The ring nodes copy their settings continuously, and ``rob_ready``
       waits for the first complete copy after the reset before the quiet
       time starts.
     - run ``core_reset`` (settings read back and quiet time measured)
   * - C5
     - ``egr_ready``, ``crd_*`` and ``rob_ready`` have no port budget, so
       they could sign off with any delay.
     - serious
     - ``egr_ready`` and ``crd_*`` get a 470 ps input delay and
       ``rob_ready`` the grants' 590 ps output delay, in the interface
       document, the constraints and the top's sign-off configuration.
     - ``signoff run --early`` on ``rob_top`` (sdc and constrained checks)

3. Later changes
================

Changes to the architecture after the reviews above were worked through the
same way. The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - With a local count and a flag per flow at 12 queues per slice, the
       scheduler maps to 54,400 logic cells, over its ceiling of 40,050,
       and its outline no longer fits the row of partitions.
     - serious
     - 8 queues per slice (the requirements accept 8 to 16) and the flag
       kept per counter row instead of per flow (specification section
       3.1). A refill of a shallow flow that shares a row with a deep one
       costs one read.
     - size check of ``rob_scheduler``; runs ``burst`` and ``refill``;
       Murphi pipeline model
   * - L2
     - The first counting rules let a request raise the local count when
       the flow already held 256, so a flow could be granted more than the
       requests counted for it.
     - serious
     - Overflow judged at the spill, with the rule that grants plus
       overflows equal requests and no request within the contract is
       discarded (interface section 3.1).
     - run ``refill``
   * - L3
     - In the Murphi pipeline model with a one-entry refill queue, a flow
       whose source stays one grant below ``THROTTLE`` loses its queue's
       turn to another queue of the same source in every round, and waits
       without bound. No interface rule is broken, since a throttled flow
       is not eligible.
     - minor, open
     - None yet. The block's refill queues have eight entries, where the
       model found no such loop within 30 cycles at two entries. A wait
       bound for throttled sources is left to the specification.
     - Murphi run ``starve`` (listed as a failing run); a bench pattern
       at the pins is not yet built


4. Sign-off findings
====================

The first whole sign-off of ``rob_top`` found the faults below in the
design rather than in its layout. Their fixes change the RTL after the
freeze. The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - The flow stitched the top's scan flops in front of the scheduler on
       every chain, so a net made by the flow reached each
       ``u_scheduler/scan_in`` pin. The equivalence checks compare a
       partition's inputs as functional, and failed on those 8 links.
     - serious
     - The RTL wires chains 0 to 7 from the pins through the partitions.
       The top's own flops get chains 8 to 12 between pins of their own,
       tied low in the RTL and stitched by the flow (Gerenuk-ROB top
       level, section 8).
     - ``signoff`` equiv and rtl on ``rob_top``; the stitch step stops if a
       top flop drives a partition pin; the scan shift trace fails a
       partition chain that holds a top flop
       (``tests/cases/scan_mix_chains.tcl``)
   * - S2
     - Chain 7 passed from ``core_clk`` flops to ``ring_clk`` flops and back
       with no lockup latch. Shift times both clocks as one, so the hold of
       those links rested on the skew between the two trees.
     - serious
     - The ``ring_clk`` flops have chain 12 to themselves, timed on
       ``ring_clk`` at its pins, and no chain changes clock.
     - scan shift trace fails a chain with two clocks
       (``tests/cases/scan_mix_chains.tcl``); shift timing in sign-off

5. Implementation findings
==========================

The runs after the first pass found the faults below in the layout and
its flow. The table below lists them with their state.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - ``rob_scheduler`` does not route in reasonable time. Detailed route
       takes 26 to 45 minutes a pass at 8 threads with thousands of
       violations, most of them end-of-line keep-out on M2, although global
       route has no overflow (runs scheduler-6 to scheduler-8). The routed
       wire is about twice as dense as in the platform's examples.
     - serious
     - Open. Global route capacity by layer moved half of M2's demand to
       M4 to M6 (run scheduler-8) and taking the cell padding out left the
       first pass at 18,526 violations (run scheduler-9), so neither was
       the cause. Placement packed the logic to about 70% locally, its
       timing-driven target raised from 0.60 to 0.695; at a target of
       0.50 (raised to 0.60) the hottest bins hold no more signal pins per
       um2 than the routed slice's (p99 23.0), and the first two passes
       ended at 15,342 and 2,570 violations in 25 and 46 minutes (run
       scheduler-11), against 18,526 in 40 minutes for the first before.
       The M2 keep-out markers at the pins barely fell (5,832 against
       6,267), so the cells' own pin access is the next lead
       (``scripts/measure/marker_cells.tcl`` counts them by master).
     - ``signoff`` routing and drc on ``rob_scheduler``
   * - P2
     - Sign-off read the scheduler's G1 pick loop (``stage_valid``,
       ``stage_source`` back to ``stage_*``, 27 to 29 levels) at -20.8 ps
       (run scheduler-6), where the global route stage's repair table had
       ended at -1.3 ps.
     - serious
     - Open. The flow's global route estimate is not kinder than sign-off
       (run correlation-1, mean -4.7 ps over every endpoint of the slice);
       the setup is lost inside the global route stage after its repair
       table (-20.0 ps in its closing report in run scheduler-8). Repair
       keeps 10 ps in hand, and the ECO stage repairs setup on the
       extracted wires, as sign-off reads them. The loop starts and ends on
       the same registers, so useful skew cannot help; if it still misses,
       the pick needs an RTL change with that report as its reason.
     - ``signoff`` slack on ``rob_scheduler``
   * - P3
     - The band's longest nets (``u_scheduler/core_rst_n`` and a crossbar
       wire buffer) read 152 to 155 ps at sign-off, where the flow had
       repaired them to 80 ps on its estimate (run rob_top-6). On the
       route stage's layout of run rob_top-9, 25 pins read over 150 ps,
       the worst ``band_free_queue[15]/D`` at 500.8 ps, with the resets
       into the slices and ring_clk's pad chain.
     - moderate
     - Open. The top ends with the ECO stage, which repairs slew on the
       extracted wires and routes only the nets it changes. Not yet run on
       the top.
     - ``signoff`` electrical on ``rob_top``; flat slew per slice copy
       (``make measure-timing``)
   * - P4
     - Flat timing of the first pass missed setup by 20.8 ps and hold by
       10.6 ps at SS and 8.0 ps at FF, and the flat skew was 95.9 ps
       (run measure-1).
     - serious
     - Open until every level is final. Flat timing now covers both modes
       at SS, TT and FF, and reports slew and clock figures for each slice
       copy.
     - ``make measure-timing``
   * - P5
     - The ECO lays every wire anew, and that moved the delay of short
       paths: one scan link went from +16.5 ps to -0.4 ps of hold at TT,
       beyond any margin the repair keeps (run slice-14).
     - serious
     - A hold round on the final route repairs hold from the extracted
       wires and routes only the nets of its new cells (run slice-15).
     - ``signoff`` slack on every level
   * - P6
     - The top's tree step split slow clock nets after the tree was built,
       the clock port's own net among them, and the latest top register
       stood at 705.3 ps at SS against the window's 555 ps (run
       rob_top-8).
     - serious
     - Only nets that clock flops alone are split (run rob_top-9: 457.7 /
       509.2 / 562.5 ps, no net over the limit on placement estimates).
       The spread of 104.8 ps still reaches 7 ps past both ends of the
       window.
     - the tree step's window report; ``signoff`` clocks on ``rob_top``;
       ``make measure-timing``
   * - P7
     - The top's grid stacks from the M2 rails to every M7 strap left a
       0.496 um pad on M3 at every rail, a ladder under each strap that no
       vertical wire crosses; detailed route needed 17 passes and its last
       violations were shorts with those pads (run rob_top-9).
     - moderate
     - Two columns of cuts per stack leave 0.106 um pads and 16% more M3
       capacity at global route (run rob_top-9, section 7). Not yet
       routed.
     - ``signoff`` routing and drc on ``rob_top``
   * - P8
     - The clock trees' own nets exceed the specification's 80 ps for
       clock nets: in the slice the inputs of six register-tree leaf
       buffers and two macro clock buffers read 101.4 to 113.2 ps (run
       slice-b0-5), in the scheduler the leaf-buffer inputs up to 158.8 ps
       at FF (run scheduler-11). Sign-off checks clock slew at the
       registers' clock pins only and judged these pins against the
       150 ps signal limit, so A0 passed; B0's 100 ps limit caught them.
     - serious
     - The ECO stage splits every clock net whose load pins read over
       75 ps on the extracted wires, one buffer of the driver's master per
       group of loads at most 30 um across (run slice-16: 17 buffers,
       worst clock-net load 74.5 ps, 0 of 4,073 over 80 ps; SIGNOFF PASS).
     - ``scripts/measure/clock_net_slew.tcl`` on the final database;
       ``signoff`` electrical on B0
   * - P9
     - On the narrow-pad grid, the top's placement-stage slew repair stops
       with signal 11 at the same net twice: the timing graph's
       levelization recursed 34,600 frames deep and overflowed the stack;
       with a 256 MB stack it stood in incremental levelization for over
       an hour (run rob_top-10). The same step on run rob_top-9's
       placement ends in 90 s.
     - serious
     - The netlist's longest combinational run is 31 cells with no loop;
       the pass stood on the SN output of a FAx1, whose Liberty has an
       arc from output CON to output SN, and with the 160 adder output
       nets held it took 22 s. The top is synthesized without the
       platform's adder map, so it has no adder cells (run rob_top-11).
       The top's OpenROAD runs keep the 256 MB stack.
     - the top's placement stage; ``signoff`` on ``rob_top``
   * - P10
     - The slice's B0 route stops on DRT-1231 at the D pin of a register
       that the ECO did not touch (run slice-b0-6). Routed again, it
       stands at 146 markers from its fifth pass to its 64th with the
       passes taking no time: 49 are clock-net spacing markers on M1 and
       M2 that the router also finds on the signed-off A0 layout (50 with
       no net changed) and that the deck does not flag; 97 come with the
       B0 nets, among them shorts on M2 and contacts with the grid's M3
       via pads (run slice-b0-7).
     - serious
     - The B0 stage lays a net anew when the router names its pin in
       DRT-1231 and routes again (``flow/eco/b0_route.tcl``): the pin
       stop passed. Without the clock nets' non-default rule the route
       ends at 94 markers, none on a clock net (diagnostic route in run
       slice-b0-7's record). The B0 stage now lays every signal wire
       anew in both of its routes (``ECO_ROUTE`` and
       ``ECO_TOUCHUP_ROUTE`` full): the first route came out clean in
       seven passes, where the incremental touch-up route stood at 455
       markers (run slice-b0-8). With both routes full (run slice-b0-9) the B0 routes clean and
       misses only slew on 3 pins at 102.2 to 114.6 ps, which the
       second route moved back over 100 ps.
     - ``signoff`` routing and drc on ``rob_slice_b0``
   * - P11
     - At the top, the ECO stage's clock split puts a buffer at the
       centre of each group of slow loads; on the ring_clk tree the new
       buffers' own inputs read 152.7 to 158.1 ps, over the 150 ps limit,
       and the split also took five nets of the chain that balances the
       partition pins, which the skip pattern ``^partition_clock`` does
       not cover (run rob_top-12).
     - serious
     - The top's split now puts each buffer halfway from the net's
       driver to its loads (``ECO_CLOCK_SPLIT_AT``): the ring_clk leaf
       inputs, 153 to 182 ps before the ECO, read 69.5 ps at worst after
       it, and sign-off finds no clock pin over 150 ps (run rob_top-13).
       Seven loads of the partition trunk, which the split leaves alone,
       then read 99 to 119 ps against the specification's 80 ps. The
       trunk's root is now a BUFx12f and its repeaters stand every 70 um:
       0 of 2,367 clock-net loads over 80 ps, worst 69.4 ps (run
       rob_top-16, ``clock_net_slew.tcl``).
     - ``signoff`` electrical on ``rob_top``; ``make measure-timing``
   * - P12
     - A partition abstract whose obstructions change restarts the top at
       global route, but global route reads the partition masters from
       the tree database, so the new abstract never reaches the layout;
       sign-off's macros check found the slice's obstructions 12 layers
       apart (run rob_top-12).
     - serious
     - An abstract's obstructions now count as an input of synthesis
       (``scripts/flow_stamp.py``), whose database holds the masters.
       Run rob_top-13 started from synthesis on run slice-16's views:
       sign-off's macros check passes, 11 of 11 items.
     - ``signoff`` macros on ``rob_top``
   * - P13
     - The top's routed clock tree is 40 to 60 ps later than the tree
       step's placement estimate: top registers 473.4 / 574.5 / 614.9 ps
       against 466.0 / 529.4 / 563.8 ps, so the latest passes the
       specification's 600 ps insertion limit; partition pins 277.7 to
       303.5 ps, port skew 76.4 ps against sign-off's 58.8 ps (runs
       rob_top-12, measure-2).
     - serious
     - The tree step lifts ungated registers more than 30 ps before the
       mean by a buffer per leaf net (15 buffers), aims the register mean
       at the partitions' own flops (485 ps target), and routes the
       upper clock nets on M4 to M7 (``flow/rob_top``). Run rob_top-13:
       sign-off's clocks check passes (port skew within 58.8 ps at every
       corner), flat hold passes at SS, TT and FF, and the latest top
       register arrives at 594.8 ps (run measure-3). Open: flat skew
       110.1 ps and partition pins 269.1 to 289.6 ps (spread 20.6 ps),
       and the lift also delayed the reset synchronizer, whose path to
       the scheduler missed setup by 4.7 ps in flat timing (row P15).
       The synchronizers are no longer lifted, and the tree step's
       estimate put the partition pins within 5.7 ps (run rob_top-16).
       Sign-off then read one early port register 62.1 ps before the
       mean against 58.8 ps, the lift having stopped at its four-round
       cap; the cap is now eight rounds (not yet run).
     - ``signoff`` clocks on ``rob_top``; ``make measure-timing``
   * - P14
     - The top's ECO left one net without wire or guide
       (``net19841``, ``load_slew19842/Y`` to ``wire18910/A``, 96 um):
       its setup repair removed 7 buffers on the reset net to
       ``u_scheduler/core_rst_n`` after its slew repair, and the
       incremental global route did not take the net that this left.
       Sign-off fails routing (one open) and parasitics (run
       rob_top-13).
     - serious
     - The ECO stage stops with an error if a net with two or more
       pins has no wire before it writes its database (``check_wired``,
       seen failing on run rob_top-13's final database, where it found
       ``net19841``), and its setup repair removes no buffer
       (``-skip_buffer_removal``). Run rob_top-16 (``make signoff``):
       routing, LVS and parasitics pass at sign-off.
     - ``signoff`` routing and parasitics on ``rob_top``
   * - P15
     - Two band registers, ``band_free_queue[15]`` and ``[11]``, take
       their D input over 245 um and 156 um of unbuffered wire from
       ``free_queue[3]`` of slices 3 and 2, a constant bit with no timing
       arc in the slice's view, so no repair buffers the net: 460 and
       222 ps against 150 ps at SS (run rob_top-13; the same nets passed
       in run rob_top-12). In flat timing the reset synchronizer, which
       the tree step's lift clocks 55 ps later, misses setup into the
       scheduler by 4.7 ps (run measure-3).
     - serious
     - The ECO stage puts a chain of buffers, one every 60 um, on each
       partition output without a timing arc (``buffer_arcless_outputs``):
       run rob_top-14 put 10 on the four slices' outputs (158 and 249 um
       of wire on slices 2 and 3) before its route, which did not
       converge. Run rob_top-16: sign-off's slew checks pass at every
       corner in both modes. The tree step no longer lifts the reset
       synchronizers (flat timing of run rob_top-16 in run signoff-1).
     - ``signoff`` electrical on ``rob_top``; ``make measure-timing``
   * - P16
     - A second ECO stage on the same route read the first ECO's
       extraction (``6_final.spef``, which the first ECO had replaced)
       over the route stage's database, and saw none of the clock loads
       that the first had split (first try of run rob_top-14). In an
       incremental ECO the extraction is read again over the placement
       estimate, and the nets that the ECO creates then have no
       parasitics: repair saw no slew on the new net of a buffer put at
       a partition output (second try of run rob_top-14).
     - serious
     - The ECO stage reads ``6_final_pre_eco.spef`` once an earlier ECO's
       results stand in ``6_final.*``. The partition outputs without an
       arc get their repeaters from ``buffer_arcless_outputs`` itself,
       one every 60 um. Open: the slew repair of an incremental ECO does
       not see the nets that it creates; the touch-up round, which reads
       the extraction of the new route, is what finds them.
     - ECO stage log lines FLW-0980 and FLW-0966; ``signoff`` electrical
   * - P17
     - Each full route of the slice's B0 moves the slew of nets that no
       repair touched by up to about 20%: three nets at 81 to 87 ps on
       the first route read 102 to 115 ps on the second (run
       slice-b0-9); with a 60 um wire limit in both repairs, 62 pins
       read 100.2 to 110.5 ps after the second route (run slice-b0-10).
       A repair followed by a full route cannot hold every net under
       B0's 100 ps.
     - serious
     - The B0 stage adds a last round on the second route's extraction
       whose route is incremental, so that the nets it leaves alone keep
       their wires. The wire limit is off by default. Run slice-b0-11
       (3 slew misses on its second route's extraction) stopped with the
       machine in the last round's route; run slice-b0-12 repeats it on
       the rebuilt A0 (7 pins at up to 105.7 ps). Since run slice-b0-15
       the last round lays every wire anew in its guides (row P20): 9
       pins at up to 111.5 ps. Open.
     - ``signoff`` electrical on ``rob_slice_b0``
   * - P18
     - The ECO sessions timed port paths against the register that the
       flow's SDC names as nearest the clock's mean arrival, chosen over
       all corners when the flow wrote it; sign-off chooses again in each
       corner's own session on the final database. At the top the flow's
       register stood 18.8 ps (SS) to 9.3 ps (FF) later than sign-off's,
       so the ECO's hold round read an input hold path at +3 ps that
       sign-off read at -0.84 ps (run rob_top-16). The ECO's extractions
       also read the vias as shorts, where sign-off sets the cut layers'
       resistance first.
     - serious
     - The ECO sessions set the port delays once parasitics are read,
       from the register whose distance to sign-off's changes least
       between corners, moved by the worst corner's distance
       (``port_delays_as_signoff``), and set the cut resistances before
       they extract (``flow/eco/eco_setup.tcl``; run signoff-2).
     - ``signoff`` slack on every level; ECO log line FLW-0946
   * - P19
     - The partitions' timing views carry no on-chip variation
       (``write_timing_model`` leaves out the partitions' 5% derates), so
       the top's sign-off reads a partition input's hold about 5% of the
       clock and data delay inside the partition better than flat timing:
       ``u_slice2/gnt_slot[2]`` at +10.4 ps on the view and -3.1 ps flat
       at FF (run signoff-1).
     - serious
     - The top's ECO sessions add 12 ps to the hold uncertainty at the
       partitions' clock pins (``ECO_PARTITION_HOLD_EXTRA``); sign-off's
       constraints are unchanged (run signoff-2).
     - ``make measure-timing`` (flat hold at SS, TT and FF)
   * - P20
     - An incremental detailed route on a routed database (only the nets
       of changed cells without wires) stood at 370 markers at the top
       (run rob_top-17) and 404 in the slice's B0 (run slice-b0-14), most
       between clock nets that no edit touched (the clock ports' pad
       chains, gated clock nets) and VDD or VSS on M1 and M2; each
       DRT-1231 stop of such a route left about 135 more markers in the
       next first pass.
     - serious
     - ``ECO_ROUTE=guides``: the incremental global route gives the new
       nets guides, then every signal wire is laid anew in the guides
       (``flow/eco/eco_partition.tcl``, ``flow/eco/eco_hold.tcl``). The
       top's ECO routes so (runs rob_top-18 and rob_top-19: 6 and 8
       passes to 0), as do the B0 last rounds (run slice-b0-15: 5
       passes) and the B0 of the scheduler and the top.
     - ECO logs (FLW-0979, detailed route's marker count);
       ``signoff`` routing and DRC
   * - P21
     - The hold uncertainty that the top's ECO sets on the partitions'
       clock pins (row P19) replaced the clock's uncertainty at those
       pins for setup as well, so every setup check at a partition input
       lost its 35 ps in the ECO: the reset path into
       ``u_scheduler/core_rst_n`` read +15.8 ps there and -19.2 ps at
       sign-off (run rob_top-18). The ECO's clock split judged clock
       pins at SS only, where a wire-bound ring_clk leaf read 66.8 ps
       against 75 ps and 63.2 ps at TT against sign-off's 60 ps; its LVT
       split buffer on a crossbar leaf put that leaf's registers over the
       port skew limit.
     - serious
     - The ECO sets the clock's setup uncertainty at those pins too and
       leaves the pin lines out of its SDC; the clock split also takes a
       register clock pin over 57 ps at TT, uses the SLVT cell of the
       driver's master, and runs again in the touch-up round
       (``flow/eco/eco_setup.tcl``, ``flow/eco/eco_hold.tcl``). Run
       rob_top-19 signed off.
     - ``signoff`` slack and clocks on ``rob_top``; ECO log line FLW-0949
