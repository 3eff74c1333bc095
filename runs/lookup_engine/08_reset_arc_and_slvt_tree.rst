Reset arc, SLVT clock tree and port reference
=============================================

The top's sign-off had one miss, ``rst_n`` through engine 7 to
``pipe7_req_ready`` at -12.3 ps, with 273 ps of the path inside the engine.
The engine's ``rst_n`` pin is on the spine edge and ``pipe_req_ready`` on the
pipe edge, so the arc crosses the whole block, and only the one-period bound of
the raw resets held it. The engine's constraints now hold that arc to 180 ps
(a maximum delay of 600 ps less the 420 ps output delay). On the routed engine
of the time the new bound read -121.3 ps (301 ps of arc), and the rebuilt
engine met it at 152 ps.

That rebuild also took the engine through its current scripts for the first
time, and synthesis, which reads the constraints, gave 211 more cells. Its
clock tree came out at seven levels and 196 to 203 ps, and the SS view gave
an insertion delay of 221 ps against 162 ps before. The top balances its own
registers against that figure, and its clock check failed (record 12 of the
top). The engine's tree now uses SLVT buffers, as the top's does. It has five
levels, 147 to 155 ps, and 175 ps on the view.

The engine's next sign-off then failed hold at 57 input ports, worst
-14.8 ps at SS on ``maint_data[115]`` to ``data_q[115]``, where the flow had
read +6.3 ps. The port budgets count from the register nearest the mean
clock arrival, and that register is chosen when the constraints are read. The
ECO stage had read them before the extracted parasitics, so it chose another
register than the sign-off did. Read again after the extraction, the flow
reported -15.8 ps on the same path, so the ECO and final stages now read the
constraints again on each extraction. The ECO also aims 5 ps past zero in
setup, because the sign-off times one corner at a time and can choose another
reference register than a session with both corners.

A further try gave the engine's pipe inputs 25 ps more hold, for the flat
timing of the top. The hold buffers landed behind the enable multiplexers of
the ``s1`` registers, which ``pipe_req_valid`` shares, and its setup slack in
the engine fell to 34 ps, so the top then missed setup by 19.8 ps at
``u_engine6/pipe_req_valid``. That change was taken out, and the top repairs
the pipe keys and tags on its own nets instead (record 12 of the top).

.. list-table::
   :header-rows: 1

   * - Engine build
     - Arc ``rst_n`` to ``pipe_req_ready`` (SS)
     - Insertion on the SS view
     - Flow setup / hold
     - Sign-off slack
   * - routed engine of record 06
     - 301 ps against the new bound
     - 162 ps
     - +18.7 / +9.3 ps
     - +22.2 / +9.3 ps
   * - bound, LVT tree
     - 152 ps
     - 221 ps
     - +24.6 / +10.0 ps
     - not run
   * - SLVT tree
     - met
     - 175 ps
     - +16.5 / +6.3 ps
     - hold -14.8 ps (57 input ports)
   * - constraints read on the extraction, setup aim
     - met
     - 175 ps
     - +6.2 / +10.0 ps
     - +22.0 / +9.5 ps (slack only)

Utilization stays at 55%, with 12,587 um2 of cells and macros. The whole
sign-off of the last build ended in ``SIGNOFF PASS`` and wrote its figures to
``signoff.csv``. Lines of the report:

::

    PASS  equiv        6 of 6 items passed, 361 s
    PASS  slack        36 of 36 items passed, 720 s
    PASS  bench        13 of 13 items passed, 833 s
    PASS  coverage     3 of 3 items passed, 1101 s
    PASS  clocks       16 of 16 items passed, 1186 s
    PASS  gatesim      18 of 18 items passed, 1653 s
    PASS  ir           2 of 2 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 1757 s
    PASS  mutants      2 of 2 items passed, 1902 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=18952 ... power_mw=32.405 period_ns=0.941 setup_slack_ns=0.02195 hold_slack_ns=0.009451 ...
    SIGNOFF PASS lookup_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The drc check ran the kit's deck on the windows that the command draws (a
fifth of the die), and the router's own check of the whole final layout reads
0 violations.
