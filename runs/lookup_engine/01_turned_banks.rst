Turned banks have no pin access
===============================

The first detailed route of the engine, on the floorplan with fully specified
banks 1 and 3 turned a quarter turn along the pipe and spine edges, stopped
before its first pass. The router found no access point for 534 pins, every
signal pin of the two turned banks.

Cause
-----

Each SRAM has 0.024 um square pins on M4 along one long edge, inside an M4
obstruction that covers the whole macro. M4 runs east to west. On an upright
macro a wire on the pin's own M4 track enters the pin from outside. On a turned
macro the pin edge runs east to west, so the pin can only be reached by a via
from M5 or M3, and the via's M4 landing (0.046 um by 0.024 um) runs into the
macro's obstruction on either side. No legal access exists in any position of
the macro.

Fix
---

Every macro now stands upright. A 151.2 um side cannot hold two 84 um banks in
one column, so the four banks stand in four columns along the pipe edge: banks 0
and 2 at the west and east edges, banks 1 and 3 back to back in the middle, each
pair facing a 41 um channel. The wildcarded banks take the spine-side corners,
facing inward. The outline, the pins and the M6 band are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Banks turned
     - Pins without access
   * - Turned banks 1 and 3
     - 2
     - 534
   * - Upright banks
     - 0
     - 0

The plan's macro table and its remark on the turned banks' supply pins describe
the old floorplan and must follow this one.
