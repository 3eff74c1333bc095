Clock latency of the top
========================

The Machias-EXP specification (Clocking) allows the top at most 300 ps from
the ``clk`` port to each engine's ``clk`` pin and 20 ps of spread between the
eight pins. With the tree builder's own slew aim and the clock on M4 to M7
the tree came to 11 to 13 levels and 345 to 352 ps on the preliminary views
(Top layout log excerpts, Clock latency).

The libraries' aim of 33 ps at SS is tighter than needed: the kit's limit is
60 ps at TT, about 80 ps at SS. An aim of 55 ps (``-max_slew 55``) took the
tree from 11 to 13 levels down to 7 or 8. Routing the clock on M6 and M7
only, as the specification's clocking plan has it, took the rest, because
the tree builder prices its trunks by the layers that they will be routed
on, and M7 has two thirds of M5's resistance.

.. list-table::
   :header-rows: 1

   * - Run (preliminary engine views)
     - Slew aim
     - Clock layers
     - Levels
     - Latency
   * - stock aim
     - 32.6 ps
     - M4 to M7
     - 11 to 13
     - 345 to 352 ps
   * - relaxed aim
     - 55 ps
     - M4 to M7
     - 7 to 8
     - 315 to 327 ps
   * - relaxed aim, upper layers
     - 55 ps
     - M6, M7
     - 6 to 8
     - 282 to 307 ps

With the engine's routed views the engine pins carry 225 to 253 ps of
insertion delay (``max_clock_tree_path``), and the tree now reaches the
engine pins at 190 to 234 ps and the top's own registers at up to 488 ps,
so that both levels' registers are clocked together. The check
``scripts/top_clock_check.tcl`` holds the routed top to these budgets on the
extracted wires.
