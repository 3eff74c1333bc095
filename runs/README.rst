Runs
====

Each row is one build of a level that decided something, with its record.
Setup is at SS and hold at FF, on extracted wires from the global route on
and on estimated wires before it, as the stage or the note in brackets says.
Overflow counts gcell edges over the router's adjusted capacity, DRC the
router's and the final check's violations. Area is the cells and macros of
the engine, or the design area of the top with its eight engines. Every figure
rests on the typical-only SRAM views, and the top's also on the engine's views
of the day, so all are estimates. The whole sign-off runs are recorded in
``signoff.csv`` and in the sign-off records of each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - engine
     - Turned banks 1 and 3 (`01 <lookup_engine/01_turned_banks.rst>`__)
     - detailed route, stopped
     - +16.5 (global route)
     - 0
     - +10.1
     - 25 edges
     - 534 pins without access
     - 12,554
   * - engine
     - Upright, header in the middle (`02 <lookup_engine/02_header_in_logic.rst>`__)
     - global route
     - -188.1
     - -12,340
     - +8.5
     - 2,575 edges, 9.5% of the die over full
     - not run
     - 12,676
   * - engine
     - Header in the east channel (`03 <lookup_engine/03_pins_beside_straps.rst>`__)
     - detailed route, stopped
     - +20.3 (global route)
     - 0
     - +10.0
     - 9 edges
     - 31 to 67, not converging
     - 12,573
   * - engine
     - Pins clear of the straps (`04 <lookup_engine/04_band_blockage_spacing.rst>`__, `05 <lookup_engine/05_extracted_timing.rst>`__)
     - final
     - +52.2 (placement estimate)
     - 0
     - -29.9 (placement estimate)
     - 16 edges
     - 0 routed, 36 shorts to the band blockage
     - 12,538
   * - engine
     - Blockage 10 nm from the straps
     - final
     - +25.1
     - 0
     - +9.7
     - 30 edges
     - 36 spacing faults to the band blockage
     - 12,540
   * - engine
     - Blockage 72 nm from the straps (`06 <lookup_engine/06_signoff.rst>`__)
     - final, GDS, views, first sign-off
     - +27.5
     - 0
     - +6.9
     - 30 edges
     - 0
     - 12,554
   * - engine
     - Node memory straps, port buffers (`06 <lookup_engine/06_signoff.rst>`__)
     - final, GDS, views, second sign-off
     - +18.7 (+22.2 at sign-off)
     - 0
     - +9.3 (+9.3 at sign-off)
     - 45 edges
     - 0
     - 12,535
   * - engine
     - ``rst_n`` arc bound at 180 ps, LVT tree (`08 <lookup_engine/08_reset_arc_and_slvt_tree.rst>`__)
     - final, GDS, views
     - +24.6
     - 0
     - +10.0
     - 63 edges
     - 0
     - 12,602
   * - engine
     - SLVT clock tree (`08 <lookup_engine/08_reset_arc_and_slvt_tree.rst>`__)
     - final, GDS, views, sign-off stopped at hold
     - +16.5 (hold -14.8 at sign-off)
     - 0
     - +6.3
     - 73 edges
     - 0
     - 12,587
   * - engine
     - constraints read on the extraction, setup aim 5 ps (`08 <lookup_engine/08_reset_arc_and_slvt_tree.rst>`__)
     - final, GDS, views, whole sign-off
     - +6.2 (+22.0 at sign-off)
     - 0
     - +10.0 (+9.5 at sign-off)
     - 73 edges
     - 0
     - 12,587
   * - engine
     - pipe inputs repaired for 25 ps more hold (`08 <lookup_engine/08_reset_arc_and_slvt_tree.rst>`__)
     - final, GDS, views; taken out
     - +6.2 (``pipe_req_valid`` +34.0)
     - 0
     - +10.0
     - 73 edges
     - 0
     - 12,587
   * - top
     - untreed clock pin, engine views: placed engine (`01 <machias/01_untreed_engine_view.rst>`__)
     - clock tree
     - -112.5
     - -2,521
     -
     -
     -
     -
   * - top
     - clock view copy, engine views: placed engine (`02 <machias/02_abstract_bloat.rst>`__)
     - detailed route
     - -50.8 (global route)
     - -204
     - +9.0
     - 0
     - 3,096
     -
   * - top
     - abstract clipped, engine views: placed engine (`03 <machias/03_core_outline.rst>`__)
     - detailed route
     -
     -
     -
     - 0
     - 2
     -
   * - top
     - core inset, tree as built, engine views: first routed engine (`05 <machias/05_eco_and_extraction.rst>`__)
     - fill
     - -1.6
     - -4.0
     - +8.2
     - 0
     - 0
     - 188,774
   * - top
     - engine pins balanced, engine views: first routed engine (`06 <machias/06_engine_clock_spread.rst>`__)
     - fill
     - -28.9
     - -599
     - +8.9
     - 0
     - 0
     -
   * - top
     - long nets over 150 um on M6 and M7, engine views: second routed engine (`07 <machias/07_late_nets_upper_layers.rst>`__)
     - fill
     - -80.3
     - -2,317
     - +6.3
     - 0
     - 0
     - 188,774
   * - top
     - every net over 60 um on M6 and M7, engine views: second routed engine (`07 <machias/07_late_nets_upper_layers.rst>`__)
     - detailed route, stopped
     -
     -
     -
     - 0
     - 266,883 at pass 2
     -
   * - top
     - long and late nets on M6 and M7, engine views: second routed engine (`07 <machias/07_late_nets_upper_layers.rst>`__, `08 <machias/08_flat_timing.rst>`__, `09 <machias/09_signoff.rst>`__)
     - fill, GDS, sign-off
     - -2.65
     - -2.65
     - +6.1
     - 0
     - 0
     - 188,988
   * - top
     - engine's ``rst_n`` arc bound, LVT engine tree (`12 <machias/12_rebuilt_signoff.rst>`__)
     - fill, GDS; clock check failed
     - +4.1 (-0.4 before the ECO's 5 ps aim)
     - 0
     - +7.7
     - 0
     - 0
     - 189,143
   * - top
     - SLVT engine tree (`12 <machias/12_rebuilt_signoff.rst>`__)
     - fill, GDS, flat timing
     - +35.6
     - 0
     - +8.4
     - 0
     - 0
     -
   * - top
     - constraints read on the extraction (`12 <machias/12_rebuilt_signoff.rst>`__)
     - fill, GDS, flat timing failed at FF
     - +27.5
     - 0
     - +3.0 (flat -15.0)
     - 0
     - 0
     -
   * - top
     - engine's pipe inputs repaired for hold (`12 <machias/12_rebuilt_signoff.rst>`__)
     - fill
     - -19.8
     - -105.3
     - +7.3
     - 0
     - 0
     -
   * - top
     - pipe keys and tags repaired for 35 ps more hold (`12 <machias/12_rebuilt_signoff.rst>`__)
     - fill, GDS, flat timing, whole sign-off: ir and drc failed
     - +27.5 (+39.9 at sign-off)
     - 0
     - +8.0 (+8.1 at sign-off)
     - 0
     - 0 (3,049 drc markers on M6 and M7 pads)
     - 188,903
   * - top
     - power stacks within 0.64 um, bump pads as feed points (`12 <machias/12_rebuilt_signoff.rst>`__)
     - fill, GDS, flat timing, whole sign-off: slew failed
     - +27.4
     - 0
     - +10.1
     - 0
     - 0
     -
   * - top
     - slew repaired with the test controls free (`12 <machias/12_rebuilt_signoff.rst>`__)
     - fill, GDS, flat timing, whole sign-off: SIGNOFF PASS
     - +27.4 (+38.5 at sign-off)
     - 0
     - +10.1 (+9.8 at sign-off)
     - 0
     - 0
     - 188,840
   * - engine
     - clean ``make signoff`` of commit 7dee00f (`clean <clean_signoff.rst>`__)
     - fill, GDS, whole sign-off: SIGNOFF PASS
     - +22.0 at sign-off
     - 0
     - +9.5 at sign-off
     - 0
     - 0
     - 12,568
   * - top
     - update engine for the third review round, clean ``make signoff`` of commit 7dee00f (`clean <clean_signoff.rst>`__, `13 <machias/13_view_comparison.rst>`__)
     - fill, GDS, hand-off views, flat timing, whole sign-off: SIGNOFF PASS
     - +20.4 (+28.2 at sign-off)
     - 0
     - +9.5 (+9.2 at sign-off)
     - 0
     - 0
     - 188,834
   * - both
     - release bars on the clean build of commit 7dee00f (`release <release_runs.rst>`__)
     - whole sign-off of each level with ``--release``: SIGNOFF PASS
     - +22.0, +28.2 at sign-off
     - 0
     - +9.5, +9.2 at sign-off
     - 0
     - 0
     -
   * - engine
     - every consume-once match offered in rank order (`14 <machias/14_tie_arbiter.rst>`__)
     - fill, GDS, views
     - +17.2
     - 0
     - +9.8
     - 0
     - 0
     - 12,582
   * - top
     - every offer, first arbiter RTL with summed counts (`14 <machias/14_tie_arbiter.rst>`__)
     - detailed route, stopped
     - -124.5
     - -10,901 (global route)
     - +8.0 (global route)
     - 0
     - 0
     -
   * - top
     - every offer, counts in thermometer code and the split state registered at the arbiter (`14 <machias/14_tie_arbiter.rst>`__)
     - fill, GDS, flat timing (engine estimate), clock check; own Vt check failed at 42.5% SLVT
     - +0.8
     - 0
     - +9.3
     - 0
     - 0
     - 189,533
   * - top
     - SLVT cells with 100 ps in hand back to LVT after the ECO (`14 <machias/14_tie_arbiter.rst>`__)
     - fill, GDS, record runs of both levels
     - +0.9 (+7.3 at sign-off)
     - 0
     - +9.3 (+8.2 at sign-off)
     - 0
     - 0
     - 189,533
   * - both
     - clean ``make signoff`` of commit 2bd26be, then the release bars on the same layouts (`release <release_signoff.rst>`__, `13 <machias/13_view_comparison.rst>`__)
     - GDS, hand-off views, flat timing, whole sign-off of each level, plain and with ``--release``: SIGNOFF PASS
     - +21.1, +7.3 at sign-off
     - 0
     - +9.3, +8.2 at sign-off
     - 0
     - 0
     - 12,582, 189,533
   * - top
     - ECO 1, compare logic in fill gaps beside the arbiter (`15 <machias/15_eco1.rst>`__)
     - detailed route, stopped
     - not extracted
     - -
     - -
     - 3,617 tracks (incremental)
     - 6,500 to 8,000
     - -
   * - top
     - ECO 1, compare in free spine rows, counts in one cycle from the compare (`15 <machias/15_eco1.rst>`__)
     - ECO route and repair
     - -549.8
     - -
     - +6.0
     - 0 (incremental)
     - 0
     - -
   * - top
     - ECO 1, counts from the withdraw registers, clock wires kept, released cells held (`15 <machias/15_eco1.rst>`__)
     - ECO route and repair, fill, GDS, views, flat timing, whole sign-off: SIGNOFF PASS machias-eco1
     - +1.25 (+7.6 at sign-off)
     - 0
     - +7.45 (+7.3 at sign-off)
     - 0 (incremental)
     - 0
     - 189,499 (at sign-off)
   * - top
     - ECO 2, ECO 1's registers swapped to scan flops and stitched (`18 <machias/18_eco2.rst>`__)
     - ECO route and extraction
     - -5.35
     - -11.6
     - +6.64 (shift mode too)
     - 0 (incremental)
     - 0
     - -
   * - top
     - ECO 2, drivers of the failing data inputs swapped to SLVT (`18 <machias/18_eco2.rst>`__)
     - ECO route, fill, GDS, views, flat timing, whole sign-off: all but the first record pass
     - +1.21 (+7.5 at sign-off)
     - 0
     - +6.64 (+6.2 at sign-off, shift mode too)
     - 0 (incremental)
     - 0
     - 189,503 (at sign-off)
   * - all
     - clean ``make signoff`` of commit 0d60c60 (release 1.2), then ECO 2 with the release bars (`release <release_signoff.rst>`__, `19 <machias/19_mutant_checks.rst>`__)
     - GDS, hand-off views, flat timing, whole sign-off of the engine, the top and both ECOs: SIGNOFF PASS, and with ``--release`` for ``machias-eco2``
     - +21.1, +7.3, +7.6, +7.5 at sign-off
     - 0
     - +9.3, +8.2, +7.3, +6.2 at sign-off
     - 0
     - 0
     - 12,498 (engine), 189,503 (ECO 2)
   * - all
     - ``make ci`` of commit 0d60c60 (release 1.2) on 2026-12-23, in a fresh clone with a plain build folder and ``HOME`` unset, held to 8 of the machine's 15 cores, in 993 s
     - engine placed, top synthesized: 11 passed, 0 failed (both levels' bench, coverage and mutants, the placed engine's equivalence and floorplan check, both levels' early sign-off, ECO 1's bench and ECO 2's lock)
     - -
     - -
     - -
     - -
     - -
     - -
   * - top
     - Release 2.0 RTL, engine 1's read-back copied beside engine 1 (run 1, `23 <machias/23_release2_layout.rst>`__)
     - final
     - -192.5
     - -18,783
     - +6.06
     - 31,655 tracks after repair
     - not read
     - -
   * - top
     - copy dropped (run 3, `23 <machias/23_release2_layout.rst>`__)
     - final
     - -48.7
     - -436.9
     - +9.87
     - 7,953 tracks after repair
     - not read
     - -
   * - top
     - ECO stage: hold repair sizes nothing down, setup again after hold (run 4, `23 <machias/23_release2_layout.rst>`__)
     - final
     - +6.14
     - 0
     - +9.87
     - as run 3
     - not read
     - -
   * - top
     - withdraw registers held at their engines' edges (run 5, `23 <machias/23_release2_layout.rst>`__)
     - clock tree, stopped
     - -104.2
     - -5,592
     - +6.84
     - -
     - -
     - -
   * - top
     - as run 5, the compare reading a copy of the marks (run 6, `23 <machias/23_release2_layout.rst>`__)
     - final
     - -17.7
     - -473.5
     - +8.29
     - not read
     - not read
     - -
   * - top
     - as run 6, withdraw registers placed freely (run 7, `23 <machias/23_release2_layout.rst>`__)
     - final
     - -11.2
     - -69.1
     - not read
     - not read
     - not read
     - -
   * - top
     - registers placed freely, no copy, result gates in the port strip (run 8, commit f110c6d, `23 <machias/23_release2_layout.rst>`__)
     - final
     - +9.30
     - 0
     - +8.51
     - not read
     - not read
     - -
   * - all
     - clean ``make signoff`` of commit 86927a9 (release 2.0), then both levels with the release bars (`24 <machias/24_release2_signoff.rst>`__, `release <release_signoff.rst>`__)
     - GDS, hand-off views, flat timing, four-state netlist runs, whole sign-off of the engine and the top: SIGNOFF PASS at both levels
     - +25.5 (engine), +24.3 (top) at sign-off; flat +9.3
     - 0
     - +9.5 (engine), +7.9 (top) at sign-off; flat +9.2
     - 0
     - 0
     - 12,515 (engine cells and macros), 228,060 (top)
   * - all
     - ``.ci/run`` of commit 26c66e6 (release 2.0) on 2026-12-23, fresh clone, ``HOME`` unset, beside a sign-off run, in 1,010 s
     - engine placed, top synthesized: 10 passed, 0 failed (both levels' bench, coverage and mutants, the placed engine's equivalence and floorplan check, both levels' early sign-off, the engine at three to six slots a leaf)
     - -
     - -
     - -
     - -
     - -
     - -
   * - all
     - ``.ci/run`` of commit 7fe705c (release 2.0 with its records) on 2026-12-23, fresh clone, ``HOME`` unset, machine otherwise idle, in 833 s
     - engine placed, top synthesized: 10 passed, 0 failed
     - -
     - -
     - -
     - -
     - -
     - -
   * - all
     - release 2.0's layouts timed at 888 ps with only the period changed (`25 <machias/25_grade_888_reading.rst>`__)
     - final (release 2.0)
     - -27.9 (engine), -30.6 (top), flat -30.6, on the sign-off extractions
     - not read
     - flat +23.9
     - -
     - -
     - -
   * - engine
     - 888 ps, node memory clocked a tree level early (run E1, `26 <machias/26_grade_888_layout.rst>`__)
     - final
     - +8.4 (flow), +7.0 at sign-off
     - 0
     - +8.4
     - not read
     - not read
     - -
   * - engine
     - 888 ps, both memories at their registers' depth, BUFx12f and BUFx4f, ``rst_n`` share one period less 708 ps (run E4, `26 <machias/26_grade_888_layout.rst>`__)
     - final
     - +12.4
     - 0
     - +9.9
     - not read
     - not read
     - -
   * - top
     - 888 ps, synthesis at its default effort (run T1, `26 <machias/26_grade_888_layout.rst>`__)
     - final
     - -93.8
     - not read
     - +9.0
     - not read
     - not read
     - -
   * - top
     - synthesis at high effort (run TB, `26 <machias/26_grade_888_layout.rst>`__)
     - final
     - -32.2
     - not read
     - not read
     - not read
     - not read
     - -
   * - top
     - TB with a skew buffer before the decision registers (run TD, `26 <machias/26_grade_888_layout.rst>`__)
     - final
     - +9.2 (flow), +22.6 at sign-off
     - 0
     - +8.0
     - not read
     - not read
     - -
   * - top
     - decision registers on a weaker buffer at the leaf's depth (run TS, commit 846d37d, `26 <machias/26_grade_888_layout.rst>`__)
     - final
     - -0.5 (flow), +4.2 at sign-off
     - not read
     - +8.5 at sign-off
     - not read
     - not read
     - -
   * - all
     - clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 846d37d (release 2.1), four configurations (`27 <machias/27_release21_signoff.rst>`__)
     - GDS, views, flat timing at both periods, every project check: engine SIGNOFF PASS at 941 and 888 ps; top SIGNOFF FAIL at both (clock slew at TT, gate-level start 3)
     - engine +68.5 (941), +15.5 (888); top +57.2 (941), +4.2 (888); flat +5.8 at 888
     - 0
     - engine +10.0, top +8.5
     - 0
     - 0
     - 228,060 (top)
   * - top
     - mended reset RTL, release 2.1's flow (run T1, `28 <machias/28_release22_layout.rst>`__)
     - final
     - -71.5 (flow, 888 ps)
     - not read
     - not read
     - not read
     - not read
     - -
   * - top
     - skew buffers of at most four registers (run T2, `28 <machias/28_release22_layout.rst>`__)
     - final
     - -53.3 (flow, 888 ps)
     - not read
     - not read
     - not read
     - not read
     - -
   * - top
     - T2 without the skew plan, a trial not kept (run T3, `28 <machias/28_release22_layout.rst>`__)
     - final
     - -54.8 (flow, 888 ps)
     - not read
     - +8.0 (flow)
     - not read
     - not read
     - -
   * - top
     - T2 with repair pricing area low, high effort (run T4, `28 <machias/28_release22_layout.rst>`__)
     - final, and a timing, logic and layout run at 941 ps
     - -5.6 (flow, 888 ps); +43.7 at sign-off, 941 ps
     - -
     - +8.2 at sign-off
     - not read
     - not read
     - -
   * - top
     - T4 with the ring node's flop of the raw ring reset (run T5, `28 <machias/28_release22_layout.rst>`__)
     - final, and a slack run at 888 ps
     - -1.4 (flow, 888 ps); +2.0 at sign-off, 888 ps
     - -
     - +7.0 at sign-off
     - not read
     - not read
     - -
   * - engine
     - mended reset RTL, release 2.1's flow (`28 <machias/28_release22_layout.rst>`__)
     - final, and a timing, logic and layout run at 941 ps
     - +22.2 (flow, 888 ps); +83.0 at sign-off, 941 ps
     - 0
     - +9.7 at sign-off
     - not read
     - not read
     - -
   * - engine
     - with the ring node's flop of the raw ring reset (`28 <machias/28_release22_layout.rst>`__)
     - final, and a slack run at 888 ps
     - +30.2 (flow, 888 ps); +34.4 at sign-off, 888 ps
     - 0
     - +9.0 at sign-off
     - not read
     - not read
     - -
   * - all
     - clean ``make signoff SIGNOFF_FLAGS=--record`` of commit d09312b (release 2.2), four configurations (`29 <machias/29_release22_signoff.rst>`__)
     - GDS, views, flat timing at both periods, every project check: SIGNOFF PASS for all four configurations
     - engine +87.4 (941), +34.4 (888); top +55.0 (941), +2.0 (888); flat +57.0 at 941, +4.0 at 888
     - 0
     - engine +9.0, top +7.0
     - 0
     - 0
     - 228,060 (top)
   * - engine
     - release 2.3's RTL, release 2.2's flow (`30 <machias/30_release23.rst>`__)
     - final, and a whole run at 941 ps
     - +13.7 (flow, 888 ps); +82.0 at sign-off, 941 ps
     - 0
     - +4.1 at sign-off
     - not read
     - not read
     - -
   * - top
     - against that engine (`30 <machias/30_release23.rst>`__)
     - final, and a slack run at 888 ps
     - -6.3 (flow, 888 ps); -1.9 at sign-off, 888 ps
     - -29.6 (flow)
     - +8.1 (flow)
     - not read
     - not read
     - -
   * - engine
     - scan stitch mended (`30 <machias/30_release23.rst>`__)
     - final, and a crossings run
     - +30.1 (flow, 888 ps)
     - 0
     - +9.6 (flow)
     - not read
     - not read
     - -
   * - top
     - against that engine, with the ECO's capture register swap (`30 <machias/30_release23.rst>`__)
     - final, and a slack run at 888 ps
     - +5.5 (flow, 888 ps); slack run passes at 888 ps
     - 0
     - +8.4 (flow)
     - not read
     - not read
     - -
   * - all
     - ``make signoff SIGNOFF_FLAGS=--record`` of commit c64eb43 (release 2.3), four configurations (`30 <machias/30_release23.rst>`__)
     - GDS, views, flat timing at both periods, every project check: SIGNOFF PASS for all four configurations
     - engine +87.4 (941), +34.4 (888); top +64.7 (941), +11.7 (888); flat +66.7 at 941, +13.7 at 888
     - 0
     - engine +9.4, top +8.0
     - 0
     - 0
     - 228,060 (top)
