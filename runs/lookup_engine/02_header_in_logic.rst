Header memory inside the logic
==============================

The first upright floorplan put the header and node memories in the middle of
the spine side, at x = 61 to 69 um and 84 to 90 um. Placement timed well with
estimated wires, but global routing missed setup badly.

.. list-table::
   :header-rows: 1

   * - Header and node memories
     - Setup after the tree (ps)
     - Global route setup (ps)
     - Failing ends
     - Die above full routing
   * - Middle of the spine side
     - +8.4
     - -188.1
     - 149
     - 9.5%
   * - East channel, beside bank 2
     - +29.9
     - +20.3
     - 0
     - 0.5%

Cause
-----

136 of the 149 failing ends were read-back registers (``rb_entry``, ``rb_leaf``,
``rb_hit``). Their worst path runs from a syndrome register of slot 0 through the
correction logic and the read-back mux. All its cells lay within 40 um of each
other, but on both sides of the 42 um tall header memory, and its nets crossed
the macro five times. Routes had to go round it, and the tightest gcells (137%)
were at its lower end. The M6 band over the lower third leaves only M2 and M4
for east-west wires there, so the macro cut the logic in two.

Fix
---

The header and node memories moved into the east channel between banks 3
and 2, where placement had left the cells sparse, and the logic around the
consume pins is now one piece.
