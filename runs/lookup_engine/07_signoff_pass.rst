Engine signed off
=================

The engine's third whole run, on the layout of its second routed run (record
06) and the testbench with the checks of the mutant closure, ended in
``SIGNOFF PASS``. The run before it had passed every check too, but ended in
FAIL only because two rows of the open list (mutants and record) no longer
covered any failure; that run wrote the figures into ``signoff.csv``, and the
rows were removed. Lines of the report:

::

    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, hold at FF
     - +22.2 ps, +9.3 ps
   * - Static drop (limit 1.0%)
     - 0.71%
   * - Power
     - 32.4 mW, 26.7 mW of it in the SRAMs
   * - Clock latency, skew, port skew
     - 188.6 ps, 16.3 ps, 8.9 ps
   * - Utilization
     - 54.8%
   * - Mutants, all and control
     - 27 of 30 (90%), 19 of 20 (95%)
   * - Lines, branches
     - 100%, 98.6%
   * - DRC
     - 0 on the windows the deck drew

The drc check ran the kit's deck on 52 of the engine's 256 windows, as the
command draws them; the router's own check of the whole final layout reads 0
violations. Timing, power and drop rest on the SRAMs' typical-only views and
are estimates.
