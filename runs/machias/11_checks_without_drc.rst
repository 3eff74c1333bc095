Sign-off of the top without drc
===============================

The whole run of the top (record 09) had no verdict on drc after 70 minutes
and was stopped, because its 461 windows would need about ten hours. Every
other layout, logic and timing check was then run on the same routed top and
the engine's second routed views, with the testbench, coverage and mutants left
to the continuous integration run of the same commit. Lines of the report:

::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        35 of 36 items passed
            fail output_setup/func/SS: -0.012261 ns (at least 0), rst_n to pipe7_req_ready
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS
     - -12.3 ps on ``rst_n`` to ``pipe7_req_ready``, the only miss
   * - Setup, FF
     - +193.1 ps
   * - Hold, FF and SS
     - +6.2 ps and +18.2 ps
   * - Static drop, the top's grid (limit 2.0%)
     - 0.47% on VDD, 0.91% on VSS
   * - Clock skew at the top's registers, latency
     - 32.7 ps, 465 ps
   * - Port skew
     - 8.9 ps
   * - The top's own power
     - 7.8 mW
   * - Cells, synthesized and placed
     - 32,963 and 48,024

Gate simulation failed only on its pending row: all 18 runs passed, so the
stray ring word of record 09 is gone with the testbench's change that ignores
ring words while ``ring_rst_n`` is low, and the row was removed. The goals
check had no testbench figures in this run, because the testbench was left
out. Not run: drc, levels and record, which need a whole run of the top.

A drc-only run of the same top followed, with eight workers. After 7 minutes
of preparation it checked 72 of the 461 windows in 23 minutes, which puts the
whole check at about two and a half hours, and it was stopped without a
verdict. The per-window marker counts include the rules that the kit's stock
blocks also break, which the check does not judge, so they were not read as
a result.
