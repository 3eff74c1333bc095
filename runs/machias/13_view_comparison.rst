Top timing view against its own and flat timing
===============================================

Chip integration will time ``machias`` as one block through its Liberty
view. ``make view-compare`` runs ``scripts/compare_views.tcl`` in OpenSTA
3.1.0 and times the pipe and command ports in three models, one session
each. The figures below are those of the layouts of the clean ``make
signoff`` of commit 2bd26be (record Release sign-off on a clean build), read
from that run's build folder:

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
     - 891.6
     - 891.6
     - 891.3
     - 0.0
     - 0.3
   * - Pipe 0 outputs
     - 232.2
     - 232.9
     - 234.2
     - -0.7
     - -2.0
   * - Pipe 1 inputs
     - 895.3
     - 895.3
     - 895.3
     - 0.0
     - 0.0
   * - Pipe 1 outputs
     - 228.5
     - 229.2
     - 230.3
     - -0.7
     - -1.8
   * - Pipe 2 inputs
     - 891.2
     - 891.2
     - 891.1
     - 0.0
     - 0.1
   * - Pipe 2 outputs
     - 242.5
     - 243.2
     - 244.3
     - -0.7
     - -1.8
   * - Pipe 3 inputs
     - 890.9
     - 891.0
     - 890.8
     - -0.1
     - 0.1
   * - Pipe 3 outputs
     - 255.9
     - 256.2
     - 257.2
     - -0.3
     - -1.3
   * - Pipe 4 inputs
     - 886.6
     - 886.7
     - 886.6
     - -0.1
     - 0.0
   * - Pipe 4 outputs
     - 238.2
     - 238.9
     - 240.0
     - -0.7
     - -1.8
   * - Pipe 5 inputs
     - 889.0
     - 889.1
     - 889.0
     - -0.1
     - 0.0
   * - Pipe 5 outputs
     - 229.3
     - 230.0
     - 231.0
     - -0.7
     - -1.7
   * - Pipe 6 inputs
     - 901.6
     - 901.6
     - 901.1
     - 0.0
     - 0.5
   * - Pipe 6 outputs
     - 240.7
     - 241.1
     - 242.6
     - -0.4
     - -1.9
   * - Pipe 7 inputs
     - 890.9
     - 891.0
     - 890.8
     - -0.1
     - 0.1
   * - Pipe 7 outputs
     - 255.9
     - 256.2
     - 257.3
     - -0.3
     - -1.4
   * - Command inputs
     - 1,065.2
     - 1,065.2
     - 1,065.2
     - 0.0
     - 0.0
   * - Command output
     - 293.9
     - 294.5
     - 294.5
     - -0.6
     - -0.6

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
     - -216.4
     - -216.4
     - -212.0
     - 0.0
     - -4.4
   * - Pipe 0 outputs
     - 304.4
     - 304.4
     - 303.6
     - 0.0
     - 0.8
   * - Pipe 1 inputs
     - -222.5
     - -222.5
     - -218.4
     - 0.0
     - -4.1
   * - Pipe 1 outputs
     - 315.1
     - 315.1
     - 314.6
     - 0.0
     - 0.5
   * - Pipe 2 inputs
     - -220.2
     - -220.2
     - -216.4
     - 0.0
     - -3.8
   * - Pipe 2 outputs
     - 314.9
     - 314.9
     - 314.5
     - 0.0
     - 0.4
   * - Pipe 3 inputs
     - -220.6
     - -220.6
     - -216.8
     - 0.0
     - -3.8
   * - Pipe 3 outputs
     - 315.2
     - 315.2
     - 314.8
     - 0.0
     - 0.4
   * - Pipe 4 inputs
     - -215.1
     - -215.1
     - -211.5
     - 0.0
     - -3.6
   * - Pipe 4 outputs
     - 303.3
     - 303.3
     - 303.0
     - 0.0
     - 0.3
   * - Pipe 5 inputs
     - -221.4
     - -221.4
     - -217.6
     - 0.0
     - -3.8
   * - Pipe 5 outputs
     - 302.3
     - 302.4
     - 302.0
     - -0.1
     - 0.3
   * - Pipe 6 inputs
     - -218.5
     - -218.5
     - -213.9
     - 0.0
     - -4.6
   * - Pipe 6 outputs
     - 318.5
     - 318.5
     - 317.5
     - 0.0
     - 1.0
   * - Pipe 7 inputs
     - -220.6
     - -220.6
     - -216.8
     - 0.0
     - -3.8
   * - Pipe 7 outputs
     - 315.1
     - 315.1
     - 314.7
     - 0.0
     - 0.4
   * - Command inputs
     - -219.5
     - -219.3
     - -219.3
     - -0.2
     - -0.2
   * - Command output
     - 324.1
     - 324.4
     - 324.4
     - -0.3
     - -0.3

The view reproduces the top's own timing within 0.7 ps in every group at
both corners, on the pessimistic side, because it was written from the same
netlist, SPEF and engine views. Against the flat run it is up to 2.0 ps
pessimistic in output setup at SS and 3.6 to 4.6 ps pessimistic in input hold
at FF, and up to 0.5 ps optimistic in input setup at SS and 1.0 ps optimistic
in output hold at FF (pipe 6). The optimistic gaps are under a tenth of the
slack in those groups. At the pipe outputs at SS most of the gap is the top's
last clock buffer ahead of each engine, which is faster in the flat run,
where it drives the engine's clock wire and root buffer instead of the view's
pin.

The pipe-input hold gap at FF was 0.6 ps at most on the build of commit
7dee00f and 4.0 to 4.2 ps on a first comparison of commit 94522a5. On this
build, of the 4.4 ps at pipe 0, 1.3 ps is that same leaf buffer, whose output
switches at 171.1 ps with the view's pin load and at 169.8 ps in the flat
run. The rest lies between the engine's FF view (a hold arc of 46.0 ps at
``pipe_req_valid``) and the engine's netlist and SPEF, which the flat run
times through 99.8 ps of the engine's own tree to ``s1_key[40]``; it was not
traced further. On commit 94522a5 about 3.4 ps of the gap had come from that
engine FF view, whose hold constraint at ``pipe_req_valid`` was 23.8 ps where
the engine's netlist and SPEF gave 20.4 ps. The chip reads this gap on the
safe side.

The view has to be timed with a propagated clock. Its arcs include the
block's own insertion, which the view also gives as ``min_clock_tree_path``
and ``max_clock_tree_path`` groups on ``clk`` (344.8 and 401.0 ps at SS,
240.9 and 283.7 ps at FF, rising, at zero slew). With an ideal clock OpenSTA takes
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

The run took about 7 minutes at four threads, most of it in the two flat
sessions. ``build/handoff/compare`` keeps the summary, the wrapper netlists
and a log of each session with the worst path of every group. Not compared
were the TT view, shift mode, the ring and scan ports, and the arc from
``rst_n`` to the ready outputs, which this constraint set leaves untimed.
The view was read by OpenSTA only, not by the router's timer that wrote
it. The flat figures use the typical-only SRAM views, although none of the
worst paths above passes an SRAM.
