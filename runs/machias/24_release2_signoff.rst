Release 2.0: the clean sign-off
===============================

Release 2.0 was signed off from commit 86927a9 in a fresh clone with an empty
build folder and ``HOME`` unset: ``make signoff SIGNOFF_FLAGS=--record``
rebuilt the engine and the top from RTL to GDS with their hand-off views, ran
the whole sign-off of ``lookup_engine`` and ``machias`` and the project's own
checks. 17 of 17 steps passed in 2,588 s (43 minutes), and both levels ended
in ``SIGNOFF PASS``. The figures rest on the SRAMs' typical-only views, and
the top's on the engine's views as well, so they are estimates.

::

    engine-build     pass    73 s
    top-build        pass   391 s
    engine           pass   777 s
    top              pass  1633 s
    ...
    xcheck-netlists  pass     8 s
    engine-slots     pass     1 s
    flat-timing      pass    38 s
    17 passed, 0 failed

    SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS machias: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (ECO 2 on release 1.1)
     - Release 2.0
   * - Engine setup, SS
     - +21.1 ps
     - +25.5 ps
   * - Engine hold, FF
     - +9.3 ps
     - +9.5 ps
   * - Top setup, SS
     - +7.5 ps
     - +24.3 ps, ``u_consume_arbiter.mark_leaf[29]`` to ``early[27]``
   * - Top hold, FF, both modes
     - +6.2 ps (a new scan link of ECO 2)
     - +7.9 ps, ``scan_in[2]`` to ``ring_out_data[3]`` (scan input)
   * - Flat setup, SS
     - +1.2 ps (``u_update_engine.cut_position[0]``, from the read-back
       register)
     - +9.3 ps
   * - Flat hold, FF
     - +6.6 ps
     - +9.2 ps
   * - Static IR drop, top
     - 1.31% VDD, 1.41% VSS
     - 1.31% VDD, 1.41% VSS (9.18 and 9.89 mV, at engine 3)
   * - Power (workload, TT)
     - 271.6 mW (engine 32.8 mW)
     - 272.1 mW (engine 32.9 mW)
   * - SLVT share
     - 10.0% engine, 28.0% top's own, 14.1% chip
     - 14.7% engine, 22.2% top's own, 16.3% chip
   * - Cells, synthesized and placed
     - engine 18,961 and 22,762; top 33,497 and 52,517
     - engine 19,327 and 22,502; top 34,066 and 49,955

The read-back path that bound release 1.2's flat timing now has 312.6 ps at
SS at the engine boundary, because the answer is selected into the update
engine's register a phase before its evaluation. Flat timing, with the
engine's sign-off netlist and parasitics, worst slack in ps at each crossing
of the boundary in the functional mode:

::

    flat SS func: crossing offers       max      25.9 min      67.8
    flat SS func: crossing grants       max      66.1 min     221.8
    flat SS func: crossing maintenance  max      66.2 min     132.8
    flat SS func: crossing leaves       max     224.3 min      75.4
    flat SS func: crossing readback     max     312.6 min      90.3
    flat SS func: crossing pipe_in      max     136.8 min      61.3
    flat SS func: crossing pipe_out     max      96.9 min      93.6
    flat SS func: whole flat SS func setup 9.3 hold 23.9
    flat FF func: whole flat FF func setup 232.7 hold 9.2

The results of the withdraw registers, now placed by the placer, keep 136 to
254 ps of setup at SS in the top's own timing (run record 23).

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - top-clocks
     - ``clk`` port to the engine pins 229.3 to 238.0 ps (spread 8.6 ps), to
       any register 423.4 ps, engine insertion 169.2 ps from its view
   * - engine-scan, top-scan
     - engine chains of 859, 860, 859, 860 and 56 flops, 3,494 registers, all
       on chains; top chains of 1,899, 1,899 and 75, 3,873 registers, all on
       chains; each chain shifted through
   * - xcheck-netlists
     - no control output unknown after reset on either routed netlist;
       ``ring_out_data`` unknown in cycles 1 to 53 with ``ring_out_valid`` 0,
       ``scan_out`` unknown in the functional mode, as the interface manual
       allows
   * - engine-slots
     - the engine's short bench passes at 3, 4, 5 and 6 slots a leaf
   * - engine-check, top-check
     - engine utilization 54.3%; top channels 5.18 to 5.62 um, pins on their
       edges, the grid into every engine
   * - sim
     - all 14 runs end in BENCH PASS

Mutants and coverage
--------------------

The engine caught 28 of 30 mutants and 18 of 20 in control logic, the top 28
of 30 and 18 of 20, by the design's own bench, which is what the sign-off
counts. Coverage was 100% of lines and 99.3% of branches in the
engine and 98.4% and 95.5% in the top. The survivors:

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Outcome
   * - engine 25
     - ``rtl/key_compact.v:22``, the compare with position 73 inverted
     - no test: shows only for a node with two or more flipped bits, whose
       keys reach no fully specified leaf (proved equal for defined nodes,
       run record 17)
   * - engine 94, 96
     - ``rtl/lookup_engine.v:643``, the hit bit of an addressed read
     - the top reads that bit for probes only, so the top's bench cannot see
       it. The engine's own bench run ``slots`` now reads an unwritten slot,
       and a copy of the RTL with each mutant fails it (``empty wildcarded
       slot read as hit 1``, ``read-back hit 1 tree 0 slot 3, expected 0``).
       The sign-off runs it beside ``gates`` but counts mutants by the
       design's own bench, so both stay survivors in its figures
   * - engine 14 (release run only)
     - ``rtl/clock_gate.v:8``, the test enable of the read-back walk
       register's gate stuck at 0
     - seen only in test mode; the engine's bench run ``gates`` fails on a
       copy with the mutant (``under test_mode rb_fs_leaf is 01``), which
       the sign-off's count leaves out as above
   * - top 19
     - ``rtl/machias.v:450``, action bit 6 of pipe 5's withdrawn result
     - the ``copies`` run now withdraws a grant on every pipe from 1 to 7;
       the mutant fails it (``pipe 5 got miss id 0 action 64``), and the
       top's run with the release bars caught 29 of 30
   * - top 20 (release 1.2's top 18)
     - ``rtl/engine_node.v:26``, ``u_engine2.u_node.node[4]`` stuck at 0
     - no test. Every node keeps cut 0 at position 72, whose bit 4 is clear,
       and two flipped bits are always detected, so the mutant shows only
       for three or more flipped bits, which the manual leaves undefined.
       Release 2.0 defines commands through a node with two flipped bits, but
       those read engines 0 and 1 only, and a key through such a node in
       engine 2 reaches no fully specified slot. The proof of run record 17
       holds, since ``engine_node.v`` is unchanged.
   * - top 90
     - ``rtl/top_window.v:63``, the maintenance gate's phase compare held
     - no test: only reloads registers with the values they hold (run record
       19)
   * - top 104
     - ``rtl/top_update_engine.v:666``, ``issued`` held at 1 in reset
     - no test: read only outside the idle state, where it is always renewed
       (proved in run record 19 for the same line of release 1.2)

Not run in this build: the release bars (see the release sign-off record),
antennas (the kit has none), DRC outside the 52 and 461 windows that the
command drew. The bench's runs took 46 s and 44 s in the two whole runs, over
the 40 s that the command advises.
