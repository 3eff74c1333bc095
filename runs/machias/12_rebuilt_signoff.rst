Rebuilt top and whole sign-off
==============================

The top was rebuilt from its current scripts on each new engine of record 08
of the engine, and judged at each step by its clock check, the flat timing and
the flow's own timing.

With the engine's ``rst_n`` arc bounded, the path from ``rst_n`` to
``pipe7_req_ready`` met by 39.6 ps in the flow. The ECO then left a consume
arbiter path at +0.5 ps, which the final stage's fill and extraction took to
-0.4 ps, so the ECO now aims at a setup margin of 5 ps. The engine of that run
had an insertion delay of 221 ps on its SS view, and the top's tree, which
balances its own registers against the engines' registers, grew to 14 levels.
The clock check failed four ways:

::

    FAIL: clk port to engine clk pins 327.3 to 347.3 ps (at most 300)
    FAIL: spread at the eight engine clk pins 20.0 ps (at most 20)
    FAIL: clk port to any register 605.1 ps (top 605.1, engines 568.4; at most 550)
    FAIL: ring_clk top to u_engine0 -73.1 ps apart (at most 50)

With the engine's SLVT tree (175 ps on the view) the same script built a top
that met every clock budget and the flat timing. The engine's fix for its
port reference register (constraints read again on the extraction) was then
applied to the top's ECO and final stages too. The top's flow then chose a
later reference register for the pipe ports, and the flat run missed hold at
FF by 15.0 ps on ``pipe2_req_tag[1]`` into ``u_engine2/s1_tag[1]``. Flat
timing chooses the reference from every register of the chip, mostly the
engines', and the engines' pipe input registers are about 25 ps later against
it than against the top's own reference.

A first cure gave the engine's pipe inputs 25 ps more hold. The engine's hold
buffers went behind the ``s1`` registers' enable multiplexers, so the arc from
``pipe_req_valid`` grew, and the top missed setup by 19.8 ps at
``u_engine6/pipe_req_valid``, which the ECO could not mend. The engine's change
was taken out. The top's ECO now repairs the pipe keys and tags, which reach
the engines on nets of their own, as if their data could change 35 ps before
the clock. That added hold buffers on 3,796 nets in one ECO round.

.. list-table::
   :header-rows: 1

   * - Top build
     - Flow setup / hold (ps)
     - Clock check
     - Flat setup SS / hold FF (ps)
   * - engine's ``rst_n`` arc bound, LVT engine tree
     - +4.1 / +7.7
     - 4 failures
     - -4.9 / -8.3
   * - SLVT engine tree
     - +35.6 / +8.4
     - passes
     - +26.0 / +8.4
   * - constraints read on the extraction
     - +27.5 / +3.0
     - passes
     - +19.5 / -15.0
   * - engine's pipe inputs repaired for hold
     - -19.8 / +7.3
     - not run
     - not run
   * - top's pipe keys and tags repaired for hold
     - +27.5 / +8.0
     - passes
     - +19.5 / +8.0

The sign-off command's slack check on the last build passed every item:
setup +39.9 ps at SS (``rb_entry_q[96]`` to ``cut_position[2]`` in the update
engine), hold +8.1 ps at FF, and +78.8 ps on the ``rst_n`` path to
``pipe7_req_ready``. The figures rest on the typical-only SRAM views and the
engine's timing views, and are estimates.

Whole runs
----------

The first whole run of that build failed two checks, and the drc check gave
the top its first verdict:

::

    FAIL  ir           0 of 2 items passed, 1527 s
            fail drop/VDD: 2.4236 % (at most 2), 17 mV at u_engine3 (561.6, 264.235)
            fail drop/VSS: 2.2861 % (at most 2), 16 mV at u_engine0 (92.311, 270.267)
    FAIL  drc          3 of 5 items passed, 3261 s
            fail rule/M6.W.2: 1237 of 'Max. vertical width of M6 : 640nm' at (380.64, 169.62) in machias, ...
            fail rule/M7.W.2: 1812 of 'Max. horizontal width of M7 : 640nm' at (320.82, 148.64) in machias, ...

The command now counts each engine with the 32.4 mW of its own run, where the
top's earlier runs had no power for the engines, so the top's grid carries
267 mW. The drop sat at the feed points: each bump fed one 0.96 um point of
one M9 strap, and the current crowded along that strap to the nearest M8
crossings. The top's drop analysis now feeds each bump through its 16 um pad
onto the three M9 straps of its supply beneath it, with the VSS bumps half a
pitch away from the VDD bumps (``scripts/bump_sources.py``). Run by the
command's own drop script on the same layout, that model read 1.27% on VDD and
1.36% on VSS.

The drc markers were the pads of the grid's via stacks. A stack from an M5
strap to an M8 strap had a 0.93 um pad on M6, and one from an M9 strap to an
engine's M6 strap a 0.71 um pad on M7, against the kit's 0.64 um across the
routing direction. The stacks now keep to five rows of cuts and to two
columns, which gives pads of 0.37 um and 0.63 um.

The second whole run, on the layout with the smaller stacks and with the bump
pads, passed ir (2 of 2) and failed electrical:

::

    FAIL  electrical   11 of 13 items passed, 474 s
            fail slew/func/SS: 2 pins over; worst u_engine6/scan_en 0.2527 ns (at most 0.2431), rebuffer1459/A 0.3219 ns (at most 0.32)

The flow's timer read 25 ps at ``u_engine6/scan_en``, because the functional
constraints hold ``scan_en`` and ``test_mode`` at 0 and a constant net gets no
slew. With the case analysis lifted it read 327 ps at some scan enable pins.
The ECO now repairs slew and load with the test controls free and a 10%
margin, which added 20 buffers and resized 7 cells, and the worst slew at
``u_engine6/scan_en`` fell to 102 ps. That run was stopped once its ir check
had passed, and the third whole run is the signing run below.

Signing run
-----------

The third whole run, on the layout of commit db0ba05 with the engine of
record 08, ended in ``SIGNOFF PASS`` and wrote its figures to
``signoff.csv``. Lines of the report:

::

    PASS  equiv        6 of 6 items passed, 477 s
    PASS  bench        13 of 13 items passed, 648 s
    PASS  gatesim      18 of 18 items passed, 1317 s
    PASS  electrical   13 of 13 items passed, 1333 s
    PASS  slack        36 of 36 items passed, 1340 s
    PASS  coverage     3 of 3 items passed, 1363 s
    PASS  lvs          7 of 7 items passed, 2090 s
    PASS  ir           2 of 2 items passed, 2640 s
    PASS  mutants      2 of 2 items passed, 2693 s
    PASS  clocks       16 of 16 items passed, 4024 s
    PASS  drc          3 of 3 items passed, 4780 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS machias: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS (func)
     - +38.5 ps; +72.8 ps on ``rst_n`` to ``pipe3_req_ready``
   * - Hold, FF
     - +9.8 ps
   * - Static drop (limit 2.0%)
     - 1.29% on VDD, 1.39% on VSS
   * - Power, with the engines at their own runs' 32.4 mW
     - 267.0 mW
   * - Clock latency, skew, port skew at the top's registers
     - 384 ps, 29.7 ps, 4.5 ps
   * - Cells, synthesized and placed
     - 32,382 and 47,693
   * - Lines, branches
     - 99.5%, 98.4%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
   * - DRC
     - 0 on the 461 windows drawn (of 2,304)

The drc check ran the kit's deck on the windows that the command draws, and
171,835 markers of 16 rules that the kit's stock blocks also break were not
judged. The project's own checks on the same layout pass: the clock check,
flat timing at SS and FF in both modes (setup +19.5 ps, hold +9.4 ps), the
floorplan check, the scan shift through the top's three chains and the SLVT
share (28.6% of the top's cells, 15.8% of the chip's). All figures rest on the
typical-only SRAM views and the engine's timing views, and are estimates.
