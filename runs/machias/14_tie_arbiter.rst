Consume arbiter with every offer
================================

Design review T1 showed a same-cycle tie that the two-offer arbiter gave to a
higher pipe: pipes 0, 1 and 3 matched consume-once A, B and E, pipe 5 only E,
and pipe 3 took a miss while pipe 5 was granted E. The engines now offer every
consume-once match above the best persistent match, in rank order, and the
arbiter grants them slot by slot (specification, Consume-once). The testbench
run ``tie`` passes on the new RTL with twelve rounds of random ties added, and
fails on the RTL of commit 54e1ccc with 40 mismatches, four of them the
review's case.

The first RTL of the new arbiter closed at the engine (setup +17.2 ps, hold
+9.8 ps in the flow) but missed at the top by 124.5 ps after detailed routing.
The paths read from the routed database at SS:

::

    u_update_engine.split_active -> u_consume_arbiter.early[34]   -124.5 ps
    u_update_engine.split_active -> u_consume_arbiter.grant[61]    -89.6 ps
    u_engine0 (cons_fs_valid[2]) -> u_consume_arbiter.grant[54]    -79.7 ps
    u_consume_arbiter.mark_*     -> u_consume_arbiter.grant[61]    -46.5 ps
    u_consume_arbiter.early*     -> u_consume_arbiter.refused[5]   -50.7 ps

Two causes stood out. The count of lower pipes with the same fully specified
offers, and its comparison with the free offers, were written as sums, and
synthesis built them from full adders (two FAx1 and two XOR stages, about
170 ps on the path from the engine pins). And the update engine's
``split_active`` register stands at the update engine, 74 ps later on the
clock tree than the arbiter and about 125 ps of wire away, and it starts both
the sibling span of the previous cycle's grants and the consumed bits' bypass
of the marks.

The second RTL counts in thermometer codes, so the comparison is a few gates,
and registers the split state once more at the arbiter. The sibling is then
marked from the split's second cycle to one cycle after its end, which changes
nothing that the split copies (specification, Consume-once). The testbench's
runs ``splits``, ``consume`` and ``tie`` failed on a first try of this change
whose offer mask had been lost in an edit, and all eleven runs pass on the
committed RTL.

.. list-table::
   :header-rows: 1

   * - Top, worst setup in the flow
     - Two offers (clean build of 7dee00f)
     - Every offer, first RTL
     - Every offer, committed RTL
   * - Detailed placement
     - +6.1 ps
     - -39.9 ps
     - -6.0 ps (update engine)
   * - Clock tree
     - +31.1 ps
     - -57.7 ps
     - +3.2 ps
   * - Global route (TNS)
     - +4.7 ps (0)
     - -140.4 ps (-10,901 ps)
     - -5.7 ps (-12.7 ps)
   * - Detailed route
     - +20.5 ps
     - -124.5 ps
     - +1.1 ps, hold +8.0 ps, 0 violations
   * - Final
     - +20.4 ps
     - not run
     - +0.8 ps, hold +9.3 ps

The ECO stage, which aims at a setup margin of 5 ps, did not gain on the
committed RTL, and the final margin in the flow is 0.8 ps. The flat timing of
that build, with the engine's final database extracted in place of its
sign-off parasitics, read setup +0.8 ps at SS and hold +9.3 ps at FF, and the
clock check passed (engine pins 242.9 to 256.1 ps, spread 13.1 ps, any
register 426.1 ps). The sign-off figures are those of the clean run that
follows (``runs/clean_signoff.rst``).
