Supply shapes past the die edge
===============================

With the engine pins reachable, the route ended with two markers, both M5
supply metal 10 nm past the die at x = 639.8 um, one at each of the north and
south edges (Top layout log excerpts, Shapes past the die edge).

The core filled the whole die, so the rails of the outermost rows were
centred on the north and south die edges and reached 9 nm past them, and the
straps and via stacks that end on those rails followed. On the power-grid
database 235 M5, 236 M3, 237 M9 shapes and 710 vias crossed the die edge.

The core now starts one row (0.27 um) above the south edge and ends one row
below the north edge. The M8 strap offset, which counts from the core, moved
from 2.22 to 1.95 um, so the M8 straps stay on VDD at 2.7 + 5.4k um of the
die, over the engines' M6 straps. Each port strip keeps 19 rows instead of
20, against about 15 um2 of port buffers per pipe. The next route had no
marker.
