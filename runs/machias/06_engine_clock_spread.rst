Spread of the clock at the engines
==================================

On the engine's routed views the tree balanced each engine's registers
against the top's own, but the engine pins themselves arrived far apart, the
far ones latest. ``scripts/top_clock_check.tcl`` on the routed, extracted top
(SS, late, derate included):

::

    pass: clk port to engine clk pins 196.8 to 256.3 ps (at most 300)
    FAIL: spread at the eight engine clk pins 59.5 ps (at most 20)

Engines 0 and 4, next to the west pins, came at 197 ps and engines 3 and 7 at
256 ps. After the tree the clock stage now puts a BUFx4f in front of the
earliest engine pin, one at a time, until the eight lie within 10 ps on the
placement's estimate. On the routed top the check then passes:

::

    pass: clk port to engine clk pins 229.3 to 247.4 ps (at most 300)
    pass: spread at the eight engine clk pins 18.2 ps (at most 20)
    pass: engine insertion delay 231.3 ps from its view (at most 250)
    pass: clk port to any register 490.2 ps (top 490.2, engines 478.7; at most 550)

.. list-table::
   :header-rows: 1

   * - Run (engine's routed views)
     - Engine pins
     - Spread
     - Setup WNS after fill
     - Setup TNS
     - Hold WNS
   * - tree as built
     - 197 to 256 ps
     - 59.5 ps
     - -1.6 ps
     - -4 ps
     - +8.2 ps
   * - early pins delayed
     - 229 to 247 ps
     - 18.2 ps
     - -28.9 ps
     - -599 ps
     - +8.9 ps

The balance cost setup slack. The worst paths did not change: ``rst_n``
through engine 7 to ``pipe7_req_ready`` (-28.9 ps), which no clock touches
and which differs only by the repair's draw, and the consume arbiter's early
consumed-bit reads (-21 ps), whose launch and capture clocks now share less
of the deeper tree, so the 5% derate costs more.
