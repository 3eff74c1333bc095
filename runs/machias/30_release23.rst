Release 2.3: the ring reset round during the reset, layouts and sign-off
========================================================================

Release 2.2's ring node served the first access after a ring reset only
from its own eighth ``ring_clk`` edge after the release: its ring end held
``ring_ack`` low while its reset lasted, and its ``clk`` end held
``clk_hold`` up while ``xing_rst_n``, which follows ``ring_rst_n``, was low,
so the round that clears the crossing began only after the release. Release
2.3 lets the round run while the reset lasts (commit 5ef98f2; plan, Resets).

The mend against the benches
----------------------------

Each bench got a test of the first access at the third edge after a ring
reset alone (commits fecc11e and 1576854): the top bench's ring test reads
``NODE_INFO`` of every node twice after ``ring_rst_n`` low for 30 to 60 clk
cycles from a random phase, its header sampled by the ring input at the third
edge, and once more at nodes 0 to 4 after 24 ns; the engine bench's ring test
does so 12 times on its node, every third reset 24 ns long; the ring node
bench starts with 24 such accesses at 941 and 888 ps, every fourth 24 ns.

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 2.2's RTL
     - Release 2.3's RTL
   * - Top, run ``ring``
     - fails: no answer from nodes 0 to 4 (10 reads); nodes 5 to 8, which
       sample the header at their eighth edge or later, answer
     - passes
   * - Engine, test ``ring``
     - fails: 0 of 12 answered
     - passes, 12 of 12
   * - Ring node stress bench, seeds 1 to 3
     - fails: 0 of 24 answered
     - passes, 24 of 24; 30,000 random accesses under random resets of both
       domains also pass on seeds 1 to 27 (before the 24 ns case was added)

The serve table (``make ring-node-serve``, 40 tries of every edge from the
third to the fourteenth at each length, random phases, 4 ns ``ring_clk``)
gives the latest edge after the release at which an access was dropped:

.. list-table::
   :header-rows: 1

   * - Reset, low for
     - 0.5 ns
     - 4 ns
     - 10 ns
     - 16 ns
     - 20 ns
     - 20.5 ns and more
   * - ``ring_rst_n`` alone, clk 941 ps
     - 8
     - 7
     - 5
     - 4
     - 3
     - none
   * - ``ring_rst_n`` alone, clk 888 ps
     - 8
     - 6
     - 5
     - 4
     - 3
     - none
   * - ``rst_n`` alone, or both, either clk
     - 8
     - 6 or 7
     - 6
     - 6
     - 6
     - 6

On release 2.2's RTL the table (12 tries) gave 7 for ``ring_rst_n`` of any
length from 5 ns. The interface manual states the third edge after a ring
reset of 24 ns or more and keeps the twelfth for the other cases.

Mutants of the new terms, applied by hand to the engine's node: ``clk_served``
stuck at 0 and ``clk_hold`` stuck at 0 in the pending term fail the engine
bench's ring test (0 of 12) and the ring node bench; ``!xing_rst_n`` stuck at
0 in ``clk_reset_open`` (only ``ring_need`` starts a round) passed both until
the 24 ns case was added, and fails both since (4 of 12, 6 of 24). The serve
table of that change drops accesses at the third edge after resets of 24 and
26 ns.

Layouts
-------

Both levels were built with release 2.2's flow in a clone of 5ef98f2 with an
empty build folder. The engine's sign-off failed its crossings check: the
scan stitch had left ``u_ring_node.u_ack_sync.meta`` at the end of chain 0,
driving ``scan_out[0]``, since the first stages of the ack and need
synchronizers ended the chain side by side and the stitch only swapped the
tail with the flop before it. The top, laid out against that engine, read
-6.25 ps in the flow at 888 ps, and its sign-off slack run at 888 ps missed by
1.9 ps on two offer paths from engine 0 into the arbiter, into LVT scan flops;
the engine's ``cons_fs_slot[1]`` had gained a hold buffer and 20 ps.

Commit 2ffb6f1 moves the last flop that is no first stage to the chain's end,
at both levels, and commit c64eb43 lets the top's ECO take a failing path's
capture register to SLVT. From the mended stitch the engine reads +30.08 ps
setup and +9.63 ps hold in the flow at 888 ps (release 2.2: +30.23 and
+9.17), and its crossings check passes; the top reads +5.51 and +8.40 ps
(release 2.2: -1.40 and +8.27), its ECO needed one round, for hold (shortfall
-19.8 to +0.4 ps), and setup at 888 ps was met before it, so the new SLVT
swap did not run. The sign-off's slack run of the top at 888 ps passed (36 of
36). CI's equivalence proof of the placed engine: EQUIVALENT.

The sign-off
------------

One ``make signoff SIGNOFF_FLAGS=--record`` of commit c64eb43 ran with
``HOME`` unset in the clone whose build folder held the layouts above, so it
rebuilt nothing. It ran the whole sign-off of ``lookup_engine`` and
``lookup_engine-g1125``, then of ``machias`` and ``machias-g1125``, and every
project check, with flat timing at 941 and 888 ps, while ``.ci/run`` of
commit 1576854 ran beside it (11 of 11 steps passed, 2,861 s). The figures
were recorded into ``runs/signoff.csv``. Every figure rests on the
typical-only SRAM views and is an estimate.

Steps (``build/checks``; the whole runs queue on one lock, so a run's time
includes its wait)::

    engine-build     pass     1 s
    top-build        pass     0 s
    engine           pass  2649 s
    top              pass  4568 s
    engine-g1125     pass  6285 s
    top-g1125        pass  3368 s
    engine-vt        pass     1 s
    engine-final-vt  pass     2 s
    engine-check     pass     4 s
    engine-scan      pass     4 s
    engine-layers    pass     8 s
    top-check        pass     7 s
    top-scan         pass    10 s
    top-final-vt     pass    24 s
    top-clocks       pass    82 s
    sim              pass   157 s
    xcheck-netlists  pass    18 s
    engine-slots     pass     2 s
    ring-node        pass     3 s
    flat-timing      pass   175 s
    20 passed, 0 failed
    real 209m45s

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
     - +64.7 ps
     - +11.7 ps
   * - Hold at FF
     - +9.4 ps
     - +9.4 ps
     - +8.0 ps
     - +8.0 ps
   * - Power at TT on the workload
     - 32.92 mW
     - 34.83 mW
     - 272.15 mW
     - 287.98 mW
   * - Static IR drop, worse rail
     - 0.65%
     - 0.69%
     - 1.41%
     - 1.50%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - the same
     - 29 of 30, 14 of 20
     - the same

Flat timing (``build/handoff/flat/summary.txt``, both levels' sign-off
extractions)::

    941 flat SS func: whole flat SS func setup 66.7 hold 22.7
    941 flat FF func: whole flat FF func setup 262.7 hold 8.1
    888 flat SS func: crossing offers       max      13.7 min     115.7
    888 flat SS func: crossing grants       max      71.4 min     245.5
    888 flat SS func: whole flat SS func setup 13.7 hold 22.7
    888 flat FF func: whole flat FF func setup 209.7 hold 8.1

The survivors were the engine's 25 and the top's 19, 90, 95, 96, 101, 102
and 109 (README, Open); the engine's 20 of release 2.2 was caught by the run
``resets``. The benches took 114 s in the engine's run and 98 s in the top's,
over the command's advice of 40 s, with CI running beside them. The whole runs
used the benches of c64eb43; commit 1576854 adds the 24 ns resets, and CI's
runs of both levels' bench, coverage and mutants passed with them (the same
survivors). The release bars were not applied.
