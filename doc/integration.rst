Machias-EXP integration notes
=============================

``machias`` is delivered to chip integration as one hard block of 639.9 um by
356.4 um in ASAP7, placed in R0 between the packet pipes and the flow table.
Pipes 0 to 3 connect on its north edge and pipes 4 to 7 on its south edge,
the ALG's command port, the register ring, clocks, resets and scan on its west
edge, and the east edge, which faces the flow table, has no pins. The block
holds eight instances of the hardened ``lookup_engine`` and routes signals on
M1 to M7, with its power grid on M8 and M9. The ports and their behaviour are
given in the Machias-EXP interface manual, and how the block is built in the
Machias-EXP specification.

Hand-off views
--------------

``make`` writes every view from the committed files into ``build/handoff``,
which is never committed, with ``MANIFEST`` holding the SHA-256 of each file.
``make signoff`` writes the same views from the layouts that it signs off. The
views of release 1.0 are those of the clean ``make signoff`` of commit
2bd26be, and the record Release sign-off on a clean build lists the SHA-256 of
each. The Tools description lists the make targets behind each file.

.. list-table::
   :header-rows: 1

   * - File under ``build/handoff``
     - Content
   * - ``machias/machias.gds``
     - The top's layout with the eight engines' layouts merged.
   * - ``machias/machias.v``
     - The top's routed netlist, with the engines as cells.
   * - ``machias/machias.spef``
     - The top's parasitics from the router's extraction. The kit has one set
       of extraction rules, so this file serves SS, TT and FF.
   * - ``machias/machias.lef``
     - The block's abstract: its pins, its M9 and M8 supply straps, and every
       layer blocked over the outline.
   * - ``machias/machias_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - The block's timing views, each written in a session with its corner
       alone and from constraints without driving cells, with the engines
       timed by their own views.
   * - ``machias/machias_func.sdc``, ``machias_shift.sdc``
     - The constraints of both modes as timed on the routed top, with the
       reference register of each port budget resolved. The source files are
       in ``machias/source``.
   * - ``lookup_engine/lookup_engine.gds``, ``.v``, ``.spef``
     - The engine's layout, routed netlist and parasitics.
   * - ``lookup_engine/lookup_engine.lef``
     - The engine's abstract, with the M6 band open but for its supply straps.
   * - ``lookup_engine/lookup_engine_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - The engine's timing views, one corner a session, without driving
       cells. The top reads copies whose clock pin load is unchanged for a
       routed engine.
   * - ``lookup_engine/lookup_engine_func.sdc``, ``_shift.sdc``
     - The per-port budgets that hardened the engine, as timed on its routed
       layout. The source files, with the table of budgets in the
       specification (Port budgets of the lookup engine), are in
       ``lookup_engine/source``.
   * - ``flat/summary.txt`` and one log for each level, corner and mode
     - Flat timing across both levels at SS and FF in both modes, with the
       worst path of each crossing: consume offers and grants, the
       maintenance (write and key) bus, the leaves, the read-back, the pipe
       ports, the ring and scan. The engine enters as its sign-off netlist and
       extracted parasitics once its whole sign-off run has written them, as
       in ``make signoff``; under ``make`` alone on an empty build folder it
       enters as an estimate extracted from its latest database, and the
       summary's first line says which.

Release 2.3
~~~~~~~~~~~

Release 2.3 changes each ring node's crossing so that its reset round runs
while a ring reset lasts, and both levels are laid out again from that RTL with
release 2.2's flow. The pins, their layers and sides, the outlines, the straps
and the bump map are those of release 2.2, and the views are written again from
the new layouts. For the chip the change is this:

- After ``ring_rst_n`` alone has been low for at least 24 ns, each ring node
  serves an access whose first word it samples at the third rising edge of
  ``ring_clk`` after the release, as up to release 2.1. After a shorter ring
  reset, and after the release of ``rst_n``, it serves from the twelfth edge,
  as in release 2.2.

Release 2.2
~~~~~~~~~~~

Release 2.2 mends the resets at both levels and is laid out again from that
RTL with release 2.1's flow, closed at 888 ps. The pins, their layers and
sides, the outlines, the straps and the bump map are those of release 2.1, and
the views are written again from the new layouts. For the chip the changes are
these:

- Every ``pipe<p>_req_ready`` and ``cmd_ready`` is 0 from cycle E + 3 of a
  reset of ``clk``'s domain until the sweep ends, and changes only at ``clk``
  edges. The block no longer has a path from ``rst_n`` to a ready output, so
  the chip has no such path to time.
- After the release of either reset, each ring node serves an access whose
  first word it samples at the twelfth rising edge of ``ring_clk`` or later,
  in place of the third.
- The engine's ``core_rst_n`` has an input budget of 250 ps, since it also
  gates ``pipe_req_ready``. The top drives it from a register beside each
  engine.

Release 2.1
~~~~~~~~~~~

Release 2.1 is a speed grade of the same function: one layout of each level,
closed at 888 ps (1.125 GHz), serves both the 1.0625 GHz part and the
1.125 GHz grade. The pins, their layers and sides, the outlines, the straps and
the bump map are those of release 2.0. The views are written again from the new
layouts, one corner a session.

The functional constraints take the period of ``clk`` from ``CLK_PERIOD`` (ps);
unset, it is 888 ps, the period at which the layouts were closed, and the
hand-off copies in ``source/`` carry that default. Chip integration sets
``CLK_PERIOD=941`` to time the 1.0625 GHz part. The bounds that derive from the
period move with it: the crossings between ``clk`` and ``ring_clk`` and the raw
resets at one period. ``flat/summary.txt`` holds flat
timing at both periods, and reads both levels' sign-off extractions where the
whole runs have written them.

Release 2.0
~~~~~~~~~~~

Release 2.0 is built from RTL at both levels. Against release 1.2 it adds SEC-DED
check bits to every leaf header, which each engine checks and corrects in
stage 3, and the top takes command answers from the read-back of engines 0 and
1 (interface manual, Read-back copies). ECO 1's withdraw of doubled grants is
part of the RTL, and the top's scan insertion puts every register on a chain,
so releases 1.1 and 1.2's ECOs are no longer part of the build. Releases 1.0
to 1.2 are rebuilt from the commits that the README names.

.. list-table::
   :header-rows: 1

   * - View
     - Release 2.0 against release 1.2
   * - ``lookup_engine/lookup_engine.lef``
     - Five output pins added to the read-back group on the spine edge:
       ``rb_header_ecc[1:0]``, ``rb_node_ecc[1:0]`` and ``rb_other_bad``. No
       other pin changed name, layer or side; 250 pins of the spine edge's
       west group moved along the edge by up to 1 um to make room.
   * - ``lookup_engine/*.lib``, ``.v``, ``.gds``, ``.spef``
     - Written again from the new engine layout, one corner a session.
   * - ``machias/machias.lef``
     - The block's pins, outline and straps as in release 1.2.
   * - ``machias/*``
     - Written again from the new top layout.

The engine's ``rb_header`` now carries the corrected header data with the
stored check bits, and engine 1's read-back ports, open in release 1.2, are
connected at the top.

Pins
----

The block has 1,416 signal pins. Pipe pins are on M7, each on the M7 track
nearest the matching pin of the engine below it, so each pipe's group lies
over its own engine. Within a group the order from west to east is
``req_valid``, ``req_ready``, ``req_key[103:0]``, ``req_tag[7:0]``,
``rsp_valid``, ``rsp_hit``, ``rsp_id[10:0]``, ``rsp_action[9:0]`` and
``rsp_tag[7:0]``, the most significant bit first, in both rows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``pipe0_*``, ``pipe4_*``
     - north, south
     - M7
     - x = 58.6 to 142.2
   * - ``pipe1_*``, ``pipe5_*``
     - north, south
     - M7
     - x = 215.1 to 298.5
   * - ``pipe2_*``, ``pipe6_*``
     - north, south
     - M7
     - x = 371.9 to 455.3
   * - ``pipe3_*``, ``pipe7_*``
     - north, south
     - M7
     - x = 528.3 to 611.7
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - M4, M6
     - y = 189.7 to 198.2
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``
     - west
     - M4, M6
     - y = 187.7 to 189.7
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - west
     - M4, M6
     - y = 168.7 to 187.7, centred on the spine at y = 178.2
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - west
     - M4, M6
     - y = 152.2 to 168.7

The positions are those of the routed DEF. A pipe pin is 0.032 um by
0.4 um, and a west pin 0.084 um by 0.024 um on M4 or 0.069 um by 0.032 um on
M6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
   * - ``clk``
     - 941 ps (1.0625 GHz), or 888 ps (1.125 GHz) at the speed grade
     - 10 ns
   * - ``ring_clk``
     - 4 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, active low
     - ignored, ``test_mode`` holds every synchronized reset inactive
   * - ``scan_en``, ``test_mode``
     - 0
     - 1

Both clocks enter at the west edge and have their own trees in the block. The
budgets of the Machias-EXP specification (Clocking) allow at most 300 ps from
the ``clk`` port to an engine's clock pin, 550 ps to any register and 20 ps of
spread between the eight engine pins. The figures of the signed layouts are
in the README's targets table (``top-clocks``). The chip balances its own
registers at the pipe and command ports against the mean clock arrival at the
block's port registers, which the port budgets below count from. The block's
timing views carry that insertion in their arcs, so they must be timed with a
propagated clock at the ``clk`` pin (see the record Top timing view against
its own and flat timing). The views give the ``clk`` insertion to the block's
registers as 344.8 to 401.0 ps at SS and 240.9 to 283.7 ps at FF, at zero
input slew (rising edge, views of the clean ``make signoff`` of commit
2bd26be), which is the latency that the chip's tree balances against.

Both resets may be asserted and released at any time, because each is
synchronized inside the block before any register uses it. No output changes
between rising edges of ``clk`` because of ``rst_n``: every
``pipe<p>_req_ready`` and ``cmd_ready`` is gated by a register of the block's
own reset tree. Inside the block every path from a raw reset pin is bounded at
one ``clk`` period, so that every synchronizer sees an assertion within a
cycle of the others.

A reset of the ``clk`` domain alone resets the table, the configuration, the
registers, the counters, the pipelines and the command interface, and the ring
keeps passing words. With cycle E beginning at the first edge that samples
``rst_n`` low, every ready is 0 from cycle E + 3, a key accepted in cycle E - 6
or earlier still gives its result, and a later one gives none (interface
manual, Pipe ports). After ``rst_n`` is released, the block takes four ``clk``
cycles to synchronize and distribute its reset and then 256 cycles to sweep its
memories, so ``pipe<p>_req_ready`` rises about 260 cycles after the release and
``cmd_ready`` one cycle later. A reset of the ``ring_clk`` domain alone leaves
lookups and commands undisturbed. After ``ring_rst_n`` alone has been low for
at least 24 ns, each ring node serves an access whose first word is sampled at
the third rising edge of ``ring_clk`` after the release. After a shorter ring
reset, and after a reset of ``clk``'s domain, it serves an access whose first
word is sampled at the twelfth edge after the release or later, and can drop
earlier ones (interface manual, Reset of one domain alone).

Power
-----

The block's supply pins are its M9 straps, 0.96 um wide, vertical, with VDD
centred at x = 2.22 + 5.4k um and VSS at x = 4.92 + 5.4k um over the full
height. Below them M8 straps of the same width run horizontally, VDD at
y = 2.22 + 5.4k um and VSS at y = 4.92 + 5.4k um. The chip feeds the block
through bumps on the M9 straps. The block's drop is signed off with VDD bumps
at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um in the
block's coordinates, each with a 16 um pad that lands on every M9 strap of its
supply beneath it. A bump map with fewer bumps, smaller pads or a single via
to one strap for each bump must be checked again, because the drop in the M9
strap next to the feed is most of the block's drop.
Inside the block, via stacks from M9 through M8 and M7 land on each engine's
M6 supply straps, 784 for each supply and engine, and the top's own rows are
fed from M8 through M5 straps.

The specification's 3% static drop per rail is taken entirely inside the
block, 2.0% in the top's grid and 1.0% in an engine, counted from the M9
straps. The chip's supply to those straps is not part of that budget.

.. list-table::
   :header-rows: 1

   * - Power (estimates)
     - Planned
     - Sign-off
   * - Each engine
     - about 23 mW, 18 mW in SRAMs
     - 32.8 mW, 26.7 mW in SRAMs
   * - Top's own logic
     - about 11 mW
     - 9.0 mW
   * - Block
     - about 195 mW, 280 mA at 0.7 V
     - 271.4 mW, about 390 mA at 0.7 V

The sign-off figures are those of the clean ``make signoff`` of commit
2bd26be (record Release sign-off on a clean build), at TT on the testbench's
workload run, with the SRAMs' Liberty power, which is higher than the specification's SRAM figures.
The static drop is 0.60% on VDD and 0.65% on VSS in the engine against its
1.0%, and 1.31% and 1.41% in the top against its 2.0%.

Routing over the block
----------------------

The block uses M1 to M7 for signals and M8 and M9 for its grid over its whole
outline, so the chip routes no signal over it.

Inside the block, each engine leaves a band of M6 to the top's maintenance
bus. The band covers the third of the engine's M6 tracks next to its spine
edge, 50.4 um high across the engine's full width, which is y = 199.8 to 250.2
in the north row and y = 106.2 to 156.6 in the south row. The engine's
abstract shows M6 open there except for its own supply straps.

Scan chains
-----------

The block has 43 scan chains, each with its own ``scan_in`` and ``scan_out``
pin at the west edge. The chains are numbered and assigned to clocks as the
interface manual gives (Scan chains). In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. No chain mixes the two
clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops, release 1.2
     - Flip-flops, release 2.0
   * - 0, 1 (top)
     - ``clk``
     - 1,886 each
     - 1,899 each
   * - 2 (top)
     - ``ring_clk``
     - 75
     - 75
   * - 3 + 5e to 6 + 5e (engine e)
     - ``clk``
     - 857, 857, 857 and 858
     - 859, 860, 859 and 860
   * - 7 + 5e (engine e)
     - ``ring_clk``
     - 56
     - 56

The lengths are traced in the final netlists (``scripts/scan_chains.py``),
which also count every register and fail on one outside the chains. Release
1.1 lacked full scan, since the 49 registers of ECO 1 were on no chain; release
1.2 stitched them in by ECO 2, and from release 2.0 the top's own scan
insertion places every register. A full load of the longest chain takes 1,899
shift cycles, about 19.0 us.

Port budgets
------------

The budgets below are the time that the chip takes outside the block, counted
from the mean arrival of the block's clock at its port registers. Minimum
delays are 0. Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and
every output with a 5 fF load. The block keeps the rest of the period, less the
uncertainty of 30 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input, output (ps)
   * - ``pipe<p>_*``
     - functional
     - ``clk``
     - 380
   * - ``cmd_*``
     - functional
     - ``clk``
     - 500
   * - ``ring_in_*``, ``ring_out_*``
     - functional
     - ``ring_clk``
     - 2,000
   * - ``scan_in``, ``scan_out``
     - functional
     - the chain's clock
     - 100
   * - every port
     - shift
     - 10 ns shift clock
     - 2,000

``clk`` and ``ring_clk`` have no path between them outside the block's own
crossings. ``rst_n`` and ``ring_rst_n`` are bounded as given under Clocks and
resets.

Estimates and open checks
-------------------------

The SRAM views of the kit are typical-only, so every timing, power and drop
figure that involves an SRAM is an estimate, at both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Basis
   * - Engine timing views
     - The routed engine with its clock tree and extraction. The SRAM timing
       views are typical-only and carry a 10% derate.
   * - Engine sign-off slack, power and drop
     - Typical-only SRAM views, and the SRAMs' power from their Liberty views.
   * - Top sign-off slack, clock figures and the block's timing views
     - The engine's timing views, written from the engine of the same build.
   * - Flat timing
     - The engine's sign-off netlist and parasitics, read for each of the
       eight instances.
   * - Top power and drop
     - The sign-off's power of the final netlists on the testbench's
       workload at TT, and the bump map given under Power.
   * - Parasitics at SS, TT and FF
     - One extraction, because the kit has one set of extraction rules.

Consume-once grants when the eight copies of the table differ are given in the
interface manual (When the copies differ).

Other checks are limited as follows.

- Antennas are not checked at either level. The sign-off command finds no
  antenna rules in the kit, and the kit's library has no diode, so the
  router's own check reads 0 for the same reason. The chip's antenna rules
  must be checked on the merged layout.
- DRC runs the kit's deck on the windows that the sign-off command draws, a
  fifth of each die, and the router's own check of each whole layout reads
  0 violations. The kit has no layout for the SRAMs, so DRC and LVS take
  them as their pins, and ASAP7 has no LVS deck, so LVS traces metal and
  vias to the cells' pins without extracting devices.
- The top's drop rests on the bump map under Power. A chip with another
  bump map must check the drop again.
- The top's own SLVT share is close to the specification's 32%, because
  timing repair on the spine used SLVT cells.
