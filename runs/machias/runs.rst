Runs of the top
===============

Figures are the flow's own, in func mode on the router's extraction: setup
at SS, hold over SS and FF. Global-route overflow is counted against the
real tracks; every run exceeded the 25% adjusted capacity in places but
left free tracks on every edge. Area is the design area with the eight
engines (182,891 um2 of it). Every run rests on the engine's views of the
day and the typical-only SRAM views, so all figures are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine views
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router violations
     - Area (um2)
     - Record
   * - untreed clock pin
     - placed engine
     - clock tree
     - -112.5 ps
     - -2,521 ps
     -
     -
     -
     -
     - 01
   * - clock view copy
     - placed engine
     - detailed route
     - -50.8 ps (global route)
     - -204 ps
     - +9.0 ps
     - 0
     - 3,096
     -
     - 02
   * - abstract clipped
     - placed engine
     - detailed route
     -
     -
     -
     - 0
     - 2
     -
     - 03
   * - core inset, tree as built
     - first routed engine
     - fill
     - -1.6 ps
     - -4.0 ps
     - +8.2 ps
     - 0
     - 0
     - 188,774
     - 05
   * - engine pins balanced
     - first routed engine
     - fill
     - -28.9 ps
     - -599 ps
     - +8.9 ps
     - 0
     - 0
     -
     - 06
   * - long nets over 150 um on M6 and M7
     - second routed engine
     - fill
     - -80.3 ps
     - -2,317 ps
     - +6.3 ps
     - 0
     - 0
     - 188,774
     - 07
   * - every net over 60 um on M6 and M7
     - second routed engine
     - detailed route, stopped
     -
     -
     -
     - 0
     - 266,883 at pass 2
     -
     - 07
   * - long and late nets on M6 and M7
     - second routed engine
     - fill, GDS, sign-off
     - -2.65 ps
     - -2.65 ps
     - +6.1 ps
     - 0
     - 0
     - 188,988
     - 07, 08, 09

The first row's slack is the clock tree stage's last repair figure on
estimated wires (its report stopped on a script error), the second's is
from global route, and the third run was not timed on extracted wires.
