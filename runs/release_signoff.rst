Release sign-off on a clean build
=================================

Release 2.0
-----------

Release 2.0 is built from RTL at both levels, with the header check bits and
the read-back of engines 0 and 1. A fresh clone of commit 86927a9, with
``build/`` linked to a new empty folder under ``/var/cache`` and ``HOME``
unset, ran ``make signoff SIGNOFF_FLAGS=--record`` once with no hand step (43
minutes, 2,588 s), and it ended with 17 steps passed and none failed: both
levels built to GDS with their views, the sign-off command's whole run of the
engine and the top, and every project check. The ECOs of releases 1.1 and 1.2
are no longer part of the build.

.. list-table::
   :header-rows: 1

   * - Step
     - Result, time (s)
   * - engine-build
     - pass, 73
   * - top-build
     - pass, 391
   * - engine
     - pass, 777
   * - top
     - pass, 1,633
   * - engine-vt, engine-final-vt, engine-check, engine-scan, engine-layers
     - pass, 0 to 3 each
   * - top-check, top-scan, top-final-vt
     - pass, 4, 4 and 9
   * - top-clocks
     - pass, 52
   * - sim
     - pass, 60
   * - xcheck-netlists
     - pass, 8
   * - engine-slots
     - pass, 1
   * - flat-timing
     - pass, 38

The release bars then ran on the same layouts, in the same clone, the engine's at
commit 26c66e6 and the top's at 6a4f430, whose changes after 86927a9 are the
testbench (a withdrawal on every pipe), the engine's extra bench run,
documents and records (13 and 27 minutes):

::

    SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS machias: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``release: true``. The top's mutant run now catches 29 of 30
(mutant 19, pipe 5's withdrawn action, fails the ``copies`` run), with
branches at 97.3%; the engine's figures are those of the clean run.

The figures, the worst paths against release 1.2's and the surviving mutants
are in ``runs/machias/24_release2_signoff.rst``. The hand-off views that the
clean run signed off (SHA-256 from its ``build/handoff/MANIFEST``):

::

    bd5a8c020c2778da70acc06ac11dbe93dbf585c5eeea659c878214e2108dbcaf  lookup_engine/lookup_engine.gds
    35decc0cbb29c11cf9998edb29bdc2bb79eb75f92d8a2b12a8d24a6db19330f1  lookup_engine/lookup_engine.lef
    d99bec00a514dad875662e8ecf33ed62113dbe91b3de03d265a3352badd32159  lookup_engine/lookup_engine.spef
    5a9a20c95a7a9959538f64085cb70960d6f3df56ad7ab7021c345769ad75786e  lookup_engine/lookup_engine.v
    aee4a8456542e1326ac680809cffa9ca87739ede65748fccd82b1b0d0c0c6a2f  lookup_engine/lookup_engine_ff.lib
    ff7c992310cd8bbe78c3c16571094e06673686d88b01bed03922ba9316113ce5  lookup_engine/lookup_engine_func.sdc
    dba4061644aa3fbd4f08f8a9f5d1066b1a25b3c1286b088c63d1d798b1884130  lookup_engine/lookup_engine_shift.sdc
    fd50014e3bc3a0bb9b9cc496ed79deee27e6e4d54a9a76bd1ea6993083062926  lookup_engine/lookup_engine_ss.lib
    4714f7b3a560e60c2bd7bed8e223378553084b4bda423d8f9cab117323add99a  lookup_engine/lookup_engine_tt.lib
    da7355f4de4c45c2d27229a1bc5e8ea8bb1e4b228f16575247635b89ab32ca7e  lookup_engine/source/lookup_engine.sdc
    38359a4e9ff7c5c78485e65c5c083cb746481f10ef78983f36742270d4ea8e3d  lookup_engine/source/lookup_engine_shift.sdc
    ba3789be618c48e2a65dfbcc94d1a0cdb2d97d346daad9be84d32cdca348fbd4  machias/machias.gds
    4db0d3bb390d80cfcd1a2289aa7a3b80ca32c1f0b9f5bbeed02d28675db8f2db  machias/machias.lef
    1a6b0126c8ef33e194da9578181c17e5655ad68f3f2e49cce7958cebbee7e6a5  machias/machias.spef
    e5744f77b540f4b1e499f478688b15f4c4337d12d9f4a1924441f5fe06c339ae  machias/machias.v
    60efb857b177d1849994a6b55a1a7d0cc57d5fd5ef87676b6f633967819b91d1  machias/machias_ff.lib
    15c19d9d59b823ee4a3a6a396bb87a51ab80829c12cc49da181de9b9fcbed2df  machias/machias_func.sdc
    0b09016b2c03b2d0b9eca112c380ecac143785ab40eadf37e11cac41014ee1ba  machias/machias_shift.sdc
    4a364b30b9f8514c98606e9a32b96c5185b69ca2b78c0a704f052ba9983b6d34  machias/machias_ss.lib
    2359c3607d068086cc9999d879e672ec014d48f56160d3a31ff09f961eb2f1e8  machias/machias_tt.lib
    538e3443ddc9230c43e25a6cf454a64d32ccc2ef94d66f63670661ccb483b174  machias/source/machias_func.sdc
    35cf39dfe29e09d24d5ca3442b1c9764c700b2f93a19093b62e94d6a49fde916  machias/source/machias_shift.sdc

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 2 and the bench checks of the same
release. A fresh clone of commit 0d60c60, with ``build/`` linked to a new empty
folder under ``/var/cache`` and ``HOME`` unset, ran ``make signoff
SIGNOFF_FLAGS=--record`` once with no hand step (100 minutes, 6,028 s), and it
ended with 33 steps passed and none failed. It built both released levels to
GDS, ran ECO 1 on the released routed top and ECO 2 on ECO 1's, ran the
sign-off command's whole run of the engine, the top and both ECOs, and then
every project check of each. ``--record`` wrote the figures of each whole run
into ``runs/signoff.csv`` (the release bars refuse it, so they came in a run of
their own below); only the power moved, by under 0.01%, with the bench's new
checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result, time (s)
   * - engine-build
     - pass, 64
   * - top-build
     - pass, 308
   * - eco1-build
     - pass, 137
   * - eco2-build
     - pass, 67
   * - engine
     - pass, 564
   * - top
     - pass, 1,484
   * - engine-vt
     - pass, 0
   * - engine-final-vt
     - pass, 1
   * - engine-check
     - pass, 2
   * - engine-scan
     - pass, 2
   * - engine-layers
     - pass, 3
   * - top-check
     - pass, 4
   * - top-scan
     - pass, 5
   * - top-final-vt
     - pass, 9
   * - sim
     - pass, 50
   * - top-clocks
     - pass, 58
   * - flat-timing
     - pass, 45
   * - eco1
     - pass, 1,858
   * - eco1-final-vt
     - pass, 10
   * - eco1-scan-miss
     - pass, 3
   * - eco1-check
     - pass, 21
   * - eco1-clocks
     - pass, 66
   * - eco1-catch
     - pass, 6
   * - eco1-sim
     - pass, 71
   * - eco1-pins
     - pass, 0
   * - eco1-flat-timing
     - pass, 52
   * - eco2
     - pass, 1,795
   * - eco2-final-vt
     - pass, 9
   * - eco2-check
     - pass, 19
   * - eco2-scan
     - pass, 49
   * - eco2-clocks
     - pass, 56
   * - eco2-pins
     - pass, 1
   * - eco2-flat-timing
     - pass, 43

The DEF of each level equals, line for line once its header comments are left
out, the one of the build in which ECO 2 was developed.

Verdict lines of the four whole runs:

::

    SIGNOFF PASS lookup_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS machias: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS machias-eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS machias-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``signoff run signoff/machias_eco2.toml --release`` then ran in the same clone
on the same layout, and ended in ``SIGNOFF PASS machias-eco2: 31 passed; not
applicable: antenna, rebuilt, faults`` with ``release`` true in its report and
the record check comparing 18 figures with the file that the clean run wrote.
Its figures: setup +7.5 ps at SS, hold +6.2 ps at FF in both modes (+24.7 ps
at SS), 0 cells added or removed, 49 moved, 54 resized, 303 nets rerouted,
drop 1.31% VDD and 1.41% VSS, DRC 0 on 461 windows, mutants 29 of 30 and 18 of
20 (control), lines 99.1% and branches 96.9%. Its bench runs took 40.2 s
together, where the command advises under 40 s, with the run's other checks
on the machine; ECO 1's whole run of the clean build took 31.0 s for the same
runs. The whole runs of the engine, the top and ECO 1 were not repeated with
the release bars: their layouts are those of releases 1.0 and 1.1, whose runs
with the bars are below.

Survivors of the mutant runs: the engine's mutant 23 and the top's 18 (19 in
the ECOs' runs), which need a node row with two or more flipped bits; the
top's 90 (the maintenance gate's phase compare); and in the ECOs' runs 102 (the
update engine's ``issued`` flag), which the top's own run sets aside by rule.
None changes an output that the specification fixes (record Bench checks for
the surviving mutants). ``.ci/run`` on a fresh clone of commit 6e3671e with
``HOME`` unset gave 11 passed, 0 failed in 1,065 s, sharing the machine with
the clean run.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1. A fresh clone of commit 7f201c4, with
``build/`` linked to a new empty folder under ``/var/cache``, ran ``make
signoff`` once with no hand step (22:53 to 00:39 UTC, 105 minutes), and it
ended with 25 steps passed and none failed. It built both released levels to
GDS, ran the ECO on the released routed top, ran the
sign-off command's whole run of the engine, the top and the ECO, and then every
project check of each. The engine's whole run waited 37 minutes on the shared
lock behind the ECO's run with the release bars below, which the step time
includes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result, time (s)
   * - engine-build
     - pass, 68
   * - top-build
     - pass, 340
   * - eco1-build
     - pass, 149
   * - engine
     - pass, 2,780
   * - top
     - pass, 1,556
   * - engine-vt
     - pass, 1
   * - engine-final-vt
     - pass, 1
   * - engine-check
     - pass, 4
   * - engine-scan
     - pass, 3
   * - engine-layers
     - pass, 4
   * - top-check
     - pass, 6
   * - top-scan
     - pass, 5
   * - top-final-vt
     - pass, 11
   * - sim
     - pass, 56
   * - top-clocks
     - pass, 69
   * - flat-timing
     - pass, 58
   * - eco1
     - pass, 1,704
   * - eco1-final-vt
     - pass, 11
   * - eco1-scan
     - pass, 5
   * - eco1-check
     - pass, 21
   * - eco1-clocks
     - pass, 65
   * - eco1-sim
     - pass, 62
   * - eco1-catch
     - pass, 5
   * - eco1-pins
     - pass, 1
   * - eco1-flat-timing
     - pass, 43

The DEF of each level equals, line for line once its header comments are left
out, the one of release 1.0's clean build (engine and top) and of the build
in which the ECO was developed, so the three builds hold the same layouts.

Verdict lines of the three whole runs:

::

    SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS machias: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS machias-eco1: 31 passed; not applicable: antenna, rebuilt, faults

``signoff run signoff/machias_eco1.toml --release`` ran in the development
build on the same ECO layout and ended in ``SIGNOFF PASS machias-eco1: 31
passed; not applicable: antenna, rebuilt, faults`` with ``release`` true in
its report; its mutants count 29 of 30 and 17 of 20 (control), and its bench
runs took 39.5 s together while a CI run shared the machine (27.0 s in the
ECO's first whole run). The engine's run with the release bars was not
repeated: its layout is unchanged from release 1.0, whose run with the release
bars is below. ``.ci/run`` on a fresh clone of commit 1b86dcf with ``HOME``
unset gave 10 passed, 0 failed in 1,014 s, sharing the machine with these
runs.

Survivors of the ECO's mutant runs, with no new test: mutant 90 (the window
gate's phase compare) and 105 (the ring answer's load condition), as in
release 1.0, and mutant 102, the update engine's ``issued`` flag held at 1 in
reset, which release 1.0's run set aside by rule and the ECO's counts as a
survivor.

Release 1.0
-----------

This section holds the runs behind release 1.0. A fresh clone of commit
2bd26be, with ``build/`` linked to a new empty folder under ``/var/cache``,
ran ``make signoff`` once with no hand step. It synthesized and laid out both
levels to GDS, wrote the hand-off views, ran the sign-off command's whole run
of each level and then every check of the project's own. It ended with 15
steps passed and none failed in about 37 minutes (15:20 to 15:57 UTC).
``make view-compare`` ran next on that build (record Top timing view against
its own and flat timing), and then ``make signoff SIGNOFF_FLAGS=--release`` in
the same clone, which found nothing to rebuild and judged the same layouts
with the release bars.

.. list-table::
   :header-rows: 1

   * - Step
     - Clean run: result, time (s)
     - Release run: result, time (s)
   * - engine-build (synthesis to GDS, views, abstract)
     - pass, 69
     - pass, 0 (nothing to redo)
   * - top-build (synthesis to GDS, hand-off views), beside the engine's run
     - pass, 322
     - pass, 0 (nothing to redo)
   * - engine (whole sign-off run, 10 cores)
     - pass, 568
     - pass, 564
   * - top (whole sign-off run, 14 cores)
     - pass, 1,529
     - pass, 1,668
   * - engine-vt, engine-final-vt, engine-check, engine-scan, engine-layers
     - pass, 1, 1, 3, 2, 2
     - pass, 1, 1, 3, 2, 3
   * - top-check, top-scan, top-final-vt, top-clocks
     - pass, 4, 3, 10, 57
     - pass, 5, 4, 11, 57
   * - sim (the testbench's runs in the simulator)
     - pass, 50
     - pass, 49
   * - flat-timing
     - pass, 43
     - pass, 42

The verdict lines of the clean run's two whole runs:

::

    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS machias: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and of the release run's:

::

    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS machias: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports of the release run give ``release`` as true, and those of the
clean run false. The release run ended with 15 steps passed and none failed
in about 40 minutes (16:05 to 16:44 UTC). Its figures equal the clean run's
but for two. The testbench's runs took 26.8 s in the engine's run and 25.0 s
in the top's. With the release bars the engine's mutants count its own bench
alone, 27 of 30 (90%, against 85%): the extra bench ``lookup_engine_tb``,
whose ``gates`` run with ``test_mode`` high catches mutant 13 (a clock gate's
test enable stuck at 0), does not count at a release, so that mutant survives
there. No run wrote ``runs/signoff.csv``; each compared its figures
with it, and every recorded figure equals the record's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - Setup slack at SS, hold slack at FF
     - +21.1 ps, +9.3 ps
     - +7.3 ps, +8.2 ps
   * - Die area (goal 23,300 and 232,000 um2)
     - 22,861 um2
     - 228,060 um2
   * - Cells at synthesis (as recorded), cell area, wire length
     - 18,968, 3,314.2 um2, 319,680 um
     - 33,368, 6,502.1 um2, 779,425 um
   * - Power on the workload at TT
     - 32.8 mW (26.7 mW in SRAMs)
     - 271.4 mW (262.4 mW in the engines)
   * - Timed endpoints, exceptions
     - 16,920, 21
     - 20,454, 16
   * - Bench: lookups per 1,000 cycles, worst latency, cycles
     - 7,750, 10, 9,115
     - 7,750, 10, 9,115

Other figures of the two whole runs of the clean build:

.. list-table::
   :header-rows: 1

   * - Check
     - Engine
     - Top
   * - ir (static drop, ideal supplies)
     - 0.60% VDD (4.20 mV), 0.65% VSS (4.55 mV), over the M6 pins
     - 1.31% VDD (9.14 mV), 1.41% VSS (9.86 mV), both at ``u_engine3``, fed
       at 1,260 and 1,020 bump points
   * - coverage
     - lines 100% (437 of 437), branches 99.3% (140 of 141)
     - lines 99.06% (1,159 of 1,170), branches 98.18% (378 of 385)
   * - mutants
     - 28 of 30, control 19 of 20
     - 29 of 30, control 18 of 20
   * - drc
     - 0 on 52 of 256 windows; 19,178 markers in 12 rules that stock blocks
       break, not judged
     - 0 on 461 of 2,304 windows; 178,348 markers in 16 stock rules, not
       judged
   * - lvs (metal and vias traced to the cells' pins; the kit has no LVS deck)
     - pass, 604 ports
     - pass, 1,418 ports
   * - size
     - 18,961 logic cells, 3,485 registers
     - 33,363 logic cells, 3,798 registers
   * - bench, simulation time of all runs
     - 26.0 s
     - 32.2 s

The surviving mutants and their reasons, the first four as the record
Testbench coverage and mutants gives them and the last two read from the RTL
for this record (neither is proved):

- engine 18: a wildcarded bank's enable stuck at 1, which changes nothing in
  functional mode;
- engine 23: ``pos3 == index[6:0]`` inverted, visible only with a root cut at
  73, which the interface manual makes undefined;
- top 18: bit 4 of node cut 0 in engine 2 stuck at 0, which shows only
  through a command on an uncorrectable node row, which the interface manual
  leaves undefined;
- top 90 (control): the maintenance gate's ``phase == 5'd0`` stuck at 1, extra
  loads of the maintenance-bus register that hold the same values;
- engine 106 (control): the header memory's enable term
  ``s2_valid || (s2_op && is_probe)`` stuck at 1. The memory then also reads
  in cycles where stage 2 holds no key, but its read data is used only in the
  cycle after a read that the design enables anyway (``s3_lookup`` and the
  read-back register behind ``s3_op``), so no output changes; only power
  does. The command's proof cuts the memory out and so cannot show this;
- top 105 (control): engine 1's ``reg_req`` inverted as the load condition of
  the ring's ``answer_data``. The answer then takes the register's value in
  the cycles after the request instead of at it, up to the response's
  departure, which the interface manual allows (Engine registers: a read
  returns the value at some cycle between the request's arrival at the node
  and the response's departure).

Both levels give ``antenna`` as not applicable with the reason "the kit has no
antenna rules". The kit's technology LEF carries no antenna figures and its
library no diode, and the router's own ``check_antennas`` reads 0 for the
same reason. Nothing else stands for an antenna check at either level.

The project's own checks read on the same layouts in the clean run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - top-clocks
     - ``clk`` port to the engine pins 242.9 to 256.1 ps (spread 13.1 ps), to
       any register 426.1 ps (top 426.1, engines 422.3), engine insertion
       166.2 ps from its view; ``ring_clk`` hops within 36.3 ps
   * - flat-timing
     - setup +0.9 ps at SS (``u_update_engine.cut_position[0]``, as in the
       top alone), hold +9.3 ps at FF (a scan input in engines 1 and 7),
       shift mode over 6.9 ns and +9.3 ps
   * - engine-final-vt, top-final-vt
     - SLVT 10.0% of the engine's 22,762 cells, 28.4% of the top's 51,476,
       14.1% of the chip's 233,572
   * - engine-check, top-check
     - engine utilization 54.2%; top channels 5.18 to 5.62 um, every pin on
       its edge, the grid into every engine, three top chains from
       ``scan_in`` to ``scan_out``
   * - engine-scan, top-scan
     - five chains of 857, 857, 857, 858 and 56 flops; three of 1,861, 1,862
       and 75, each shifted through
   * - sim
     - every run ends in BENCH PASS

The flat run's summary (``build/handoff/flat/summary.txt``) for the
functional mode, worst setup (max) and hold (min) slack in ps for each
crossing of the boundary:

::

    flat SS func: crossing offers       max      24.1 min      85.6
    flat SS func: crossing grants       max     101.1 min     213.6
    flat SS func: crossing maintenance  max      86.1 min     108.0
    flat SS func: crossing leaves       max     345.4 min      69.4
    flat SS func: crossing readback     max     445.4 min      89.7
    flat SS func: crossing pipe_in      max     116.3 min      41.7
    flat SS func: crossing pipe_out     max      88.5 min      86.9
    flat SS func: crossing ring         max    3008.7 min     180.3
    flat SS func: crossing scan         max      87.8 min      67.0
    flat SS func: whole flat SS func setup 0.9 hold 16.2
    flat SS func: pass: flat SS func
    flat FF func: crossing offers       max     372.1 min      46.8
    flat FF func: crossing grants       max     479.6 min     100.2
    flat FF func: crossing maintenance  max     428.2 min      43.6
    flat FF func: crossing leaves       max     612.3 min      36.8
    flat FF func: crossing readback     max     659.9 min      37.5
    flat FF func: crossing pipe_in      max     298.3 min      16.7
    flat FF func: crossing pipe_out     max     230.2 min      47.1
    flat FF func: crossing ring         max    3421.7 min      91.6
    flat FF func: crossing scan         max     357.1 min      48.2
    flat FF func: whole flat FF func setup 230.2 hold 9.3
    flat FF func: pass: flat FF func

The hand-off views that these runs signed off, as listed in that build's
``build/handoff/MANIFEST`` (SHA-256, copied from the clean run):

::

    c0cac0fcf3f67d6e99f72a02181f1f0e0668fcb9b3a412f233faeaa6ab5606ba  lookup_engine/lookup_engine.gds
    4eeb63a7d430cd51498dcc679ee586b484c302469588baf6d100b5cb780c1140  lookup_engine/lookup_engine.lef
    4f710ab97f8ebbdf9cfbf4e682e08badb96657bfb1f5600dd930812999f06f75  lookup_engine/lookup_engine.spef
    9922f77b66f89cd5e16030f639caef3fef69dd432c3db975e3c86c565dbbfb82  lookup_engine/lookup_engine.v
    c44e8b623ad56d0cbcae69e25fa6c6d2a91226af96eb2782d255c3a3bebff669  lookup_engine/lookup_engine_ff.lib
    189d54a39ae68e2a01aeed80beec1c2a85d02616c355804fb306a1e7d923584e  lookup_engine/lookup_engine_func.sdc
    554c5d9d86d4adbf615522c0de1b2452310a2a374bfffe39c441f3798fa61eff  lookup_engine/lookup_engine_shift.sdc
    26aea0d7331b9d7b10bad37b86fd3bc400aed5afdf46a4d08b691fe564ece1ac  lookup_engine/lookup_engine_ss.lib
    1a4cb7363facaf897fd779d69b56b38e4233211024e6cf9646db16447049173c  lookup_engine/lookup_engine_tt.lib
    da7355f4de4c45c2d27229a1bc5e8ea8bb1e4b228f16575247635b89ab32ca7e  lookup_engine/source/lookup_engine.sdc
    38359a4e9ff7c5c78485e65c5c083cb746481f10ef78983f36742270d4ea8e3d  lookup_engine/source/lookup_engine_shift.sdc
    5ef9d28461fffea73882cf216a63367c7491dcd4a7feb7ec0d8996044261ca8c  machias/machias.gds
    ee61fca5e448c906e3291adffe47c41c99034b949bead87fc1cd4f83f8e880ab  machias/machias.lef
    17a89246d3b0fa8ca970259455a52e21faa526d033bcff1e00ed5f08e3eb018a  machias/machias.spef
    6d68f7f4be28287ab9e752653d5ed758c08ff9a1fe790913f9eea3e8a507ce0b  machias/machias.v
    7a1e41440208144d307a2d9c54542b0a3ec1ed7c3dd357e03e80fd9b1e2ccac0  machias/machias_ff.lib
    1104fcd5ff9235b51aa6f98909bfcbaa759e88ee254d5b910bc71b4572389745  machias/machias_func.sdc
    87026b93a13344aff03c00203a7305a18f459b93cfee7e86b806aa3466118766  machias/machias_shift.sdc
    33ab53f7090e21d6d26600758d430135a62314ffa651adf07fe6566d33b9dd6c  machias/machias_ss.lib
    f133b474bc3ddffe29b2fef7687ea89add122a00dc33ada7cb9d13844fca968d  machias/machias_tt.lib
    538e3443ddc9230c43e25a6cf454a64d32ccc2ef94d66f63670661ccb483b174  machias/source/machias_func.sdc
    35cf39dfe29e09d24d5ca3442b1c9764c700b2f93a19093b62e94d6a49fde916  machias/source/machias_shift.sdc

Every timing, power and drop figure here rests on the SRAMs' typical-only
views, and the top's also on the engine's timing views, so each is an
estimate.
