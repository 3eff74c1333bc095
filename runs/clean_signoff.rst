Clean sign-off from one make
============================

A fresh clone of commit 7dee00f, with ``build/`` linked to a new empty folder,
ran ``make signoff`` once with no hand step. It synthesized and laid out both
levels to GDS, wrote the hand-off views, ran the sign-off command's whole run
of each level and then every check of the project's own. It ended with 16
steps passed and none failed, in 4,544 s. The one open step is
``consume-tie``, the requirement's same-cycle tie beyond two consume-once
offers, which ``signoff/pending`` lists (design review, T1).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - engine-build (synthesis to GDS, views, abstract)
     - pass
     - 144
   * - top-build (synthesis to GDS, hand-off views), beside the engine's run
     - pass
     - 435
   * - engine (whole sign-off run, 10 cores)
     - pass
     - 1,128
   * - top (whole sign-off run, 14 cores)
     - pass
     - 3,114
   * - engine-vt, engine-final-vt, engine-check, engine-scan, engine-layers
     - pass
     - 1, 1, 4, 3, 5
   * - top-check, top-scan, top-final-vt, top-clocks
     - pass
     - 6, 5, 15, 79
   * - sim (ten runs of the testbench)
     - pass
     - 69
   * - flat-timing
     - pass
     - 64
   * - consume-tie (testbench run ``tie``)
     - open, 4 mismatches
     - 2

The verdict lines of the two whole runs:

::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS machias: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv`` and did not write
it. The engine's layout came out identical to the one recorded there, since
neither its RTL nor its scripts changed, and every engine figure is equal.
The top's RTL changed for the design review's findings T2 to T4, so its
figures moved, all within the record's 2%.

.. list-table::
   :header-rows: 1

   * - Top figure
     - Recorded (commit db0ba05)
     - This run
   * - Setup slack at SS
     - +38.5 ps
     - +28.2 ps (2% of the period is 18.8 ps)
   * - Hold slack at FF
     - +9.8 ps
     - +9.2 ps
   * - Cells at synthesis
     - 32,382
     - 32,864 (+1.5%)
   * - Cell area, wire length
     - 5,808.5 um2, 708,590 um
     - 5,803.3 um2, 704,690 um
   * - Power on the workload at TT
     - 267.0 mW
     - 266.8 mW
   * - Timed endpoints
     - 18,370
     - 18,374

The top's worst setup path runs inside the update engine, from
``rb_entry_q[94]`` to ``cut_position[4]``, and its output path from ``rst_n``
to ``pipe7_req_ready`` meets by 77.3 ps. The static drop is 1.29% on VDD and
1.39% on VSS against the top's 2.0%, and 0.63% and 0.65% in the engine against
its 1.0%. drc ran the kit's deck on 461 of the top's 2,304 windows and 52 of
the engine's 256 and found nothing beyond the rules that stock blocks break.
Coverage is 99.0% of lines and 98.2% of branches at the top and 100% and
99.3% in the engine. Mutants are caught 29 of 30 and 18 of 20 (control) at
the top and 28 of 30 and 19 of 20 in the engine, where the ECC counter's
saturation and the clock gate's test enable, the survivors of the last runs,
are now caught.

Both runs give ``antenna`` as not applicable with the reason "the kit has no
antenna rules". The kit's technology LEF carries no antenna figures and its
library no diode, and the router's own ``check_antennas`` after global route
and in the final stage reads 0 for the same reason. Nothing else stands for
an antenna check at either level.

The project's own checks read on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - top-clocks
     - ``clk`` port to the engine pins 245.9 to 250.7 ps (spread 4.9 ps),
       to any register 446.6 ps, engine insertion 176.6 ps
   * - flat-timing
     - setup +19.5 ps at SS, hold +3.5 ps at FF (``cmd_data`` into
       ``u_command_port.word``), worst crossing +32.4 ps (pipe inputs at SS)
   * - engine-final-vt, top-final-vt
     - SLVT 12.6% of the engine's 23,239 cells, 28.1% of the top's 48,040,
       15.8% of the chip's 233,952
   * - top-check
     - channels 5.18 to 5.62 um, every pin on its edge
   * - engine-scan, top-scan
     - five chains of 796, 797, 797, 797 and 56 flops; three of 1,613, 1,613
       and 75

The flat run's summary (``build/handoff/flat/summary.txt``) for the
functional mode, worst setup (max) and hold (min) slack in ps for each
crossing of the boundary:

::

    flat SS func: crossing offers       max      69.2 min     130.0
    flat SS func: crossing grants       max     118.0 min     212.5
    flat SS func: crossing maintenance  max     139.6 min     149.1
    flat SS func: crossing leaves       max     185.4 min     108.7
    flat SS func: crossing readback     max     457.5 min     106.9
    flat SS func: crossing pipe_in      max      32.4 min     113.2
    flat SS func: crossing pipe_out     max      85.0 min      79.8
    flat SS func: crossing ring         max    3004.9 min     159.6
    flat SS func: crossing scan         max     103.4 min      88.6
    flat SS func: whole flat SS func setup 19.5 hold 22.9
    flat SS func: pass: flat SS func
    flat FF func: crossing offers       max     413.9 min      62.2
    flat FF func: crossing grants       max     465.5 min     102.0
    flat FF func: crossing maintenance  max     463.4 min      74.7
    flat FF func: crossing leaves       max     527.3 min      49.8
    flat FF func: crossing readback     max     666.9 min      49.0
    flat FF func: crossing pipe_in      max     275.8 min      24.3
    flat FF func: crossing pipe_out     max     248.6 min      64.1
    flat FF func: crossing ring         max    3417.5 min      78.0
    flat FF func: crossing scan         max     373.9 min      38.5
    flat FF func: whole flat FF func setup 248.6 hold 3.5
    flat FF func: pass: flat FF func

Flat timing reads hold at the command inputs 6 ps worse than the top alone,
because it chooses the ports' reference register from every register of the
chip. It passes, but with little margin.
