Four-state runs of the routed netlists
======================================

The requirements ask for a short four-state simulation in which no control
output is unknown after reset. ``make xcheck-netlists`` now runs it on the
routed netlists of both levels, with the kit's cell models, the SRAM models
of ``sim/macros`` and zero delay (register outputs 10 ps, as in the scan
checks), ``scan_en`` and ``test_mode`` held at 0. ``lookup_engine`` runs alone
under a short bench of its own (``scripts/engine_xcheck_tb.sv``: both resets
from power-up, the sweep, lookups, a probe, an addressed read of a slot that
no insert wrote, a ring read of ``NODE_INFO``). The top runs the testbench's
``xcheck`` and ``workload`` tests with the engine's netlist in its eight
instances. A monitor written from each netlist's port list watches every
output at the falling edge of ``clk``, and a run fails on:

- a control output unknown after reset, that is after ``rst_n`` and
  ``ring_rst_n`` have been low together for 32 cycles;
- a data output unknown while its valid is 1 or unknown;
- a bench error in a cycle with fewer unknown outputs than errors, so that
  the bench's own complaints about unknown data outputs are discounted and
  any other error still fails.

Control outputs are those that a receiver acts on in every cycle with no
qualifier: every ``pipe<p>_req_ready``, ``pipe<p>_rsp_valid`` and
``pipe<p>_rsp_hit`` (the pipe branches on the hit, and the interface manual
keeps it at 0 outside a result), ``cmd_ready`` and ``ring_out_valid``, and at
the engine ``pipe_req_ready``, ``pipe_rsp_valid``, ``pipe_rsp_hit``,
``lk_valid``, ``cons_fs_valid``, ``cons_wc_valid``, ``rb_valid`` and
``ring_out_valid``. Every other output is data, qualified by the valid of its
name's prefix (``ring_out_data`` by ``ring_out_valid``, ``rb_entry`` by
``rb_valid``, slot k of ``cons_fs_slot`` by bit k of ``cons_fs_valid``), and
``scan_out`` has no qualifier in the functional mode.

Release 1.2's netlists are ``build/lookup_engine/6_final.v`` and
``build/eco2/6_final.v``. The checkout has moved on to release 2.0, so the
bench, model and memory models came from an export of commit 2c1d525, whose
``tb/``, ``model/`` and ``sim/`` are those of release 1.2::

    git archive 2c1d525 tb model sim | tar -x -C SOURCES
    make -k xcheck-netlists XCHECK_TOP_NETLIST=build/eco2/6_final.v XCHECK_SOURCES=SOURCES

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 (``build/machias``)
     - Release 1.1 (``build/eco1``)
     - Release 1.2 (``build/eco2``)
     - Time
   * - Engine alone, 414 cycles
     - -
     - -
     - fail: ``rb_entry``, ``rb_ecc`` unknown with ``rb_valid`` = 1
     - 1 s
   * - Top, ``xcheck``, 980 cycles
     - pass
     - pass
     - pass
     - 2 s
   * - Top, ``workload``, 9,115 cycles
     - fail: ``ring_out_data`` bit 2 unknown with ``ring_out_valid`` = 1
     - fail, the same
     - fail, the same
     - 4 s

The build folder holds one engine netlist, from release 1.2's build, so the
top runs of releases 1.0 and 1.1 use it too. Release 1.1
ran with ECO 1's patched bench sources (``build/eco1/src``). The whole target
takes 9 s with two threads. All twelve runs of the bench on
release 1.2's netlists (``XCHECK_TESTS`` set to the list of ``make sim``) took
2 min 10 s: ``consume`` and ``ecc`` fail as ``workload`` does, on the same
bit, and the other nine pass. Every control output is known from cycle 7 on:
``cmd_ready`` and every ``req_ready`` from the first cycle, every
``rsp_valid`` and ``rsp_hit`` from cycle 5, ``ring_out_valid`` from cycle 7.

``ring_out_data`` at cycle 51
-----------------------------

The ``xcheck`` run reproduces the earlier finding on release 1.2, and on 1.1
and 1.0::

    ERROR cycle 51: ring_out_data unknown
    ERROR cycle 52: ring_out_data unknown
    ERROR cycle 53: ring_out_data unknown

    ring_out_data        data     ring_out_valid   1-53           0-15
    scan_out             data     -                1-980          0-42
    control outputs known from cycle 7

``ring_out_data`` is unknown from power-up to cycle 53, and the bench looks
only from cycle 51, eight cycles after ``rst_n`` rises in cycle 43. A probe of
each ring stage at every ``ring_clk`` edge gives the edge after which its data
is known:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top node
     - Engine 0
     - Engines 1, 2, 3, 7, 6, 5
     - Engine 4
     - Output register
   * - RTL
     - 1
     - 2
     - 3 to 8
     - 9
     - 10
   * - Netlist
     - 4
     - 5
     - 6 to 11
     - 12
     - 13 (50.25 ns, cycle 54)

In the netlist the top node's ``u_ring_node.out_data[3]`` takes its D from an
``AO332x1`` that selects ``reg_addr[3]`` under ``send_header`` (an ``AND3x1`` of
``answer_ready``, ``!ring_in_valid`` and ``!second_word``), ``answer_data[3]``
under ``sending_data``, and ``ring_in_data[3]`` otherwise. ``answer_ready``
and ``sending_data`` are cleared by ``ring_xing_rst_n``, the AND of the
node's two reset synchronizers (``u_ring_reset``, ``u_core_reset``), whose
plain flip-flops are unknown until the second edge. The select is therefore
unknown at edges 1 to 3, and with ``reg_addr`` and ``answer_data`` unknown as
well, the node's data is unknown until edge 4. Every engine's ring node has
the same structure, so each stage adds an edge. The RTL hides the three edges:
its ``if (send_header)`` takes the ``else`` branch on an unknown select and
passes ``in_data`` from the first edge.

This is an allowed unknown, not a fault. ``ring_out_valid`` is 0 from cycle 7
to the first response, the words are the power-up contents of registers that
carry no word, and the silicon can really send such a word (a node whose
``answer_ready`` powers up at 1 sends a response header) while the valid is
0. It is no difference between RTL and netlist beyond the RTL's optimism about
an unknown select, and no scan artefact: every ``SE`` pin is held at 0 and the
scan multiplexers pass D. Once the reset has acted, every select is known, so a
word with ``ring_out_valid`` = 1 is known if ``ring_in_data`` was.

``ring_out_data`` while ``ring_out_valid`` is 1
-----------------------------------------------

The ``workload`` run shows a real fault, which the RTL has too::

    ring_out_data        data     ring_out_valid   7081-7085      2
    FAIL ring_out_data unknown while ring_out_valid is not 0, cycles 7081-7085

The word is the data of a ring read of ``ERROR_FLAGS`` (0x0B), and its bit 2,
an uncorrectable slot returned by an addressed read of the update engine, is
unknown. Traced back in the netlist: engine 0 returns ``rb_valid`` = 1 with
``rb_hit`` = 0 and ``rb_ecc`` unknown for an addressed read of tree 0, leaf
0x91, slot 0 in cycle 3576 (and leaf 0x93 in cycle 3832). The update engine
issues such reads while it splits a full leaf: it reads every slot of each
leaf under the node being split, empty slots included, and copies those that
the header marks valid.
``u_update_engine.error_uncorrectable`` (``rb_valid && rb_ecc[1]``) is unknown
in cycle 3577, and the sticky ``u_regs.errors[2]`` from cycle 3578 on. The
source is the row of ``g_fs_bank[0].u_bank.u_macro``, which was never
written: release 1.2's sweep writes the node memory, the header memory and the
wildcarded banks, but not the fully specified banks. In silicon the read
returns power-up contents, and its decoded status sets ``ERROR_FLAGS`` bit 2
when they happen to look uncorrectable. The engine run finds the same source
at the engine's pins (``rb_entry`` and ``rb_ecc`` unknown with ``rb_valid`` =
1 in cycle 347, for a read of leaf 5, slot 1). The bench cannot see the fault,
because it takes ring words into two-state integers and allows any value of
``ERROR_FLAGS`` outside the error runs.

The RTL of release 2.0 (commit dbc2357) already contains the fix: the sweep
writes zeros to every row of every fully specified bank (``rtl/lookup_engine.v``,
the ``sram_fs_bank`` instance of ``g_fs_bank``, whose enable, write, address
and write data take ``sweeping``), and the interface manual's Memory accesses
now states it. An RTL simulation of ``workload`` on that RTL leaves
``ERROR_FLAGS`` at 0 and sends no unknown ring word, where release 1.2's RTL
shows the same unknown bit in cycle 7083. Release 2.0's netlists are not yet
built, so the netlist runs are still to be repeated on them.

A bad input
-----------

A copy of release 1.2's top netlist with the reset taken off one register, the
top ring node's ``answer_ready`` (input C of its ``OA211x2``, which carries
``ring_xing_rst_n``, tied to a ``TIEHIx1`` output), fails the ``xcheck`` run
that passes on the netlist as built (7 s)::

    ring_out_valid       control  -                92-1669        -
    FAIL control output ring_out_valid unknown in cycles 92-1669
    FAIL ring_out_data unknown while ring_out_valid is not 0, cycles 92-1669
    FAIL bench: bench 4 errors in cycle 831 with 3 outputs unknown
    XCHECK FAIL

A run stopped by its time limit fails on the missing end of the simulation and
of the bench, and a missing netlist fails before the simulator starts.

Not checked
-----------

Release 2.0's netlists, which do not exist yet. Timing: the runs are zero
delay, so an unknown that only a late or early edge would cause is not seen.
The gate-level models propagate unknowns pessimistically, so a stretch found
here can be shorter in silicon, never longer. The monitor samples at the
falling edge of ``clk``, which sees every ``ring_clk`` output value but not
glitches. By default the top runs ``xcheck`` and ``workload`` only, and the
bench's own checks of unknown data are discounted per cycle rather than per
message.
