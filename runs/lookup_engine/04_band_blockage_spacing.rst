Band blockage against the M6 straps
===================================

The final design-rule check of the first clean route reported 36 faults, one
along each edge of the 18 M6 straps inside the band: first as shorts, where the
blockage boxes met the straps exactly, and with a 10 nm gap as metal spacing
faults.

Cause
-----

The band blockage fills the gaps between the supply straps from y = 0 to
50.4 um, and the checker treats it as metal. A strap is 0.288 um wide, and wide
M6 needs 0.072 um from other metal.

Fix
---

The blockage now stops 0.072 um short of each strap. A gap that narrow holds no
M6 wire (one would need 0.072 + 0.032 + 0.072 um), so the band stays closed to
the engine's signals, and the abstract still opens M6 from y = 0 to 50.4 um.

.. list-table::
   :header-rows: 1

   * - Gap to the straps
     - Check of the routed design
   * - 0
     - 36 shorts
   * - 10 nm
     - 36 spacing faults
   * - 72 nm
     - 0
