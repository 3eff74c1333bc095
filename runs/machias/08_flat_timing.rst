Flat timing across both levels
==============================

``make flat-timing`` links the top's final netlist with the engine's
sign-off netlist (``layout/final.v`` of the engine's own sign-off run),
reads the top's extraction and, for each of ``u_engine0`` to ``u_engine7``,
the engine's extracted SPEF by ``read_spef -path``, and times each corner and
mode in a session of its own. The same top is then timed against the
engine's timing views, which gives the top's own figures at the same pins.
Every loaded driver carried parasitics; 5,497 unloaded outputs (unused carry
pins) had none.

Worst slack of the paths through each group of engine pins, in ps, on the
routed top of the late-net run and the engine's second routed run:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Flat SS setup
     - Top SS setup
     - Flat FF hold
     - Top FF hold
   * - offers (``cons0_*``, ``cons1_*``)
     - 102.9
     - 98.5
     - 57.1
     - 58.4
   * - grants
     - 122.0
     - 119.5
     - 95.3
     - 97.0
   * - maintenance bus
     - 106.9
     - 96.9
     - 62.2
     - 61.5
   * - ``lk_*``
     - 193.7
     - 188.3
     - 50.0
     - 52.5
   * - ``rb_*``
     - 454.4
     - 440.1
     - 50.9
     - 53.0
   * - pipe inputs
     - 73.1
     - 51.6
     - 9.6
     - 42.5
   * - pipe outputs
     - 7.2
     - -2.6
     - 63.5
     - 32.0
   * - ring
     - 3,049.5
     - 3,024.0
     - 90.4
     - 98.6
   * - scan
     - 130.0
     - 106.2
     - 38.0
     - 40.6
   * - whole design
     - 7.2
     - -2.6
     - 6.1
     - 6.1

Shift mode passed at both corners and both levels (setup over 7 ns, hold
6.1 ps at FF), as did FF setup (202.8 ps). The flat run passes all four
cases. The top against the engine's views misses only the ``rst_n`` path
through engine 7 to ``pipe7_req_ready``, by 2.6 ps, which is 9.8 ps faster
flat:

::

    Startpoint: rst_n (input port)
    Endpoint: pipe7_req_ready (output port clocked by clk)
         1   21.2   12.4   19.7  265.9 v rebuffer2173/Y (BUFx12f_ASAP7_75t_SL)
         2    6.8   38.5   88.0  353.9 v u_engine7/input1543/Y (BUFx2_ASAP7_75t_L)
         1    1.5   12.5   26.6  533.4 v u_engine7/output1614/Y (BUFx2_ASAP7_75t_L)
                    13.2    1.0  553.8 v pipe7_req_ready (out)
                          561.0   data required time
                            7.2   slack (MET)

The top's part of it is 266 ps for about 500 um, the engine's 267 ps. The
view's arc is about 10 ps slower than the engine's netlist because the
view counts a driving cell into its arcs. Pipe-input hold is where the
levels differ most, 9.6 ps flat against 42.5 ps on the view, so the view is
optimistic there by 33 ps.

These figures rest on the engine's netlist and parasitics of its second
routed run and on the typical-only SRAM views, so they are estimates until
both levels sign off.
