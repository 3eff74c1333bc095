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

Vt share
--------

The first ``make signoff`` of the new RTL (commit a6ffcc1, in a fresh clone)
stopped at both whole runs, because the sign-off command writes the record in
a run of its own and the release bars compare with it, and its own checks
showed the top's SLVT share at 42.5% of its 51,476 cells (``top-final-vt``),
against 28.1% before. The chip's share was 17.2%. The routed repairs had
chosen SLVT wherever it gained, and most of those cells had slack to spare:

::

    SLVT cells of the top by output slack at SS
    under 40 ps     1,215
    40 to 100 ps   11,115
    100 ps and up   9,555

The ECO stage now returns each SLVT cell outside the clock tree whose outputs
have 100 ps in hand to LVT, on the routed database, and returns to SLVT any
swapped cell that then ends a path with less than 5 ps. A try on the same
database swapped 9,374, returned 13 and left setup at +0.9 ps. In the stage
itself 7,284 cells stay LVT with setup at +0.91 ps against +0.80 ps before,
and the top's own share is 28.4% (14,601 cells), the chip's 14.1%. Hold is
unchanged at +9.3 ps, since no clock cell is swapped.

The record of both levels was then written by ``signoff run --record`` with
the checks that give its figures, on that build (engine setup +21.1 ps and
hold +9.3 ps, top setup +7.3 ps and hold +8.2 ps at sign-off).
