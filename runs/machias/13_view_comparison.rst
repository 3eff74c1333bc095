Top timing view against its own and flat timing
===============================================

Chip integration will time ``machias`` as one block through its Liberty
view. ``make view-compare`` runs ``scripts/compare_views.tcl`` in OpenSTA
3.1.0 and times the pipe and command ports in three models, one session
each. The figures below are those of the layouts of the clean ``make
signoff`` of commit 7dee00f (record Clean sign-off from one make), read from
that run's build folder:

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
     - 847.6
     - 847.7
     - 848.0
     - -0.1
     - -0.4
   * - Pipe 0 outputs
     - 116.7
     - 116.9
     - 117.6
     - -0.2
     - -0.9
   * - Pipe 1 inputs
     - 850.4
     - 850.5
     - 850.8
     - -0.1
     - -0.4
   * - Pipe 1 outputs
     - 113.5
     - 113.7
     - 114.5
     - -0.2
     - -1.0
   * - Pipe 2 inputs
     - 850.5
     - 850.6
     - 850.8
     - -0.1
     - -0.3
   * - Pipe 2 outputs
     - 113.4
     - 113.6
     - 114.5
     - -0.2
     - -1.1
   * - Pipe 3 inputs
     - 848.5
     - 848.6
     - 848.8
     - -0.1
     - -0.3
   * - Pipe 3 outputs
     - 111.3
     - 111.6
     - 112.5
     - -0.3
     - -1.2
   * - Pipe 4 inputs
     - 847.3
     - 847.4
     - 847.8
     - -0.1
     - -0.5
   * - Pipe 4 outputs
     - 116.9
     - 117.1
     - 117.8
     - -0.2
     - -0.9
   * - Pipe 5 inputs
     - 850.4
     - 850.5
     - 850.9
     - -0.1
     - -0.5
   * - Pipe 5 outputs
     - 113.5
     - 113.7
     - 114.4
     - -0.2
     - -0.9
   * - Pipe 6 inputs
     - 849.8
     - 849.9
     - 850.1
     - -0.1
     - -0.3
   * - Pipe 6 outputs
     - 114.2
     - 114.4
     - 115.3
     - -0.2
     - -1.1
   * - Pipe 7 inputs
     - 848.6
     - 848.8
     - 849.0
     - -0.2
     - -0.4
   * - Pipe 7 outputs
     - 111.2
     - 111.4
     - 112.3
     - -0.2
     - -1.1
   * - Command inputs
     - 1,087.8
     - 1,087.8
     - 1,087.8
     - 0.0
     - 0.0
   * - Command output
     - 279.4
     - 279.5
     - 279.5
     - -0.1
     - -0.1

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
     - -206.6
     - -206.5
     - -206.4
     - -0.1
     - -0.2
   * - Pipe 0 outputs
     - 319.8
     - 319.8
     - 319.7
     - 0.0
     - 0.1
   * - Pipe 1 inputs
     - -206.5
     - -206.5
     - -206.4
     - 0.0
     - -0.1
   * - Pipe 1 outputs
     - 320.1
     - 320.1
     - 320.1
     - 0.0
     - 0.0
   * - Pipe 2 inputs
     - -203.5
     - -203.4
     - -203.2
     - -0.1
     - -0.3
   * - Pipe 2 outputs
     - 322.3
     - 322.3
     - 322.1
     - 0.0
     - 0.2
   * - Pipe 3 inputs
     - -203.6
     - -203.5
     - -203.0
     - -0.1
     - -0.6
   * - Pipe 3 outputs
     - 322.5
     - 322.5
     - 322.3
     - 0.0
     - 0.2
   * - Pipe 4 inputs
     - -206.6
     - -206.6
     - -206.3
     - 0.0
     - -0.3
   * - Pipe 4 outputs
     - 319.1
     - 319.1
     - 319.1
     - 0.0
     - 0.0
   * - Pipe 5 inputs
     - -206.5
     - -206.4
     - -206.4
     - -0.1
     - -0.1
   * - Pipe 5 outputs
     - 317.0
     - 317.0
     - 317.0
     - 0.0
     - 0.0
   * - Pipe 6 inputs
     - -203.4
     - -203.4
     - -203.2
     - 0.0
     - -0.2
   * - Pipe 6 outputs
     - 320.8
     - 320.8
     - 320.6
     - 0.0
     - 0.2
   * - Pipe 7 inputs
     - -203.5
     - -203.4
     - -203.1
     - -0.1
     - -0.4
   * - Pipe 7 outputs
     - 321.3
     - 321.4
     - 321.1
     - -0.1
     - 0.2
   * - Command inputs
     - -234.8
     - -234.6
     - -234.6
     - -0.2
     - -0.2
   * - Command output
     - 330.9
     - 330.9
     - 330.9
     - 0.0
     - 0.0

The view reproduces the top's own timing within 0.3 ps in every group at
both corners, as it should, because it was written from the same netlist,
SPEF and engine views. Against the flat run it is at most 1.2 ps
pessimistic. At the pipe outputs at SS most of that is the top's last clock
buffer ahead of each engine, which is faster in the flat run, where it
drives the engine's clock wire and root buffer instead of the view's pin.

A first comparison on an earlier build of the top (commit 94522a5, with the
engine's views of the previous session) gave the same agreement with the
top's own timing but read pipe-input hold at FF 4.0 to 4.2 ps pessimistic
against flat. About 3.4 ps of that came from that engine FF view, whose hold
constraint at ``pipe_req_valid`` was 23.8 ps where the engine's netlist and
SPEF gave 20.4 ps. With the views written again from the engine of the clean
build the gap is 0.6 ps at most, and its cause in the older view was not
traced further.

The view has to be timed with a propagated clock. Its arcs include the
block's own insertion, which the view also gives as ``min_clock_tree_path``
and ``max_clock_tree_path`` groups on ``clk`` (345.7 and 416.0 ps at SS,
229.9 and 284.5 ps at FF, at zero slew). With an ideal clock OpenSTA takes
that delay back out of every arc, as if the block's tree were ideal as
well. A trial of the earlier build's view with an ideal clock gave these
figures for pipe 0:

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
