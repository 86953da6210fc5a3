.. ===========================================================================
.. refill-early-1.rst : early refill for a few deep flows granted in turn
.. ===========================================================================

==============================================================================
Run refill-early-1: a refill posted while ``L`` is still 1
==============================================================================

1. Cause
========

The scheduler posted a refill only when a grant emptied the flow's local
count ``L``. From that grant until the refill wrote ``L``, five cycles at
the earliest, the flow was not eligible in G1. Four deep flows in four
queues, one in each slice, are granted in turn by the queue round-robin,
so each flow's turn comes every fourth cycle. Every second grant of a
flow emptied ``L``, its next turn came before the refill had landed, and
G1 found nothing to pick: eight grants, then a cycle without one.

2. Change
=========

``request_counter`` (commit 9df723d) also posts a refill when a grant
leaves ``L`` at 1, for a flow whose own map bit is high, while the port's
refill queue holds fewer than four entries (``room_early``, registered
beside ``room_one`` and ``room_two``). The queue entry keeps a level bit,
cleared by a grant of the flow while the refill waits or is in flight,
and the refill writes ``L`` = level + ``k``. Posts that empty ``L`` are
unchanged, so the one-port deep-flow and mixed-row loads keep their read
budget (design specification, section 3.1).

3. Results
==========

The bench was built with Verilator 5.046 in scratch copies of the tree,
with ``QUEUES_PER_SLICE`` 8 or 16, the scheduler's ``request_counter``
from commit be57008 (before) or 9df723d (after), and a scratch load: one
source (5) on port 0, one request per cycle in turn to queues 0, 15, 20
and 25 (at 16 queues per slice 0, 31, 36 and 49), 150 each, ``THROTTLE``
255, ``SLOT_CAP`` 0, then 32; grants counted over 400 cycles from 40
cycles after the first grant. The half-cycle variant adds 600 more
requests to the same flows after the first grant, sent on a random half
of the cycles. The following table gives grants per cycle at seed 1.

.. list-table::
   :header-rows: 1

   * - Load
     - Queues per slice
     - Before (be57008)
     - After (9df723d)
   * - four deep flows, backlog drains
     - 8
     - 0.8875, fail
     - 1.0000
   * - four deep flows, backlog drains
     - 16
     - 0.8875, fail
     - 1.0000
   * - four deep flows, requests on half the cycles
     - 8
     - 0.9875, fail
     - 1.0000
   * - ``one_port_deep`` (alone), seeds 1 and 2
     - 8
     - not run
     - 1.0000
   * - ``one_port_mixed`` (alone), seeds 1 and 2
     - 8
     - not run
     - 1.0000
   * - ``one_port_deep`` and ``one_port_mixed`` (alone), seed 1
     - 16
     - not run
     - 1.0000

On the RTL after the change, ``burst`` (every window 1.0000),
``refill``, ``workload`` (3.9980 beats per cycle) and ``short_reset``
passed at 8 queues per slice, seed 1. The pipeline model passes with the
early post as a free choice (models document, section 5, run model-2).

4. Not checked
==============

The read budget of early refills is not proved. They are bounded by the
queue fill at which they stop, and the rate loads above and the bench's
regular runs are the only evidence that they cost no grant.
