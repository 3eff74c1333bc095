Release 2.0: the top from RTL
=============================

Release 2.0 is the first top since release 1.0 to be built from RTL. Its RTL
holds ECO 1's withdraw of doubled grants and the header check bits with the
read-back of engines 0 and 1. The runs below were made in a second clone of
the repository, with the top's flow through to its final stage, and read at the
flow's own checks (SS with OCV, uncertainty and scan flip-flops, after the clock
tree, after global routing and after the final extraction). They decided four
changes to the RTL and the flow before the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Setup after tree
     - After global route
     - Final setup, hold
   * - release 1.0's top (reference)
     - release 1.0
     - +3.2 ps
     - -5.7 ps
     - +0.9, +9.3 ps
   * - ECO 1 in the RTL, nothing else
     - commit f7c1cf1
     - -27.0 ps
     - -69.1 ps
     - -31.6 ps
   * - 1
     - 2.0 RTL with a copy of engine 1's read-back beside engine 1
     - -64.0 ps
     - -239.5 ps
     - -192.5 ps
   * - 2
     - as 1, the arbiter's registers held in a 200 um box at the spine
       centre during global placement
     - -345.7 ps
     - stopped
     - stopped
   * - 3
     - copy dropped (commit 7e581ec)
     - +1.8 ps
     - -0.7 ps
     - -48.7 ps
   * - 4
     - as 3, the ECO stage sizes nothing down for hold and repairs setup
       again after hold (commit b0ca027)
     - +1.8 ps
     - -0.7 ps
     - +6.1, +9.9 ps
   * - 5
     - as 4, each withdraw register held at its engine's edge
     - -104.2 ps
     - stopped
     - stopped
   * - 6
     - as 5, the compare reading its own copy of the marks
     - -37.8 ps
     - -60.2 ps
     - -17.7 ps
   * - 7
     - as 6, the withdraw registers placed freely
     - -10.2 ps
     - -48.5 ps
     - -11.2 ps
   * - 8
     - as 4, the result gates moved into the port strip (commit f110c6d)
     - +2.4 ps
     - -6.8 ps
     - +9.3, +8.5 ps

Run 1 missed by 192 ps on the consume arbiter (``split_seen_node`` to
``grant``), of which 130 ps was clock skew between two arbiter registers:

::

    574.5 ^ u_consume_arbiter.split_seen_node[3]$_DFF_P_/CLK
    444.3   clock network delay (propagated), u_consume_arbiter.grant[38]$_DFF_P_/CLK
    -192.5  slack (VIOLATED)

The copy of engine 1's read-back, 201 registers under one clock gate at the
spine's west end, had added 275 sinks to the tree, raised its latency from
231 to 301 ps at the nearest register and the first routes' overflow from
124,000 to 192,000 tracks. The engine's own read-back registers stand at its
spine edge and hold the answer until the next operation, so the copy served
nothing; without it the tree went back to 230 to 413 ps and the arbiter to
+1.8 ps after the tree. Run 2, a box for the arbiter's registers alone, left
their unnamed gates outside it and is not pursued.

Run 3 lost 54 ps in the ECO stage: hold repair of the pipe keys and scan
inputs resized 303 cells, among them buffers on the arbiter's long wires, which
became ``BUFx2_ASAP7_75t_L`` with slews of 104 and 144 ps. Hold repair now
sizes nothing down, and setup is repaired again in the same round once hold is
met (run 4).

Runs 5 to 7 held ECO 1's placement of the withdraw registers, each at its
engine's edge level with the result pins. In the routed release 1.1 the ECO
had put them there after the arbiter was placed and routed; built from RTL,
the compare that feeds them drew the arbiter's marks along the spine, and the
decision missed by 104 ps after the tree (``mark_valid[0]`` to ``grant[61]``,
two buffers of 29 and 88 ps on its first net). A copy of the marks for the
compare moved the load to the decision's outputs instead (runs 6 and 7). Run
8 leaves the registers to the placer. They stand in the spine at x = 178 to
431 um, and the results that they gate keep 136 to 254 ps of setup at SS in
the top's own timing, far above the 40 ps that the pipe ports' budget leaves
the top.

Not checked here: hold at FF beyond the flow's own report, the shift mode,
and anything that the sign-off command checks; those are in the whole
sign-off of release 2.0.
