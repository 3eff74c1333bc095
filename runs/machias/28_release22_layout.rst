Release 2.2: both levels from the mended reset RTL
==================================================

Release 2.2 mends the reset faults of the ring nodes and the ready outputs
(design review R9, interface manual, Reset of one domain alone). Both levels
were laid out again from the mended RTL with the flow of release 2.1, which
closes at 888 ps, and judged at the flow's final stage. The runs below were
made on this machine with an empty build folder. Every figure rests on the
typical-only SRAM views, and the top's also on the engine's views, so all are
estimates.

Engine
------

The engine's first layout came out at +22.2 ps setup and +9.7 ps hold at
888 ps in the flow's final report. A timing, logic and layout run of the
sign-off command at 941 ps (``--only logic,timing,layout``) passed every
check it ran: setup +83.0 ps, hold +9.7 ps, 19,388 synthesized cells, power
32.87 mW, drop within its share. The second layout, with the ring node's flop
of the raw ring reset (below), reads +30.2 ps and +9.2 ps in the flow.

Top
---

The top's first layout missed 888 ps by 71.5 ps in the flow's final report.
The worst paths ran from the decision registers into the decision registers
(``mark_leaf[61]`` to ``grant[31]``): the launch clock was 444 ps and the
capture clock 342.5 ps, with a slew of 94 ps at the launching register. One
skew buffer had 24 registers on it, while others had one, because release
2.1's skew plan put all of a leaf net's decision registers on one LVT BUFx2.
The same buffers had broken the clock slew limit at TT in release 2.1's
sign-off. The skew buffers now take at most four registers each, in runs
along x (run T2).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock tree
     - Global route
     - Detailed route
     - Final (flow, 888 ps)
   * - T1
     - mended RTL, release 2.1's flow
     - -74.7
     - not read
     - not read
     - -71.5
   * - T2
     - skew buffers of at most four registers
     - -68.1
     - -86.7
     - -75.7
     - -53.3
   * - T3
     - T2 without the skew plan (trial, not kept)
     - -78.9
     - -104.2
     - -65.0
     - -54.8
   * - T4
     - T2, repair pricing area low and at high effort
     - -46.0
     - -41.8
     - -8.7
     - -5.6
   * - T5
     - T4 with the ring node's flop of the raw ring reset
     - -41.0
     - -10.1
     - -2.5
     - -1.4

In T2 and T3 the worst path was ``split_seen_node`` to ``early``, about
840 ps of logic, launched at 420 to 428 ps and captured at 365 ps. Both
registers sit near 420 ps in the tree, but their clock paths part close to
the root, so the 5% derate of each side costs about 40 ps that the common
path's credit (9.4 ps) does not give back. Removing the skew plan (T3) changed
the worst slack by 1.5 ps, so the skew plan was kept. The ECO's repair reported
that it stopped on its area price (RSZ-9933: 1% of period worth 1.7% of area,
with four times the cells' area free in the core). The top's repair now prices
area low and runs at high effort, which took the final slack from -53.3 to
-5.6 ps (T4) at 888 ps.

A timing, logic and layout run of the sign-off command on T4 at 941 ps
passed setup (+43.7 ps), hold (+8.2 ps), electrical, crossings, equivalence
and the RTL match. Its only ``clocks`` fault was that nothing failed under
the pending row of the clock slew at TT, which was therefore removed.

Ring node
---------

The ring node's stress bench (``make ring-node``) found one more fault after
the handshake went in: with ``ring_rst_n`` low at exactly one ``ring_clk``
edge, the raw clear stopped words at that edge, but at the next one neither
the raw nor the synchronized reset acted, so a response header without its
data word, a data word without its header, or a passing word left. A flop of
the raw reset now clears the output valid at that edge too (run T5).
