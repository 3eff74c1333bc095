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
