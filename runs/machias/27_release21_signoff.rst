Release 2.1: the clean sign-off
===============================

One ``make signoff SIGNOFF_FLAGS=--record`` of commit 846d37d ran in a fresh
clone with an empty build folder and ``HOME`` unset. It rebuilt both levels
once, ran the whole sign-off of ``lookup_engine`` and ``lookup_engine-g1125``
beside the top's build, then of ``machias`` and ``machias-g1125``, and every
project check, with flat timing at 941 and 888 ps. The figures were recorded
into ``runs/signoff.csv``. The release-bar runs were not made in this session.
Every figure rests on the typical-only SRAM views and is an estimate.

Steps (``build/checks``)::

    engine-build     pass    94 s
    top-build        pass   440 s
    engine           pass   846 s
    top              fail  1691 s
        PASS  sdc          21 of 21 items passed, 1235 s
        PASS  mutants      2 of 2 items passed, 1607 s
        PASS  drc          3 of 3 items passed, 1686 s
        PASS  levels       1 of 1 items passed, 0 s
        PASS  goals        3 of 3 items passed, 0 s
    engine-g1125     pass  2438 s
    top-g1125        open  1722 s
    engine-vt        pass     0 s
    engine-final-vt  pass     1 s
    engine-check     pass     2 s
    engine-scan      pass     2 s
    engine-layers    pass     3 s
    top-check        pass     4 s
    top-scan         pass     5 s
    top-final-vt     pass     9 s
    top-clocks       pass    51 s
    sim              pass    61 s
    xcheck-netlists  pass     9 s
    engine-slots     pass     1 s
    flat-timing      pass    89 s
    18 passed, 1 failed
    rc=2 seconds=5256

Verdicts: ``lookup_engine`` PASS, ``lookup_engine-g1125`` PASS, ``machias`` FAIL, ``machias-g1125`` FAIL.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lookup_engine``
     - ``lookup_engine-g1125``
     - ``machias``
     - ``machias-g1125``
   * - Period
     - 941 ps
     - 888 ps
     - 941 ps
     - 888 ps
   * - Setup at SS
     - +68.5 ps
     - +15.5 ps
     - +57.2 ps
     - +4.2 ps
   * - Hold at FF
     - +10.0 ps
     - +10.0 ps
     - +8.5 ps
     - +8.5 ps
   * - Power at TT on the workload
     - 32.84 mW
     - 34.75 mW
     - 271.47 mW
     - 287.25 mW
   * - Static IR drop
     - 0.80%
     - 0.84%
     - 1.41%
     - 1.49%

Flat timing (``build/handoff/flat/summary.txt``, both levels' sign-off
extractions)::

    engine: the engine's sign-off netlist and extracted parasitics
    top: the top's sign-off netlist and extracted parasitics
    941 flat SS func: crossing offers       max      58.8 min      74.5
    941 flat SS func: crossing grants       max      95.0 min     180.3
    941 flat SS func: whole flat SS func setup 58.8 hold 24.4
    941 flat FF func: crossing offers       max     392.8 min      40.1
    941 flat FF func: crossing grants       max     439.1 min      97.6
    941 flat FF func: whole flat FF func setup 243.6 hold 8.4
    888 flat SS func: crossing offers       max       5.8 min      74.5
    888 flat SS func: crossing grants       max      42.0 min     180.3
    888 flat SS func: whole flat SS func setup 5.8 hold 24.4
    888 flat FF func: crossing offers       max     339.8 min      40.1
    888 flat FF func: crossing grants       max     386.1 min      97.6
    888 flat FF func: whole flat FF func setup 190.6 hold 8.4

The top fails ``clocks``: its clock slew at TT reaches 61.3 ps at 17
decision-register clock pins behind the skew plan's LVT BUFx2 buffers, against
60 ps. Its gate-level run of the synthesized netlist from random start 3 is
open (``signoff/pending``, README Open); the routed netlist passes every start.
