.. ===========================================================================
.. scheduler-b0-3.rst : scheduler B0 routed in its guides (not finished)
.. ===========================================================================

=============================================================================
Run scheduler-b0-3: scheduler B0 with every route in the guides (not finished)
=============================================================================

``make b0-rob_scheduler SCHEDULER_JOBS=5`` from 04:24 on A0 run
scheduler-15, commit d4d9f8c (``B0_ROUTE=guides`` for the scheduler),
beside the top's ECO and sign-offs and two slice B0 runs. Figures read
from its logs while it ran; its last round's route was still running
when this record was written, and no sign-off ran.

.. code-block:: text

   [INFO FLW-0980] Before, extracted: setup 7.1 ps, hold -1.8 ps
   [INFO RSZ-0032] Inserted 131 hold buffers.
   [INFO RSZ-0034] Found 919 slew violations.
   [INFO RSZ-0038] Inserted 1077 buffers in 765 nets.
   [INFO FLW-0980] After the repairs, before routing: setup -64.9 ps, hold 4.0 ps
   [INFO FLW-0983] ECO: 0 clock buffers added, 0 outputs without timing arcs buffered, 1318 cells new, moved or resized
   [INFO FLW-0980] After, extracted: setup -55.2 ps, hold -6.5 ps
   [INFO FLW-0985] ECO touch-up round: 294 slew misses, setup missed, hold missed
   [INFO FLW-0987] ECO touch-up round: 265 cells new or changed, 492 nets routed again
   [INFO FLW-0980] Routed, extracted: setup -32.2 ps, hold -1.9 ps
   [INFO FLW-0985] ECO touch-up round: 109 slew misses, setup missed, hold missed
   [INFO FLW-0987] ECO touch-up round: 107 cells new or changed, 188 nets routed again

Routes in the guides: 16,456 to 0 in seven passes (first round), 16,226
to 0 in seven (touch-up round), about 15 to 20 minutes a pass at 5
threads on a loaded machine. With the untouched nets' extraction read
over the estimates, the first repair found 919 slew misses (run
scheduler-b0-2 repaired on estimates alone, and its route left 1,201);
setup repair with registers frozen left -64.9 ps on
estimates. The touch-up round's repair read +4.7 ps on its estimates
(51 cells resized), and its route read -32.2 ps: the new nets' placement
estimates read setup about 37 ps better than their routes.

Open: whether the last round ends with setup and slew met; the slew
repair on the scheduler's critical paths costs more setup than the
frozen setup repair (sizes, Vt and buffers only) wins back.
