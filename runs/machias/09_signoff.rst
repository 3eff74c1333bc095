Whole sign-off of the top
=========================

The top's whole sign-off ran on the routed top of the late-net run, with the
engine's GDS, views and abstract of its second routed run, after the
engine's own whole run had ended (``SIGNOFF FAIL`` on mutants, gate
simulation of its synthesized netlist and the run record). Lines of the
report:

::

    PASS  size         2 of 2 items passed, 85 s
    PASS  placement    4 of 4 items passed, 91 s
    PASS  crossings    8 of 8 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 740 s
    PASS  grid         7 of 7 items passed, 773 s
    PASS  lvs          7 of 7 items passed, 1353 s
    PASS  electrical   13 of 13 items passed, 1726 s
    FAIL  slack        35 of 36 items passed, 1727 s
            fail output_setup/func/SS: -0.012261 ns (at least 0), rst_n to pipe7_req_ready; 2 of 317 endpoints miss, by 0.01494 ns in all
    PASS  routing      6 of 6 items passed, 2260 s
    PASS  power        4 of 4 items passed, 2308 s
    PASS  bench        13 of 13 items passed, 2434 s
    PASS  ir           2 of 2 items passed, 2657 s
    FAIL  gatesim      9 of 18 items passed, 3626 s
            fail synth/test=ring: fails from seed2, ones: BENCH FAIL 1 errors, after: ERROR cycle 306: stray ring word 6b05; ...
    PASS  clocks       16 of 16 items passed, 4163 s
    PASS  sdc          21 of 21 items passed, 4173 s

Timing on the sign-off command's own extraction, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -12.3 (``rst_n`` to ``pipe7_req_ready``); +48.7 on clocked paths
     - +18.2
   * - func, FF
     - +193.1
     - +6.2
   * - shift, SS
     - +7,426.7
     - +18.2

The one setup miss is the reset path through engine 7, where the engine's
view takes 273 ps of the 561 ps and the command's extraction reads the top's
part 9.7 ps slower than the router's. The same path meets by 7.2 ps in the
flat timing with the engine's netlist. Gate simulation fails only on the
synthesized netlist, from random starts, with a ring word after reset; the
final netlist passed all 36 runs. ``levels`` cannot pass while the engine's
own run fails, and ``record`` needs a row in the run table.

The run stopped after 70 minutes without its verdict line. By then the drc
check had finished 52 of its 461 windows of 10 um, about six minutes a
window on four cores, and the mutants check had run 9 of its 50 mutants, so
neither has a verdict. At that pace drc alone needs about ten hours for the
top. Each miss, and each check without a verdict, stands in the pending list
with its figure.
