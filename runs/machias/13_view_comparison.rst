Top timing view against its own and flat timing
===============================================

Chip integration will time ``machias`` as one block through its Liberty
view. ``make view-compare`` runs ``scripts/compare_views.tcl`` in OpenSTA
3.1.0 and times the pipe and command ports of the top built from commit
94522a5 on 2026-12-22 in three models, one session each:

.. list-table::
   :header-rows: 1

   * - Model
     - What is read
   * - View
     - ``build/handoff/machias/machias_ss.lib`` or ``machias_ff.lib``, as one
       instance of ``machias`` in a wrapper netlist that the script writes
       from the view's pins and buses
   * - Own
     - the top's final netlist and SPEF, with the eight engines as the views
       that the top reads (``build/machias/views``)
   * - Flat
     - the top's netlist and SPEF, with the engine's final netlist and SPEF
       read for each of ``u_engine0`` to ``u_engine7`` as the flat timing
       reads them

The three take one constraint set, so that only the model differs. It has
a 941 ps clock on ``clk``, propagated, 30 ps of setup and 8 ps of hold
uncertainty, derates of 0.95 and 1.05 (0.90 and 1.10 on the SRAM cells of
the flat run, as in the flat timing), ``scan_en`` and ``test_mode`` at 0,
input and output delays of 0 against ``clk`` at the port, no driving cells
and 5 fF on every output. Setup is timed at SS and hold at FF. The input
hold figures are negative because the delays of 0 put the outside register
on the clock port, ahead of the block's own clock tree. They compare the
models and are not budgets.

Worst setup slack at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - View
     - Own
     - Flat
     - View minus own
     - View minus flat
   * - Pipe 0 inputs
     - 850.3
     - 850.3
     - 850.3
     - 0.0
     - 0.0
   * - Pipe 0 outputs
     - 107.6
     - 107.9
     - 109.1
     - -0.3
     - -1.5
   * - Pipe 1 inputs
     - 852.6
     - 852.6
     - 852.6
     - 0.0
     - 0.0
   * - Pipe 1 outputs
     - 105.8
     - 106.2
     - 107.3
     - -0.4
     - -1.5
   * - Pipe 2 inputs
     - 858.1
     - 858.0
     - 858.1
     - 0.1
     - 0.0
   * - Pipe 2 outputs
     - 99.5
     - 99.9
     - 101.0
     - -0.4
     - -1.5
   * - Pipe 3 inputs
     - 849.5
     - 849.5
     - 849.6
     - 0.0
     - -0.1
   * - Pipe 3 outputs
     - 108.3
     - 108.6
     - 109.8
     - -0.3
     - -1.5
   * - Pipe 4 inputs
     - 847.1
     - 847.1
     - 847.2
     - 0.0
     - -0.1
   * - Pipe 4 outputs
     - 111.3
     - 111.6
     - 112.8
     - -0.3
     - -1.5
   * - Pipe 5 inputs
     - 858.7
     - 858.7
     - 858.7
     - 0.0
     - 0.0
   * - Pipe 5 outputs
     - 98.5
     - 98.9
     - 100.1
     - -0.4
     - -1.6
   * - Pipe 6 inputs
     - 857.8
     - 857.8
     - 857.8
     - 0.0
     - 0.0
   * - Pipe 6 outputs
     - 99.9
     - 100.3
     - 101.4
     - -0.4
     - -1.5
   * - Pipe 7 inputs
     - 849.4
     - 849.3
     - 849.4
     - 0.1
     - 0.0
   * - Pipe 7 outputs
     - 108.5
     - 108.8
     - 110.0
     - -0.3
     - -1.5
   * - Command inputs
     - 1,059.0
     - 1,059.0
     - 1,059.0
     - 0.0
     - 0.0
   * - Command output
     - 307.9
     - 308.4
     - 308.4
     - -0.5
     - -0.5

Worst hold slack at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Port group
     - View
     - Own
     - Flat
     - View minus own
     - View minus flat
   * - Pipe 0 inputs
     - -197.3
     - -197.3
     - -193.2
     - 0.0
     - -4.1
   * - Pipe 0 outputs
     - 304.5
     - 304.5
     - 304.0
     - 0.0
     - 0.5
   * - Pipe 1 inputs
     - -194.2
     - -194.1
     - -190.1
     - -0.1
     - -4.1
   * - Pipe 1 outputs
     - 302.3
     - 302.3
     - 301.8
     - 0.0
     - 0.5
   * - Pipe 2 inputs
     - -200.3
     - -200.2
     - -196.1
     - -0.1
     - -4.2
   * - Pipe 2 outputs
     - 307.7
     - 307.7
     - 307.2
     - 0.0
     - 0.5
   * - Pipe 3 inputs
     - -201.6
     - -201.6
     - -197.6
     - 0.0
     - -4.0
   * - Pipe 3 outputs
     - 308.2
     - 308.2
     - 307.7
     - 0.0
     - 0.5
   * - Pipe 4 inputs
     - -195.0
     - -195.0
     - -191.0
     - 0.0
     - -4.0
   * - Pipe 4 outputs
     - 302.5
     - 302.5
     - 302.1
     - 0.0
     - 0.4
   * - Pipe 5 inputs
     - -197.8
     - -197.7
     - -193.7
     - -0.1
     - -4.1
   * - Pipe 5 outputs
     - 305.4
     - 305.4
     - 304.9
     - 0.0
     - 0.5
   * - Pipe 6 inputs
     - -200.0
     - -199.9
     - -195.8
     - -0.1
     - -4.2
   * - Pipe 6 outputs
     - 307.5
     - 307.4
     - 307.0
     - 0.1
     - 0.5
   * - Pipe 7 inputs
     - -201.4
     - -201.3
     - -197.3
     - -0.1
     - -4.1
   * - Pipe 7 outputs
     - 308.0
     - 308.0
     - 307.5
     - 0.0
     - 0.5
   * - Command inputs
     - -220.5
     - -220.3
     - -220.3
     - -0.2
     - -0.2
   * - Command output
     - 316.0
     - 316.0
     - 316.0
     - 0.0
     - 0.0

The view reproduces the top's own timing within 0.5 ps in every group at
both corners, as it should, because it was written from the same netlist,
SPEF and engine views.

Against the flat run the view differs by more than 2 ps only in hold at the
pipe inputs, where it is 4.0 to 4.2 ps pessimistic. About 3.4 ps of this
comes from the engine's FF view. Its hold constraint at ``pipe_req_valid``
is 23.8 ps at a 10 ps clock slew and a 5 ps data slew, where the engine's
netlist and SPEF give 20.4 ps. A session on the engine alone found the same
3.4 ps at every slew tried, and its cause inside the engine's view was not
traced further. The rest is the top's last clock buffer ahead of each
engine, which is 0.9 ps faster in the flat run, where it drives the
engine's clock wire and root buffer instead of the view's pin. The same
buffer gives 0.8 ps of the 1.5 ps at the pipe outputs at SS. The worst
pipe 0 input path in the own model ends at the engine's pin:

::

                            8.9   data arrival time
             11.4    1.0  174.2 ^ u_engine0/clk (lookup_engine)
                    23.9  206.1   library hold time

In the flat run it ends at the register behind it:

::

                           98.2   data arrival time
             19.5    3.0  276.6 ^ u_engine0/s1_key[73]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                     6.7  291.4   library hold time

The view has to be timed with a propagated clock. Its arcs include the
block's own insertion, which the view also gives as ``min_clock_tree_path``
and ``max_clock_tree_path`` groups on ``clk`` (348.5 and 417.6 ps at SS,
233.3 and 289.8 ps at FF, at zero slew). With an ideal clock OpenSTA takes
that delay back out of every arc, as if the block's tree were ideal as
well. A trial of the view with an ideal clock gave these figures for
pipe 0:

.. list-table::
   :header-rows: 1

   * - Check
     - Ideal clock
     - Propagated clock
   * - Input setup at SS
     - 501.8
     - 850.3
   * - Output setup at SS
     - 525.2
     - 107.6
   * - Input hold at FF
     - 92.5
     - -197.3
   * - Output hold at FF
     - 71.3
     - 304.5

Every other group moved by the same amounts. An ideal clock thus makes
input hold and output setup optimistic by the latest insertion, and input
setup and output hold pessimistic by the earliest.

The run took about 13 minutes at four threads, most of it in the two flat
sessions. ``build/handoff/compare`` keeps the summary, the wrapper netlists
and a log of each session with the worst path of every group. Not compared
were the TT view, shift mode, the ring and scan ports, and the arc from
``rst_n`` to the ready outputs, which this constraint set leaves untimed.
The view was read by OpenSTA only, not by the router's timer that wrote
it. The flat figures use the typical-only SRAM views, although none of the
worst paths above passes an SRAM.
