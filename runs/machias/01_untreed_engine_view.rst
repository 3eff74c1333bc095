Clock tree against the placed engine's view
===========================================

The first clock tree of the top was built against the engine's preliminary
timing view, written from the placed engine before its own tree. That view
puts the clock pins of all the engine's registers on its ``clk`` pin, so each
of the eight sinks weighed 1,338 fF. The tree builder drove them with long
chains and delayed the top's registers to match: 37 levels, 819 to 917 ps
of latency and 1,451 ps of clock slew at a register (Top layout log
excerpts, Untreed engine view).

The routed engine's ``clk`` pin drives one root buffer. The top now reads a
copy of each engine view in which a ``clk`` pin of over 100 fF takes the input
capacitance of a BUFx12f (2.34 fF); a view of an engine with its tree is
copied unchanged. The copy is made by ``scripts/engine_clock_view.tcl``.

.. list-table::
   :header-rows: 1

   * - Run
     - Engine clk pin
     - Tree latency
     - Skew
     - Worst clock slew at a register
     - Levels
   * - untreed view
     - 1,338 fF
     - 819 to 917 ps
     - 98 ps
     - 1,451 ps
     - 37
   * - view copy
     - 2.34 fF
     - 263 to 277 ps
     - 14 ps
     - 38 ps
     - 7

Both runs rest on the preliminary engine views, so their figures are
estimates. The copy has no effect on the final views, whose ``clk`` pin is
8.8 fF.
