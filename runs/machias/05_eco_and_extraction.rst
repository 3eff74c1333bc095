Routed timing and the ECO stage
===============================

The first reports after detailed routing called ``extract_parasitics`` and
then timed the design, and showed 98 ps of setup slack. The router's timer
takes an extraction only once it is written and read back as SPEF, and
without one it estimates the wires from the placement (Top layout log
excerpts, Extraction and timing).

Every stage now writes its SPEF and reads it back before it reports or
repairs. Extraction also drops the router's patches from the database, so
each database is written before its extraction.

The first ECO called ``repair_timing -setup -hold`` on the whole routed
database. With setup met it still resized 18,170 cells, removed 4,813
buffers and left 22,311 nets to route again, which is a new layout, not an
ECO. The stage now repairs only the checks that fail, setup a few cells
at a time and without removing buffers, destroys the wires of the nets on every
cell that changed or moved, routes them again, and extracts once more, for
up to five rounds while the worst slack improves.

On the engine's routed views (func mode, extracted, SS for setup and both
corners for hold):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Nets routed again
     - Router violations
   * - detailed route
     - -43.2 ps
     - -902 ps
     - +8.3 ps
     -
     - 0
   * - ECO round 1
     - -7.7 ps
     - -55 ps
     - +8.4 ps
     - 855
     - 0
   * - ECO round 3
     - -1.1 ps
     - -1.3 ps
     - +8.1 ps
     - 34
     - 0
   * - fill
     - -1.6 ps
     - -4.0 ps
     - +8.2 ps
     -
     -

The last paths run from the update engine's split state to the consume
arbiter's early consumed-bit reads (``u_consume_arbiter.early[*]``), about
300 um of wire across the spine, and from ``rst_n`` through engine 7 to
``pipe7_req_ready``, whose 561 ps bound holds 400 ps of top wire and the
engine's 213 ps arc. Both figures rest on the engine's routed views, not yet
on its signed-off ones.
