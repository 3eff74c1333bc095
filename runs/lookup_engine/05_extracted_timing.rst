Routed timing read without the extraction
=========================================

The first run of the repair stage on the routed engine reported hold at FF of
-29.9 ps (TNS -2,597 ps), on write data pins of the fully specified banks, and
repaired it. The repair removed 370 buffers and resized 4,727 cells, and the
fill stage afterwards read -21.3 ps at the same pins.

Cause
-----

The extraction in both stages was run without handing its result to the timer,
so the timer went on with wires estimated from the placement, and the repair
warned that it was estimating them. Neither the misses nor the repair were
real.

Fix
---

The repair stage, the final stage and the timing views extract for the timer.
The next two routed layouts, which differ only in the band blockage, then met
both corners with no repair.

.. list-table::
   :header-rows: 1

   * - Timing of the routed engine
     - Setup SS (ps)
     - Hold FF (ps)
   * - Estimated from the placement, first layout
     - +52.2
     - -29.9
   * - Extracted, blockage 10 nm from the straps
     - +25.1
     - +9.7
   * - Extracted, blockage 72 nm from the straps (final)
     - +27.5
     - +6.9
