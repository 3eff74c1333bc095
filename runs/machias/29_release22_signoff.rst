Release 2.2: the clean sign-off
===============================

One ``make signoff SIGNOFF_FLAGS=--record`` of commit d09312b ran in a fresh
clone with an empty build folder and ``HOME`` unset. It rebuilt both levels
once, ran the whole sign-off of ``lookup_engine`` and ``lookup_engine-g1125``
beside the top's build, then of ``machias`` and ``machias-g1125``, and every
project check, with flat timing at 941 and 888 ps. The figures were recorded
into ``runs/signoff.csv``. Every figure rests on the typical-only SRAM views
and is an estimate.

Steps (``build/checks``)::

    engine-build     pass    61 s
    top-build        pass   456 s
    engine           pass  1106 s
    engine-g1125     pass   894 s
    top              pass  2489 s
    top-g1125        pass  1736 s
    engine-vt        pass     1 s
    engine-final-vt  pass     2 s
    engine-check     pass     3 s
    engine-scan      pass     2 s
    engine-layers    pass     4 s
    top-check        pass     5 s
    top-scan         pass     5 s
    top-final-vt     pass    10 s
    top-clocks       pass    57 s
    sim              pass    83 s
    xcheck-netlists  pass     9 s
    engine-slots     pass     2 s
    ring-node        pass     1 s
    flat-timing      pass    98 s
    20 passed, 0 failed
    rc=0 seconds=5563

Verdicts: ``lookup_engine`` PASS, ``lookup_engine-g1125`` PASS, ``machias``
PASS, ``machias-g1125`` PASS.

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
     - +87.4 ps
     - +34.4 ps
     - +55.0 ps
     - +2.0 ps
   * - Hold at FF
     - +9.0 ps
     - +9.0 ps
     - +7.0 ps
     - +7.0 ps
   * - Power at TT on the workload
     - 32.94 mW
     - 34.86 mW
     - 272.38 mW
     - 288.22 mW
   * - Static IR drop, worse rail
     - 0.68%
     - 0.72%
     - 1.41%
     - 1.50%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - the same
     - 29 of 30, 17 of 20
     - the same

Flat timing (``build/handoff/flat/summary.txt``, both levels' sign-off
extractions)::

    941 flat SS func: whole flat SS func setup 57.0 hold 23.6
    941 flat FF func: whole flat FF func setup 262.9 hold 7.0
    888 flat SS func: crossing offers       max       4.0 min      77.2
    888 flat SS func: crossing grants       max      59.5 min     175.2
    888 flat SS func: whole flat SS func setup 4.0 hold 23.6
    888 flat FF func: whole flat FF func setup 209.9 hold 7.0

The top's mutant run held only ``scan_en``, so ``test_mode`` was free in
equivalence and mutants; equivalence passed with it free. The survivors were
the top's 19, 90, 100 and 107 and the engine's 20 and 25 (README, Open). The
top's 95 (a second reset round in an engine's node) and 97 (the top node's
``clk`` end deaf to the ``clk`` domain's reset) had survived the run before the
bench's last change, and were caught here. The bench took 41 s in the top's
run, over the command's advice of 40 s.

The release bars were then applied to ``lookup_engine`` and ``machias`` on the
same build, with ``runs/signoff.csv`` as recorded above (commit 3a157bf). A
first engine run against the file of release 2.1 failed ``record`` alone
(wire length 320,390 um against 334,660 um recorded), as it should; with the
new file both ended in ``SIGNOFF PASS`` (engine 29 passed, top 30 passed). The
grade's two configurations were not run with the release bars.

Repeat on the replacement machine
---------------------------------

On a replacement machine of the same size (15 cores), ``make signoff``
without ``--record`` ran in the checkout of commit 378a3b4, whose RTL,
constraints, flow and testbench are those of d09312b, with ``build/`` linked
to a new empty folder under ``/var/cache`` and ``HOME`` unset. It rebuilt both
levels and passed 20 of 20 steps in 177 minutes of wall time (the machine is
slower: ``.ci/run`` took 1,679 s here against 1,312 s before). All four
configurations ended in ``SIGNOFF PASS``, and every figure that
``runs/signoff.csv`` records was equal to the recorded value (slack, power,
cells, areas, wire length, endpoints, bench cycles), as were the mutant
counts and the flat timing summary above.
