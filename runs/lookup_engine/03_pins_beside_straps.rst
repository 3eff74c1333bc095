Spine pins beside the M5 straps
===============================

With the macros settled, the detailed route fell from 718 to about 30
violations and stayed between 31 and 67 for six more passes. All but five were
M6 spacing and V5 cut faults at the spine-edge pins above the two wildcarded
banks (x below 33 um and above 118 um, y under 1 um), against the M6 band
blockage.

Cause
-----

The M5 supply straps stand every 2.7 um (at 2.64 + 2.7k um) and start 1 um
inside the spine edge. A pin on the strap's own track, or on the track next to
it, cannot continue north on M5. Elsewhere it steps down to M4, but above a
wildcarded bank M4 is the macro's obstruction, and the only way left was up to
M6, inside the top's band.

Fix
---

The floorplan places pins only on M5 tracks more than 0.15 um from a strap
centre and spreads each group evenly over the tracks that are left.

.. list-table::
   :header-rows: 1

   * - Pins
     - Detailed route
     - Violations left
   * - On any M5 track
     - not converging after 12 passes
     - 31 to 67
   * - Clear of the straps
     - 41 s
     - 0
