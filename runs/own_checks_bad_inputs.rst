Project checks on bad inputs
============================

Each of the ten project checks that ``make signoff`` runs was run once on a
good input and once on a bad input made from it, to show that it fails on the
fault it exists to catch. The good inputs are the layouts under build/ on
2026-12-22. The engine's layout there was built from commit 3be6e81's scripts.
The top's layout was rebuilt between 00:42 and 00:47 from the RTL of commit
ad347de with the same layout scripts, so copies of both levels' files were
taken at 00:52 into ``/var/cache/machias/bad/good/`` (``bad/good/`` below)
and every top check read those copies. The bench ran on the RTL and testbench
of commit 3be6e81, taken by ``git archive`` into ``bad/good/src_3be6e81/``.
Every bad input was made under ``/var/cache/machias/bad/`` (``bad/``) by one
short command on a copy, and no tracked file or check was changed. Checks
whose recipe reads make variables were run through make, with ``-o`` on every
layout file and after ``make -n`` showed no stage to rebuild. The others were
run as the recipe runs them, with their inputs given to the script.

.. list-table::
   :header-rows: 1

   * - Check
     - Good input
     - Bad input and how it was made
     - What the check printed on the bad input
     - Exit
   * - engine-check
     - ``check_floorplan: all passed`` on the engine's placed DEF
     - ``g_fs_bank[1]`` mirrored to face ``g_fs_bank[3]``, made by
       ``sed 's/( 57880 67200 ) N ;/( 57880 67200 ) FN ;/'`` on the placed
       DEF, run as ``DEF=bad/engine_placed_flipped.def openroad -exit
       scripts/check_floorplan.tcl``
     - ``FAIL: g_fs_bank\[1\].u_bank.u_macro (MY) has
       g_fs_bank\[3\].u_bank.u_macro within 6 um of its pins`` and
       ``check_floorplan: 1 failed``
     - 1
   * - engine-vt
     - SLVT 2.5% of 18,952 cells
     - 6,000 LVT cells of the synthesized netlist renamed to SLVT by
       ``perl -pe '$n < 6000 and s/_ASAP7_75t_L\b/_ASAP7_75t_SL/ and $n++'``
     - ``vt_share: SLVT is 34.2% of 18952 cells, over 32%``
     - 1
   * - engine-final-vt
     - SLVT 12.6% of 23,239 cells
     - 5,000 LVT cells of the final DEF renamed to SLVT, as above with
       fillers, taps and decaps skipped
     - ``vt_share: SLVT is 34.1% of 23239 cells, over 32%``
     - 1
   * - engine-scan
     - ``SCAN PASS`` on five chains (796, 797, 797, 797 and 56 flops)
     - Final netlist with the ``SI`` of ``cons0_id[10]`` tied to its own
       ``D`` net by ``sed 's/.SI(_00095_)/.SI(_10562_)/'`` within that
       instance, run as ``make engine-scan
       ENGINE_SCAN_NETLIST=bad/engine_final_si_tied.v
       ENGINE_SCAN=bad/engine_scan_si_tied``. A second copy tied the same
       flop's ``SE`` to that net instead, which the chain tracer accepts, so
       that the shift simulation is seen to fail too
     - ``scan_chains: chain 1 has 0 next flops after 290, at net _00095_``.
       With ``SE`` tied, ``scan chain 1: 414 of 1003 bits wrong after 797
       flops`` and ``SCAN FAIL: 1 chains``
     - 2 and 2
   * - top-check
     - ``all passed`` (38 lines) on the top's placed DEF
     - ``cmd_data[0]`` moved from the west edge to the east edge by
       ``sed '49563s/PLACED ( 42 187116 )/PLACED ( 639858 187116 )/'``, run
       as ``DEF=bad/top_placed_east_pin.def openroad -exit
       scripts/check_top_floorplan.tcl``
     - ``FAIL: no pin on the east edge`` and ``FAIL: pins on their edges and
       over their engines, up to M7: 1 astray {cmd_data[0] on the east
       edge}``
     - 1
   * - top-final-vt
     - SLVT 30.5% of the top's 49,586 cells and 16.4% of the chip's 235,498
     - 2,000 LVT cells of the top's final DEF renamed to SLVT as for the
       engine. The chip's line was also run with eight copies of the
       engine's bad DEF
     - ``vt_share: SLVT is 34.5% of 49586 cells, over 32%``, and for the
       chip ``vt_share: SLVT is 33.3% of 235498 cells, over 32%``
     - 1 and 1
   * - top-scan
     - ``BENCH PASS`` on three chains (1613, 1613 and 75 flops)
     - Final netlist with the ``SI`` of ``u_command_port.pending`` tied to
       its ``D`` net by ``sed 's/.SI(_00719_)/.SI(net15797)/'`` within that
       instance, run as ``make top-scan
       SCAN_NETLIST=bad/top_final_si_tied.v TOP_SCAN=bad/top_scan_si_tied
       TOP_LOGS=bad/good/machias/logs``
     - ``chain 0 cycle 1613: scan_out x, expected 0`` and ``BENCH FAIL: 1677
       bits wrong``
     - 2
   * - top-clocks
     - ``all passed``, engine clk pins 250.0 to 262.7 ps, spread 12.7 ps
     - Resistance and capacitance of the net from ``engine_clock_delay88370``
       to ``u_engine3/clk`` raised 50 times in a copy of the top's SPEF by
       ``python3 bad/scale_net.py 6_final.spef
       bad/top_final_slow_engine3_clk.spef '*43811' 50``
     - ``FAIL: clk port to engine clk pins 250.0 to 341.2 ps (at most 300)``
       and ``FAIL: spread at the eight engine clk pins 91.2 ps (at most
       20)``
     - 1
   * - sim
     - ``BENCH PASS`` in all nine tests
     - ``top_consume_arbiter.v`` with ``take0[pipe] = free0[pipe] &&
       !lost0;`` cut to ``take0[pipe] = free0[pipe];`` by ``sed``, so an
       offer no longer loses a tie to a lower pipe, run as ``make sim SIM_DIR=bad/sim_bad
       SIM_DESIGN_FILES=... SIM_BENCH_FILES=...`` with the patched file in
       the list
     - ``ERROR cycle 6852: node 0 GRANTED_CONSUMES = 5, expected 4 to 4`` and
       ``BENCH FAIL 2 errors`` in the workload test
     - 2
   * - flat-timing
     - All eight runs pass, flat setup +19.5 ps at SS and hold +1.4 ps at FF
     - Capacitance of the engine net ``net5905`` (``hold3713`` to
       ``hold7902`` on the ``cons0_slot[1]`` offer path) raised 1000 times in
       a copy of the engine's SS SPEF by ``python3 bad/scale_net.py SS.spef
       bad/engine_spef_slow_net/SS.spef '*24290' 1000 CAP``, run through the
       recipe's loop with that folder as the engine's parasitics
     - ``FAIL: flat SS func misses: offers max -164.8, whole max -164.8``
     - 1

   * - engine-layers
     - ``ok: 555981 routed segments, none above M6`` and ``ok: no signal on M6
       below y = 50.4 um`` on the engine's final DEF
     - The first ``ROUTED M2`` of the NETS section changed to ``ROUTED M7`` in
       a copy of the final DEF by a short python edit, run as ``python3
       scripts/routed_layers.py bad/layers/m7.def``
     - ``FAIL: 1 nets route above M6, first ('_00005_', 'M7')``
     - 1

   * - ring-node
     - ``BENCH PASS`` at seeds 1 to 3 on the ring node of commit d09312b
     - The ring node of release 2.1 (``git show 1257f53:rtl/ring_node.v``), and
       the node of commit 2dd5b18 (the reset handshake without the flop of
       the raw ring reset), each run as the recipe runs the bench at seed 1
       with the copy in place of ``rtl/ring_node.v`` (2026-12-24)
     - ``ERROR 602.094 ns: access 10 (read of 0a) carried out again`` on
       release 2.1's node; ``ERROR 22176.298 ns: response header d42e leaves
       1 ring cycles after an edge that sampled ring_rst_n low`` on 2dd5b18's
     - 1

   * - engine-equiv, its filter of the reference's findings
     - The reference of commit 3a157bf's RTL, 15 x constants, one of them the
       default of an if and else-if chain; the proof then ends ``Verdict:
       EQUIVALENT (exit 0)``
     - The same reference judged with ``ENGINE_EQUIV_X_CONSTANTS=14``, then
       with ``ENGINE_EQUIV_X_DEFAULTS=0``, on make's command line (2026-12-24)
     - ``x constants in the reference: 15, 1 of them defaults of if and
       else-if chains; at most 14 and 1``, and ``... at most 15 and 0``
     - 2

An exit status of 1 is the script's own, which make reports as an error and
exit 2. The eleventh step, ``consume-tie``, was the testbench's run ``tie``,
which failed on the design itself as the design review's finding T1 gave. It
was dropped when the arbiter change closed T1 and ``tie`` joined the ``sim``
step (``machias/14_tie_arbiter.rst``). On that RTL the ``sim`` step's run
``tie`` was seen to fail again on a bad input: the arbiter's wildcarded offers
with the consumed-slot check cut (``free_wc`` without ``!busy_wc[...]``, the
sign-off's surviving mutant 3 of the top) gave 120 mismatches, where the run
``workload`` still passed.

Notes
-----

Every check failed on its bad input, so none is listed as missing a fault.
The engine's chain tracer rejects a broken ``SI`` before the shift simulation
starts, which is why a second netlist with a wrong ``SE`` was used to see the
simulation itself fail. On that run the recipe's summary showed only ``SCAN
FAIL: 1 chains``, because its filter dropped the line that names the chain.
The filter now keeps it. In ``scripts/check_floorplan.tcl`` the list of engine
signals on M6 in the band was never filled, so that line could not fail on any
DEF, since the placed DEF has no routes. The line is gone, and the routed
layers and the band are checked by ``scripts/routed_layers.py``
(``engine-layers``), which ``make signoff`` now runs.

The top's layout under build/ was rebuilt twice while these checks ran, once
with the unchanged RTL (its final DEF byte-identical to the one of the top's
signing run) and once with the RTL of commit ad347de, so the top's checks read
copies taken before the second rebuild ended. The bench ran on the RTL and
testbench of commit 3be6e81.

