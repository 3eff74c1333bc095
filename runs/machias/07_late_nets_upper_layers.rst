Late nets on the upper layers
=============================

The engine's views of its second routed run (buffered ports, node memory straps)
moved two things at once. The engine's arc from ``rst_n`` to ``pipe_req_ready``
grew from 206 to 273 ps, and its clock insertion fell from 231 to 162 ps, so
the tree now reaches the engine pins at 277 to 287 ps. After routing and the
ECO the top missed setup by 80 ps at ``pipe7_req_ready`` and by 67 ps at the
consumed-bit candidate registers (Top layout log excerpts, Late nets).

Both families are long wires in the spine: ``rst_n`` from the west pins to
engines 3 and 7, about 500 um, and the update engine's split state and the
sweep to the consume arbiter at the centre, about 300 um. The router had put
them on M2 to M5, which the spine's own logic fills, while M7 carried 2% of
its tracks. The ECO could not move them, since a few cells at a time do not
change a wire's layer.

A hook of the global route stage (``tools/top_long_nets.tcl``) now holds the
nets that span over 150 um, and those over 40 um on the 400 worst late paths
of the placement, to M6 and M7: 194 nets. A first try that took every net
over 60 um (3,352 nets) started detailed routing with 772,260 violations,
625,229 of them shorts on M6, and was stopped.

.. list-table::
   :header-rows: 1

   * - Run (engine views of its second routed run)
     - Nets on M6 and M7
     - Global route WNS / TNS
     - Routed WNS / TNS
     - After ECO and fill
     - Hold
     - Router violations
   * - span over 150 um
     - 63
     - -118.7 / -4,523 ps
     - -80.7 / -2,252 ps
     - -80.3 / -2,317 ps
     - +6.3 ps
     - 0
   * - every net over 60 um
     - 3,352
     - -63.2 / -2,404 ps
     - stopped at 266,883
     -
     -
     -
   * - over 150 um, and over 40 um on late paths
     - 194
     - -44.5 / -78 ps
     - -2.6 / -2.6 ps
     - -2.7 / -2.7 ps
     - +6.1 ps
     - 0

The one path left is ``rst_n`` through engine 7 to ``pipe7_req_ready``, 2.7 ps
short of its 561 ps (one period less the 380 ps output budget), of which the
engine's arc takes 273 ps. All figures are the flow's own, func mode, on the
router's extraction.
