.. ===========================================================================
.. models.rst : Murphi models of the request-grant protocol and scheduler
.. ===========================================================================

====================================
Gerenuk-ROB protocol models
====================================

1. Models
=========

The request-grant protocol and the scheduler pipeline are checked by two
Murphi models. Each model is reduced to the
smallest size at which requests collide, and every state reachable at that
size is explored. ``make model`` builds and runs both with rumur, compiles
the generated verifiers with ``gcc -std=c11 -O2 -mcx16`` and runs each with
four threads. Build products and logs go to ``build/model``.

The following table lists the models.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``model/request_grant.m``
     - Messages between the ingress sources, the scheduler, the fabric, one
       slice and the egress receiver, with one core reset.
   * - ``model/scheduler_pipeline.m``
     - The scheduler of the Gerenuk-ROB design specification, section 3,
       cycle by cycle: flow counts, counter macro, refill queue, G1, G2,
       slots, slot cap and throttle.
   * - ``model/Makefile``
     - Runs, extra runs and mutants (section 7).

2. Message model
================

2.1 Contents
------------

The message model follows every request to its cell's release. A source
requests a cell and the scheduler counts the request. The scheduler grants a
free slot and the slice reserves it at once and appends it to its queue's
list. The grant travels to the source, which sends the cell into the fabric.
The fabric delivers cells in any order. The slice writes a cell into its
reserved slot, releases each queue's head when it has arrived and the queue
holds a credit, and returns the slot to the scheduler by a free message. The
egress receiver takes the released cell into a free place, drains it later
and returns a credit.

The following table lists the messages and what makes each one unexpected.
An unexpected message stops the run.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Message
     - Path
     - Unexpected when
   * - request
     - source to scheduler
     - never. It is counted while ``rob_ready`` is high and discarded while
       it is low.
   * - grant
     - scheduler to source
     - the source sees ``rob_ready`` high and holds no request of the flow,
       or a grant issued after the last reset is dropped.
   * - cell
     - source to slice
     - a cell issued after the last reset finds its slot unreserved or
       already arrived, or a cell is written into a slot reserved for
       another grant.
   * - slot free
     - slice to scheduler
     - the slot is already free.
   * - credit
     - receiver to slice
     - the queue's count would exceed the receiver's places.
   * - egress cell
     - slice to receiver
     - the receiver has no credit outstanding or no free place for it.

A core reset can occur once, in any state. It clears every count, slot,
queue list, credit and egress cell of the block, and drops ``rob_ready``.
Messages in flight are marked stale. The source and the receiver each see
``rob_ready`` low some time later. The source then forgets its outstanding
requests and drops grants that reach it, and the receiver forgets the
credits it has returned. ``rob_ready`` rises only when both have seen it
low and no stale grant, cell or credit is in flight, which is what the quiet
time of the Gerenuk-ROB interface, section 6, provides. Afterwards the
source requests its backlog again and the receiver returns a credit for
each free place.

2.2 Size
--------

The following table gives the size at which the model runs.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Item
     - Value
     - Purpose
   * - Sources, one request port
     - 2
     - two sources on queue 0
   * - Queues, one slice
     - 2
     - two queues share the slots and the egress stream
   * - Flows
     - 3
     - (0, 0), (1, 0) and (0, 1)
   * - Slots
     - 2
     - a slot is reused while other grants are outstanding
   * - Cells held per flow
     - 2
     - two requests of one flow outstanding
   * - Receiver places per queue
     - 1
     - credits run out
   * - Core resets
     - 1
     - stale grants, cells and credits meet a cleared block

2.3 Checks
----------

The following table lists the checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Property
     - Check
   * - Ownership
     - The scheduler's free bit is set exactly when the slice holds the slot
       idle. A reserved slot is listed once, in its own queue. A grant or
       cell of the current epoch exists only for a reserved slot, and only
       one of them per slot. A cell is written only into the slot reserved
       for its own grant.
   * - Data
     - Every cell carries its queue and a tag in its payload. The released
       cell's payload queue equals the queue that released it, and no cell
       from before the reset leaves.
   * - Order
     - The tag is the grant's position in its queue (modulo 3), and each
       released cell must carry the next tag of its queue.
   * - No loss
     - While the block and the source both see ``rob_ready`` high, the
       source's outstanding requests of each flow equal the scheduler's
       count plus the flow's grants in flight. No grant or cell issued
       after the last reset is dropped.
   * - Deadlock
     - From every reachable state a state is reachable in which all
       traffic has drained, every slot is free and ``rob_ready`` is high
       (a rumur liveness property). Rumur's own deadlock check is on.

Five cover points must each be reached: a stale grant dropped by the source,
a stale grant used before the source sees the reset, a stale cell
discarded, a credit ignored while ``rob_ready`` is low, and a cell that
arrives ahead of an earlier grant of another source to its queue.

2.4 Left out
------------

The model leaves out beats, the CRC and its error flag, link-group
collisions, the slot cap, the throttle and the arrival report, two or more
slices, status counters, requests at a full count and the register ring.
The slice learns of a grant in the same step as the scheduler, because beat
0 of a cell reaches the block at least 8 cycles after its grant and the
grant reaches the slice in fewer. The slice may release any queue whose head
has arrived and which holds a credit, which covers its round-robin order.

3. Pipeline model
=================

3.1 Contents
------------

The pipeline model is one rule per core clock cycle. Its inputs in a cycle
are at most one request, and at most one slot free or one cell arrival. A
free may name any reserved slot and an arrival any source with a grant
outstanding. Within the cycle the model takes the following steps, all on
the values registered at the start of the cycle:

#. G2 takes the flow picked by G1 in the previous cycle, finds the first
   free slot, marks it, raises the queue's slot count and the source's
   throttle count, lowers ``L`` and posts a refill where the specification
   says so. A spill of the flow in the spill queue counts as a spill in
   flight for the post. A grant that leaves ``L`` at 1 posts one only
   when the rule's input ``early`` is set, which the model allows while
   the refill queue is empty or less than half full. The block's own fill limit (four of
   eight entries) is one choice of that input.
#. The request is applied after the grant. With ``L`` below 3 it raises
   ``L`` and cancels the flow's refill wherever it is, in the queue, in
   the read stage, in the write stage or just posted by G2. With ``L`` at
   3 it spills and ``L`` becomes 2. The spill joins the waiting entry of
   its flow in the spill queue when that entry holds fewer than three
   spills and is not issued in this cycle. Otherwise it takes a new entry
   at the tail.
#. The macro write stage writes the access read in the previous cycle. An
   entry of ``n`` spills adds them to its field by the overflow rule of the
   specification, section 3.1, applied ``n`` times. A first spill (``H``
   low) writes the whole row, with the sum from zero in its own field and
   zero in the others. In the scaled field an entry of two or three spills
   can overflow from zero, which the 8-bit field never does. A refill that
   is not dropped and finds ``M`` above 0 adds ``min(M, 2)`` to ``L`` as it stands, so a grant of
   the flow since the post is counted. The block's level bit, which gives
   the same sum, is not modelled. After every write the row's
   ``H`` is set when the row as written is nonzero.
#. The head of the spill queue takes the read port when the queue holds
   ``SPILLS - 1`` entries or more, when the refill queue is empty, or when
   the refill head's flow has an entry in the spill queue. Otherwise the
   oldest refill takes it. The choice is made on the queues as registered
   at the start of the cycle, so a spill waits at least one cycle. The
   write of the cycle lands before the read, which gives the whole-row
   forwarding of the specification, section 3.2. A row whose ``H`` is low
   reads as zero.
#. The refill queue removes cancelled entries and the issued entry, and
   appends G2's post. The spill queue removes the issued entry and takes
   the cycle's spill. Spill entries are never cancelled.
#. The free sets the slot's bit and lowers its queue's slot count. The
   arrival lowers the source's throttle count.
#. G1 picks a queue by round-robin and a source of it by the queue's own
   pointer, masking what G2 takes in the same cycle: the flow, the last
   free slot, the last slot under the cap, a source reaching its threshold
   and the last free refill entry counting G2's post.

A reference count per flow is kept beside the pipeline. It rises with
every request and falls with every grant and every overflow that a spill
entry reports at its read, so it holds the requests presented less grants
and overflows.

3.2 Size
--------

The following table gives the size at which the model runs. The macro field
is scaled down to 0 to 3, so that 1, 2 and 3 stand for 253, 254 and 255, a
count of 4 stands for the full count of 256 and 6 for 258. A spill adds 2
only when it finds ``M`` = 0. A trial run with a field of 0 to 5 had
explored 6,050,000 states without finishing when it reached the 300-second
limit, so the field was cut to 0 to 3.

Flow 0 is held at 7 requests, the least count at which a spill finds
``M`` at 255, because with flow 0 unbounded the spill queue took the run
past 6,400,000 states and 900 seconds (section 5.1). So an entry of three
spills (which needs 8) is not reached. The run takes 921 seconds on a
shared machine, and its limit is 1,200 seconds (``model/Makefile``). A run
with flow 1 held at three requests fitted (2,033,393 states, 274 seconds)
but no longer filled either queue and never joined a spill to an entry,
because a spill entry waits only behind refills of other flows. That cut
was not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Item
     - Value
     - Purpose
   * - Request ports
     - 1
     - spills and refills of three flows meet on one read port
   * - Sources and queues, one slice
     - 2 and 2
     - flows (0, 0), (1, 0) and (0, 1)
   * - Macro rows
     - 2
     - flows (0, 0) and (0, 1) share row 0, flow (1, 0) has row 1
   * - Largest count of flow 0
     - 7
     - the count passes the full count and every overflow case is met
   * - Largest count of flows 1 and 2 (``M`` at most 2)
     - 4
     - both spill and refill
   * - Refill queue entries
     - 2
     - three flows can fill it
   * - Spill queue entries (``SPILLS``)
     - 3
     - the spill head takes the read port at two entries, and a refill can
       issue while one entry waits
   * - Spills per entry
     - 3
     - as in the block
   * - Slots, ``SLOT_CAP``
     - 3, 2
     - the cap and the last free slot mask apart
   * - ``THROTTLE``
     - 2
     - a source reaches its threshold with grants outstanding

3.3 Checks
----------

The following table lists the checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Exact count
     - For every flow, ``L + (H ? M : 0)`` equals the reference count, with
       ``H`` the flag of the flow's row. A spill still in the write stage
       counts with the row it will write, and each spill in the spill queue
       counts as two requests. So grants plus overflows equal the requests
       presented.
   * - Overflow
     - A spill entry discards requests only when one of its spills found a
       reference count of at least the full count before its request. A
       spill never writes ``M`` above the field's top. No count exceeds the
       full count plus 2 once the overflows of the queued spills are taken
       off.
   * - No grant without a request
     - G2 finds ``L`` at least 1 and a reference count at least 1.
   * - No slot granted twice
     - G2 always finds a free slot, which is free at the slice. The
       scheduler's free bits match the slice.
   * - Cap and throttle
     - G2 never raises a slot count above ``SLOT_CAP`` or a throttle count
       above ``THROTTLE``.
   * - ``L`` after a refill
     - A refill that takes from ``M`` finds ``L`` at 0 or 1, and never
       raises ``L`` above 3.
   * - No refill lost
     - A flow with ``L`` = 0 and either a nonzero ``M`` in a row whose
       ``H`` is high or a spill in the spill queue or the write stage
       always has a refill waiting or in flight. A posted refill always
       finds a free entry. The refill queue holds one entry per flow at
       most.
   * - Macro use
     - The macro is undefined after reset, and a read of an undefined field
       stops the run. A refill that takes from ``M`` finds its field
       nonzero and its row's ``H`` high. A spill never meets a refill of
       its flow, and no read follows a refill write of its own flow. The
       spill queue never needs more than ``SPILLS - 1`` entries.
   * - Grants keep flowing
     - A flow can take a grant when it has a request, its source has at
       least two grants left below ``THROTTLE``, its queue is under the cap
       and the slice has a free slot. No more than 5 cycles in a row pass
       without a grant while some flow can take one. Flow 0 is passed over
       for no more than 6 cycles in a row while it can take one.

The following cover points must each be reached: a grant posts an early
refill, and an early refill writes into ``L`` = 1. A request cancels a
waiting refill, drops a refill in its write stage, drops a refill at its
read, and cancels the refill that G2 posts in the same cycle. The refill
queue is full. A refill finds ``M`` = 1, clears ``H``, and leaves ``H``
high for the other flow of its row. A spill finds ``M`` at 253, 254 and
255. A read meets the write of the other flow of its row, and a read
meets a spill write of its own flow. A spill joins an entry of its flow,
the spill queue reaches ``SPILLS - 1`` entries, a refill issues while a
spill waits, and a refill head waits for a queued spill of its flow.
An entry of two spills is written.

3.4 Left out
------------

The model leaves out the second request port, whose macro is its own, and
the round-robin between slices. The queue and source round-robin runs over
two queues and two sources. The model leaves out the grant register, the
band registers and the one-cycle return of ``free_`` and ``arr_``, so it
allows a free or an arrival in any cycle after the grant. A free and an
arrival in one cycle touch disjoint counts and are taken in separate
cycles. It also leaves out a core reset after the first, changes of
``SLOT_CAP`` and ``THROTTLE`` during traffic, queue numbers of 48 or more,
and the ``REQUEST_OVERFLOWS`` register, which is only checked through the
overflows each spill reports. Rows hold at most two flows, and flows 1 and
2 never pass the full count, so only flow 0 joins a spill to an entry, and
an entry of three spills is not reached. A first spill of two spills is not
a cover point. It needs an entry of flow 0 to wait behind refills of flow 1
while row 0 holds nothing, which was not shown to occur. The
spill queue has three entries where the block has eight, and it takes the
read port ahead of refills at two entries where the block does at seven.

4. Decisions
============

The specification leaves the following points open or states them loosely,
and the models take the choices that the table gives. The RTL must match them or the models must
change with it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Choice
     - Reason
   * - In the cycle a request sits in its register, ``L`` and ``H`` are
       updated and a spill presents its read address. The write follows
       one cycle later.
     - "A spill takes the read port in the cycle after its request is
       registered" (specification, section 3.2).
   * - A first spill (``H`` low) takes its read slot although it only
       writes.
     - One access enters the write stage per cycle, so the write port has
       one user.
   * - A spill's overflows are counted in the cycle of its read, and a
       refill that finds ``M`` = 0 writes nothing.
     - The read decides the overflow. "A refill that finds ``M`` = 0
       changes nothing" (specification, section 3.1).
   * - A cancelled refill entry leaves the queue at once. Entries issue
       oldest first.
     - The mask on the last free entry then counts live entries only.
   * - A refill issued in the cycle its flow's request arrives is dropped
       at write-back, as is one whose write-back meets such a request.
     - Every request cancels the flow's refill (specification, section
       3.1).
   * - In one cycle the grant is applied first, then the request, then the
       refill write-back.
     - Grant before request is the specification's order. A refill and a
       request of one flow never both take effect.
   * - The refill-entry mask applies to every source of the port.
     - The specification states it per queue, but a queue's sources sit on
       both ports.
   * - G1 masks on G2's input register, whether or not G2 finds a slot.
     - G2's slot search ends late in the cycle. The check that G2 always
       finds a slot shows that the masks never need G2's result.
   * - The round-robin pointers move at the G1 pick, to one past the picked
       queue and one past the picked source.
     - A source skipped because it is throttled then keeps its turn.
   * - The progress checks count a source as able to take a grant only with
       two grants left below its threshold.
     - With one grant left the flow can be starved (section 6.2).
   * - ``rob_ready`` rises only after every source and the receiver have
       seen it low and the grant path, fabric and credit path hold nothing
       from before the reset.
     - This is the quiet time's purpose (interface, section 6). The model
       does not check that 128 cycles are enough.

5. Results
==========

The following table gives the runs of ``make -C model`` (run model-2,
four threads, beside the partitions' layout runs) and earlier runs of
``make -C model extra``. Times are wall-clock seconds. The pipeline runs in
this table were made before the spill queue. The extra runs were
made with earlier versions of the model (for ``flow1`` and ``flow2``
refills posted only when a grant empties ``L``; for ``margin1`` and
``starve`` refills posted at ``L`` of 1 or less, a flag per flow and a
wrapping field) and have not been repeated with this one.

.. list-table::
   :header-rows: 1
   :widths: 32 40 14 14

   * - Run
     - Configuration
     - States
     - Result, seconds
   * - ``request_grant``
     - as in section 2.2
     - 4,066,288
     - pass, 141
   * - ``scheduler_pipeline``
     - before the spill queue
     - 4,183,662
     - pass, 414
   * - ``scheduler_pipeline_flow1``
     - flow 1 watched, limit 20, earlier model
     - 5,904,777
     - pass, 373
   * - ``scheduler_pipeline_flow2``
     - flow 2 watched, limit 20, earlier model
     - 4,380,255
     - pass, 295
   * - ``scheduler_pipeline_margin1``
     - one grant left suffices, limits 30, earlier model
     - 10,617,146
     - pass, 533 (not repeated)
   * - ``scheduler_pipeline_starve``
     - as ``margin1`` with one refill entry, limits 40, earlier model
     - 9,732,910
     - fail, 423 (section 6.2, not repeated)

In this ``scheduler_pipeline`` run every cover point that the model then
had is reached. Spills find ``M`` at 253, 254 and 255, refills find ``M`` at 1, and
reads are forwarded from a write of the other flow of their row, so the
overflow rule, the field maps and the forwarding path are all exercised.
A refill never finds its field empty and never reads a row whose ``H`` is
low; both are assertions. No read meets a write of its own flow, which the
spill queue now allows behind a spill.

The bounds of section 3.3 (5 cycles without a grant, 6 cycles in which flow
0 is passed over) hold in that ``scheduler_pipeline`` run and are kept
unchanged with the spill queue. They were shown
to be tight with the earlier model only (runs with ``STALL_LIMIT=5`` and
``WAIT_LIMIT=6`` failed), and that has not been repeated. In an earlier run
with one refill entry, three mutants of the cancellation and posting rules
survived, because the full-queue mask stops every grant of the port while a
refill waits. The model therefore runs with two entries.

5.1 Spill queue
---------------

The following table gives the pipeline runs made for the spill queue of
the specification, sections 3.1 and 3.2, with four threads on a machine
shared with other jobs (load average near 19 on 15 cores). The first row is
the model before the spill queue, run again on the same machine for
comparison. A run that was stopped by hand has no verdict.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Model
     - States
     - Result, seconds
   * - before the spill queue
     - 4,183,662
     - pass, 426
   * - spill queue, flow 0 unbounded
     - 6,410,000 or more
     - time-out, 900
   * - spill queue, flow 0 at most 8
     - 6,010,000 or more
     - stopped at 746, 240,000 states queued
   * - spill queue, flow 0 at most 8, flow 1 at most 3
     - 2,033,393
     - fail, 274 (six cover points not reached)
   * - spill queue, flow 0 at most 7 (section 3.2)
     - 4,420,000 or more
     - stopped at 495, 235,000 states queued
   * - the same, limit raised to 1,800 seconds
     - 7,028,537
     - pass, 921

No assertion or invariant failed in any of these runs, as far as each got.
The run with flow 1 at three requests reached every cover point except
five of the spill queue (a spill joins an entry, the spill queue reaches
its limit, a refill head waits for a queued spill of its flow, entries of
two and three spills are written) and the full refill queue.

The model of section 3.2 passes with every check and every cover point of
section 3.3 in 921 seconds (run model-3), inside the pipeline run's limit
of 1,200 seconds, which was 900 when these runs were made. The
progress bounds of section 3.3 hold unchanged. No run with smaller bounds
was made to show that they are still tight. A spill joined an entry in 14,808 rule firings, the
spill queue reached its limit in 231,730 and the refill queue was full in
1,146. The message model was not run again, because its file is unchanged.

Two mutants of the new rule were run from the command line (section 8),
first with the 300-second limit of a mutant and then with a longer one.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Mutant
     - Change
     - Result
   * - ``refill_ignores_spill_queue``
     - a refill head does not wait for a queued spill of its flow
     - time-out at 300. With 840 seconds, stopped after 338 seconds and
       3,530,441 states by "refill reads a row with H low".
   * - ``post_ignores_spill_queue``
     - a queued spill does not count for a refill post
     - time-out at 300, and time-out at 600 after 5,220,000 states or
       more. With 3,000 seconds and six threads (run model-4) the search
       ended after 6,647,597 states and 570 seconds with no check failed,
       only the cover point "refill queue full" missed. It survives.

Both faults need a spill entry to wait behind refills of the two other
flows for several cycles, which lies deep in the search, so neither is
stopped within the 300-second limit of a mutant. They are not in the
mutant list of section 7. The second survives the whole search: at this
size no grant leaves ``L`` at 0 while the flow's only excess waits in the
spill queue, since a spill leaves ``L`` at 2 and the entry issues before
two grants of its flow. In the block, where eight refills and seven spill
entries can wait, that case is not excluded, and the model does not
check it.

6. Counterexamples
==================

6.1 Requests at a full count (resolved)
---------------------------------------

With the earlier overflow rule a request at a full count of 256 (``L`` = 2,
``M`` = 254) was counted, and a further spill wrapped the 8-bit field to 0.
The earlier model's ``scheduler_pipeline_full`` run found this in 66,058
states. The specification, section 3.1, now decides by ``M`` as the spill
reads it. At 252 or less it adds 2, at 253 or 254 it adds 1 and counts one
overflow, and at 255 it leaves ``M`` and counts two. In the
``scheduler_pipeline`` run (4,822,650 states, 252 seconds), flow 0 is sent
requests at any count and spills meet all three cases. No field wraps, no
request is discarded below the full count, no count exceeds 258, and grants
plus overflows equal the requests presented. The finding is resolved by the
new rule.

A testbench run still follows from it. It sets ``THROTTLE`` to 0 so that
no grant is issued, sends 258 requests for one flow, restores ``THROTTLE``
and checks the grants and ``REQUEST_OVERFLOWS``. By the table of the
specification, section 3.1, the 257th request raises ``L`` to 3 and the
258th spills at ``M`` = 254, so the run expects 257 grants and
``REQUEST_OVERFLOWS`` = 1. This figure is derived from the table and has not
been run.

6.2 A flow starved by another queue of its source
-------------------------------------------------

A flow whose source stands one grant below its threshold can be passed over
for ever. The run below was made with the earlier model and has not been
repeated. The ``scheduler_pipeline_starve`` run finds a loop of four cycles
with one refill entry per port, in which flow (0, 0) holds six requests and
is never granted. The state after cycle 32 equals the state after cycle 28,
so the loop repeats without end. The following table gives one turn of the
loop. Source 0 has one grant left at its start.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Inputs and grant
     - G1
   * - 28
     - arrival for source 1
     - picks (0, 1), the turn of queue 1
   * - 29
     - G2 grants (0, 1), so source 0 reaches its threshold. Request for
       (0, 1), arrival for source 0.
     - masks source 0 and picks (1, 0), the turn of queue 0
   * - 30
     - G2 grants (1, 0) and posts its refill, which fills the queue. Slot
       free.
     - picks nothing, G2's post fills the refill queue
   * - 31
     - request for (1, 0), which cancels the refill. Slot free.
     - picks nothing, the refill queue was full
   * - 32
     - arrival for source 1
     - picks (0, 1) again

The mask is the specification's (section 3.3), and the round-robin pointer
of queue 0 stays at source 0, but the turn of queue 0 always comes in the
cycle in which G2 takes the last grant of source 0 for queue 1. The cause is
the phase of the arrivals against the queue round-robin, so the loop needs
arrivals timed to the cycle. It was not found with two refill entries within
30 cycles. No statement of the Gerenuk-ROB interface is broken, because a
throttled flow is not eligible, but no wait bound holds for a flow whose
source runs one grant below ``THROTTLE``.

The testbench run that follows from it sets ``THROTTLE`` to 1, sends
requests for flows (0, A), (1, A) and (0, B) of two queues of one slice, and
times the cells of source 0 so that each arrival report lands in the cycle
before the turn of queue B. It checks whether flow (0, A) is granted within
a stated number of cycles. A fix, if one is wanted, belongs in the
specification.

6.3 Editorial
-------------

The Gerenuk-ROB interface, section 9, refers to section 10 of the
specification for the exact count, which does not exist. Section 3.1 holds
the rule.

7. Mutants
==========

``make -C model mutants`` builds one copy of a model per mutant, with one
piece of text replaced, and expects the named check to stop it. The
following table gives the mutants.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Mutant
     - Change
     - Stopped by
   * - ``grant_any_slot``
     - grant a slot whether free or not
     - slot granted while it has an owner
   * - ``quiet_time_short``
     - ``rob_ready`` rises with stale cells in the fabric
     - cell written into a slot not reserved for it
   * - ``receiver_keeps_credits``
     - the receiver keeps its returned credits across the reset
     - deadlock
   * - ``receiver_keeps_credits_live``
     - as above, with rumur's deadlock check off
     - traffic drains (liveness)
   * - ``receiver_ignores_held``
     - the receiver returns credits for places that hold cells
     - egress cell finds no free place
   * - ``free_not_applied``
     - the scheduler ignores a slot free
     - slot free exactly when idle
   * - ``order_reversed``
     - the second grant of a queue is linked ahead of the first
     - cell left out of grant order
   * - ``payload_queue_lost``
     - the payload's queue is not stored
     - cell left on another queue
   * - ``request_lost``
     - a second request of a flow is not counted
     - requests conserved
   * - ``no_flow_mask``
     - G1 does not mask the flow G2 takes
     - grant to a flow with L = 0
   * - ``no_slot_mask``
     - G1 does not mask the last free slot
     - G2 finds no free slot
   * - ``no_cap_mask``
     - G1 does not mask the last slot under the cap
     - queue above its slot cap
   * - ``no_throttle_mask``
     - G1 does not mask a source reaching its threshold
     - source above its throttle
   * - ``no_post_count``
     - the refill-entry mask ignores G2's post (one entry)
     - posted refill finds the queue full
   * - ``no_cancel_waiting``
     - a request does not cancel a waiting refill (three entries)
     - refill raises L above 3
   * - ``no_drop_at_write``
     - a request does not drop a refill in its write stage
     - refill raises L above 3
   * - ``no_drop_at_read``
     - a request does not drop a refill issued in its cycle
     - refill raises L above 3
   * - ``no_cancel_post``
     - a request does not cancel G2's post of the same cycle
     - refill raises L above 3
   * - ``post_at_two``
     - an early refill is posted when ``L`` falls to 2, not to 1
     - refill raises L above 3
   * - ``post_while_pending``
     - a refill is posted while one of the flow waits or is in flight
     - refill reads a row with H low
   * - ``post_on_row_flag``
     - a refill is posted on the row's flag, not the flow's field
     - refill reads a row with H low
   * - ``refill_clears_h``
     - a refill always clears ``H``
     - count equals ungranted requests
   * - ``spill_reads_empty``
     - a first spill reads the macro
     - read of an undefined value
   * - ``source_priority``
     - queue 0 always prefers source 1
     - watched flow passed over
   * - ``refill_starved``
     - a refill reads only in cycles without a request
     - either progress check
   * - ``post_twice``
     - G2 posts its refill twice
     - refill queue holds one entry per flow
   * - ``free_bit_lost``
     - a free does not set the slot's bit
     - slot bits match the slices
   * - ``flag_from_own_field``
     - a refill sets ``H`` from its own field, not from the row
     - count equals ungranted requests
   * - ``overflow_not_counted``
     - a spill's overflows are not reported
     - count equals ungranted requests
   * - ``discard_below_full``
     - a spill that finds ``M`` at 252 or less counts an overflow
     - request discarded below the full count
   * - ``single_overflow_at_top``
     - a spill that finds ``M`` = 255 counts one overflow
     - M never wraps

The following table gives the results of the scheduler mutant runs of
``make -C model mutants`` beside the partitions' layout runs on this
machine (run model-2), with two threads and a limit of 600 seconds, and
with four threads for the seven mutants whose check or expected message
changed with the early refill. Each was stopped by the named check. With
two refill entries, ``no_cancel_waiting`` survived (4,192,340 states, 409
seconds, no error): an early refill is posted there only into an empty
queue and issues in the next cycle, so no request can find it waiting. It
runs with three entries, where an early refill can wait behind another.
The nine mutants of the message model were run in the same call and each
was stopped by its check, ``receiver_keeps_credits_live`` after 300
seconds and 4,764,535 states.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mutant
     - Result
     - States
     - Seconds
   * - ``no_flow_mask``
     - stopped
     - 329
     - 0
   * - ``no_slot_mask``
     - stopped
     - 9,098
     - 0
   * - ``no_cap_mask``
     - stopped
     - 311
     - 0
   * - ``no_throttle_mask``
     - stopped
     - 540
     - 0
   * - ``no_post_count``
     - stopped
     - 1,286,696
     - 170
   * - ``no_cancel_waiting``
     - stopped
     - 2,669,712
     - 232
   * - ``no_drop_at_write``
     - stopped
     - 54,074
     - 2
   * - ``no_drop_at_read``
     - stopped
     - 49,264
     - 2
   * - ``no_cancel_post``
     - stopped
     - 56,268
     - 2
   * - ``post_at_two``
     - stopped
     - 103,412
     - 11
   * - ``post_while_pending``
     - stopped
     - 111,346
     - 5
   * - ``post_on_row_flag``
     - stopped
     - 114,659
     - 5
   * - ``refill_clears_h``
     - stopped
     - 278,676
     - 30
   * - ``spill_reads_empty``
     - stopped
     - 2,409
     - 0
   * - ``source_priority``
     - stopped
     - 192,235
     - 17
   * - ``refill_starved``
     - stopped
     - 3,235,455
     - 459
   * - ``post_twice``
     - stopped
     - 3,375
     - 0
   * - ``free_bit_lost``
     - stopped
     - 43
     - 0
   * - ``flag_from_own_field``
     - stopped
     - 430,465
     - 51
   * - ``overflow_not_counted``
     - stopped
     - 15,797
     - 1
   * - ``discard_below_full``
     - stopped
     - 102,402
     - 8
   * - ``single_overflow_at_top``
     - stopped
     - 284,908
     - 27

A refill in flight is posted by a grant that left ``L`` at 0 or 1, and
any request cancels it. A grant of the flow can then only take ``L`` to
0, which posts nothing while the refill is pending, as ``post_while_pending``
shows. The mutant ``refill_starved`` is accepted when either progress
check stops it.

The following checks were not seen to fail on a bad input, because no
mutant reaches them before another check stops it. In the message model they
are the assertions on two grants of one slot, two cells for one grant, a
free of a free slot, a credit beyond the receiver's places, an egress cell
without a credit, a grant without a request, a grant or cell dropped after
the reset and a cell from before the reset leaving, and the invariants on
queue lists, on grants and cells in flight, and on one holder per grant. In
the pipeline model they are the assertions on a spill meeting a refill, a
refill that finds its field empty or takes from a row with ``H`` low, a
refill that finds ``L`` above 1, a free of a free slot and a read meeting
a write of its own flow, and the invariant on the largest count.

The forwarding of section 3.2 of the specification is modelled by applying
the write before the read in the same cycle. There is no separate path to
remove, so no mutant of it is listed. The cover point on a read that meets
the write of the other flow of its row shows that the case occurs.

On the pipeline model with the spill queue (run model-6, ``make -C model
-j 3 mutants`` at two threads and 300 seconds, the three that ran out of
time again at three threads and 1,200 seconds), 30 of the 31 mutants are
stopped by their checks. ``no_post_count`` survives: its search ends
after 7,005,455 states and 1,190 seconds with no check failed, only the
cover point "refill head waits for a queued spill of its flow" missed.
With one refill entry and flow 0 held at seven requests, no post meets a
full queue while G1 leaves the port open. The model no longer checks the
mask that counts G2's post, and that survivor has no better test yet.

8. Commands
===========

The following table lists the commands. A model run that times out,
crashes or leaves no summary in its log counts as a failure.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Action
   * - ``make -C model``
     - the two runs of ``make model``, the message model limited to 300
       seconds and the pipeline model to 900. With the spill queue the
       pipeline run does not finish within its limit (section 5.1).
   * - ``make -C model extra``
     - the runs that watch flows 1 and 2, and the two runs with one grant
       left below the threshold
   * - ``make -C model mutants``
     - every mutant of section 7
   * - ``make -C model ../build/model/scheduler_pipeline.result
       SETTINGS="STALL_LIMIT=5"``
     - one run with model constants changed. A name that the model does
       not define fails the run.
   * - ``make -C model ../build/model/scheduler_pipeline.result
       scheduler_pipeline.timeout=1800``
     - the pipeline run with a longer limit
   * - ``make -C model ../build/model/mutant_NAME.result
       NAME.model=scheduler_pipeline 'NAME.from=TEXT' 'NAME.to=TEXT'
       'NAME.expect=MESSAGE'``
     - one mutant given on the command line. For
       ``refill_ignores_spill_queue`` the text
       ``| spill_queued(refill_queue.entry[0]));`` becomes ``);``, and for
       ``post_ignores_spill_queue`` the text ``| spill_writing(take_flow) |
       spill_queued(take_flow))`` becomes ``| spill_writing(take_flow))``.
