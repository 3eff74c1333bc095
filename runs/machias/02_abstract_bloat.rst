Shorts at the engines' pipe pins
================================

The first detailed route of the top ended with 3,096 violations, every one of
them at an engine's pipe edge (y = 5.4 um in the south row, 351.0 um in the
north row), 1,915 shorts on M6 and 1,160 on M5 among them (Top layout log
excerpts, Pipe pin shorts).

The engine's abstract bloats its obstructions 23 nm past the outline
(``RECT 0 -0.023 151.2 151.223`` on M1 to M5). The pipe pins are M5 stubs
at the outline, under the engine's own M6 supply strap and inside the M6
obstruction that covers all but the band, so the only way into them is an M5
wire from outside the engine, which the bloat shorts. The spine-edge pins
were reached from M6 in the band and showed no marker.

The top now reads a copy of the abstract with every obstruction clipped to
the 151.2 um outline (``scripts/engine_abstract.tcl``), and sign-off reads
the same copy. The next route ended with two markers, both the top's own
(see the record on the core outline).

.. list-table::
   :header-rows: 1

   * - Abstract
     - Router violations
   * - as written by the engine's flow
     - 3,096
   * - obstructions clipped to the outline
     - 2 (outside the die, M5 supply)

The engine's abstract should not need the copy: its obstructions can stop at
the outline. That change belongs to the engine's flow and is not made here.
