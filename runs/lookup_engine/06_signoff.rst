Sign-off of the routed engine
=============================

The engine was signed off twice on its routed, filled layout, each time as a
whole run of the sign-off command on ``signoff/lookup_engine.toml``.

First run
---------

The first run failed five checks besides the record::

    FAIL  crossings    2 of 5 items passed, 254 s
            fail unlisted/func: 1668 crossings with no [[crossing]] entry: u_ring_node.answer_data[9] (clk) to u_ring_node.out_data[9] (ring_clk), ...
            fail reset/rst_n: ring_rst_n to u_ring_node.out_valid: stage 1 of 2 (u_ring_node.out_valid) must feed one flip-flop of its own clock and nothing else, and feeds ring_out_valid
    FAIL  electrical   10 of 13 items passed, 262 s
            fail slew/func/SS: 5 pins over; worst u_config.u_gate.u_icg/SE 0.3446 ns (at most 0.32), u_rb_walk_gate.u_icg/SE 0.3443 ns (at most 0.32)
            fail port_buffers: 129 ports meet logic with no buffer or pad between: grant0, grant1, pipe_req_key[0], ...
    FAIL  ir           0 of 2 items passed, 1845 s
            fail drop/VDD: 1.972 % (at most 1), 13.8 mV at u_node_memory.u_macro (115.04, 57.36)
            fail drop/VSS: 2.4603 % (at most 1), 17.2 mV at u_node_memory.u_macro (115.04, 56.592)

The ring node's crossings were missing from the configuration. The toggles are
now listed as synchronizers, the held request and answer words as qualified by
them, and the raw ring reset's direct clear of the output valid with its reason.

test_mode reaches the seven clock gates, and repair leaves a net under case
analysis alone, so one small buffer drove them all. The placement stage now
frees the test controls of their case analysis, so that they get buffer trees,
and puts a buffer on every port.

The node memory is 6.08 um wide and met one M5 core strap of each supply. Its
Liberty gives it 5.8 mW, and its M4 rails carried the whole current to the two
straps, while every other point of the engine stayed under 0.56%. It now has
M5 straps of its own every 0.54 um, on the core straps' pattern.

Second run
----------

Every check of the layout, timing and decks passed::

    PASS  electrical   13 of 13 items passed, 234 s
    PASS  slack        36 of 36 items passed, 235 s
    PASS  crossings    8 of 8 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 301 s
    PASS  routing      6 of 6 items passed, 430 s
    PASS  clocks       16 of 16 items passed, 533 s
    PASS  ir           2 of 2 items passed, 1759 s
    PASS  drc          3 of 3 items passed, 1760 s
    SIGNOFF FAIL lookup_engine (not signed off): 25 passed; failed: mutants, gatesim, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS (ps)
     - +29.8
     - +22.2
   * - Hold slack, FF (ps)
     - +4.6
     - +9.3
   * - Static drop, worst rail
     - 2.46%
     - 0.71%
   * - Ports without a buffer
     - 129
     - 0
   * - Slowest clock gate test enable (ps)
     - 344.6
     - within 320
   * - Clock latency at SS, skew, port skew (ps)
     -
     - 188.6, 16.3, 8.9
   * - Router and deck violations
     - 0
     - 0
   * - Power (mW)
     - 32.6
     - 32.4

The slack and drop figures rest on the SRAMs' typical-only views and their
Liberty power, so they are estimates. The node memory's Liberty power (5.8 mW)
is well above the specification's 1 mW, and the drop was met with it.

Still failing
-------------

The function checks fail for reasons outside the layout, and stand in the
pending list. Gate simulation fails on both netlists from some random starts and
from all ones, with a stray ring word. The RTL testbench fails in the same way
when only the ring nodes' registers start at one. The top's ring output register
is cleared by the synchronized ring reset alone, so in the first ring cycles of
the initial reset it passes on engine 4's start value of ``out_valid`` and
``out_data``, and the testbench keeps that word until its first access. The testbench catches 19 of 30 mutants
against the 85% required. The record check needs a row in the project's table of
sign-off figures, which this run did not write.

The engine's own checks passed on the same layout: the scan shift through all
five chains (796, 797, 797, 797 and 56 flops), the clock tree (insertion delay
129.5 ps and port registers within 10.3 ps of their mean, on the checker's own
extraction), utilization (54.8%), the routed layers and the band, and the SLVT
share (5.1% of 22,716 cells).
