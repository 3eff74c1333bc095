Release 2.1: the layout runs that closed 888 ps
===============================================

The runs below took both levels from release 2.0's layouts, which missed
888 ps (run record 25), to the layouts of release 2.1. Each was judged at the
flow's own checks (SS with OCV, uncertainty and scan flip-flops, after the
clock tree, after global routing and after the final extraction), and the
candidates also by the sign-off command's timing and gate-level runs alone
(``--only``). The flow's extraction read the top 5 to 15 ps slower than the
sign-off's. All figures rest on the typical-only SRAM views and are estimates.

Engine
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Final setup, flow (ps)
     - Sign-off at 888 ps (ps)
     - Gate-level runs
   * - E1
     - constraints at 888 ps; the node memory clocked one tree level early
       through a BUFx12f (52 ps earlier than release 2.0)
     - +8.4 (``rst_n`` arc), +9.2 (stage 2)
     - +7.0 (``rst_n`` arc), stage 2 +15.6; at 941 ps +60.0
     - fail: from random start 3 the routed netlist read a node memory at
       cycle 2
   * - E2
     - as E1 with the node memory at its registers' depth and the leaf's own
       buffer
     - -7.1
     - not run
     - pass
   * - E3
     - as E2 with a BUFx12f for the node memory and a BUFx4f for the header
       memory, both at their registers' depth
     - +8.2 (stage 2), -1.4 (``rst_n`` arc)
     - not run
     - not run
   * - E4 (release 2.1)
     - as E3 with the ``rst_n`` share at one period less 708 ps
     - +12.4
     - see the sign-off record
     - pass, every start

In E3 the node memory is clocked at 167.2 ps and the header memory at 154.8 ps
(release 2.0: 187.7 and 139.7 ps), so stage 2 gains 33 ps of skew while both
memories keep their registers' depth. The node memory's inputs keep 101.7 ps
and the header's read into stage 3 70.4 ps at 888 ps (E1's layout).

Top
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After tree
     - After global route
     - Final, flow
     - Sign-off, gate-level runs
   * - T1
     - constraints at 888 ps, synthesis at its default effort
     - -99.2
     - -125.1
     - -93.8
     - not run
   * - TA
     - synthesis aimed at 820 ps
     - -91.0
     - -122.5
     - stopped after routing (-110.9)
     - not run
   * - TB
     - synthesis at high effort at 888 ps
     - -17.8
     - -45.4
     - -32.2
     - gate-level runs pass
   * - TC
     - synthesis at high effort aimed at 820 ps
     - -69.5
     - -86.8
     - stopped
     - not run
   * - TD
     - TB with a skew buffer in front of the decision registers on each leaf
       net (one level deeper), SLVT on the failing cones in the ECO
     - +2.6
     - -0.2
     - +9.2
     - +22.6 at 888 ps, +75.6 at 941 ps, hold +7.9; flat +14.3 at 888 ps;
       gate-level runs fail (the routed netlist, random start 1, a node
       memory read at cycle 2)
   * - TN
     - TB's flow on E4's views, no skew
     - -39.0
     - -6.6
     - -8.4
     - not run
   * - TS (release 2.1)
     - TN with the decision registers on an LVT BUFx2 of their own beside
       each leaf buffer, at the leaf's depth
     - -5.3
     - -32.2
     - -0.5
     - +4.2 at 888 ps, hold +8.5; routed netlist passes every start, the
       synthesized one fails from random start 3 (below)

T1's worst path ran from ``split_seen_node[1]`` to ``grant[61]`` through
920 ps of logic, all SLVT, with the decision registers' clock 17 ps early
after the reconvergence credit. A shorter period for synthesis alone made
the arbiter slower at both efforts (TA, TC); the high effort at the layout's
period cut the arbiter's logic most (TB). TB's worst path was an offer, engine
1's ``cons_fs_slot[2]`` to ``mark_slot[14]``: the engine's view gave 241 ps
from its clock pin, the wire and three repeaters 78 ps, the decision 670 ps.
The loop's worst, ``mark_leaf[29]`` to ``early[48]`` (-18.6 ps), held five LVT
cells, about 70 ps at SS, which the ECO now turns to SLVT where a path misses.

In TS the decision registers are clocked 12 to 30 ps after the arbiter's leaf
pipeline (median arrivals at SS on the flow's extraction: ``grant`` 393.6 ps,
``mark_leaf`` 408.4 ps, ``mark_slot`` 411.0 ps, ``early`` 404.8 ps, against
``fs7`` 381.7 ps and ``live7`` 375.8 ps).

TD's ECO also took the top's own SLVT share to 32.1% with the 100 ps rule of
release 2.0's leakage step; at 60 ps it fell to 23.1% with setup unchanged, and
TS has 23.3% (17.2% of the chip's cells).

Gate-level runs
---------------

The sign-off runs the bench on the synthesized and routed netlists from three
random starts and from all ones. The bench, locked at its release 2.0 contents
for this release, judges every memory read from its second cycle, while the
synchronized reset reaches the engines four cycles after power-up. Whether a
random start leaves an engine's lookup registers set in those cycles depends on
each netlist's draw: E1, TD and TS's synthesized top read a node memory at
cycle 2 or 3, and E2, E4, TB and TS's routed top did not. Moving a memory's or
a register group's clock one tree level was the one change seen to flip the
draw of a routed netlist, so the skew plan keeps every clock at its registers'
depth. TS's synthesized top still fails from random start 3, and stays open
(``signoff/pending``) until the bench's lock lifts after the grade and its
memory check waits for the engines' reset.
