Top cell census after ECO 1
===========================

The top's own cells grow from 33,368 in release 1.0's synthesis to 51,476 in
the release's routed top and to 52,517 in ECO 1's routed top. Every figure
below comes from the layouts that were built from commit 7f201c4 (release 1.1):
the release's stage databases (``build/machias/2_1_floorplan.def`` to
``6_final.def``), ECO 1's routed top (``build/eco1/6_final.def``) and the
synthesized netlists. The count leaves out the eight engines, 96,750 decap
cells, 27,671 fill cells and 4,786 tap and end cap cells (``TAPCELL``).

ECO 1's layout is the released routed top with the changed cones copied in,
so its cells are compared with the release's synthesis, not with the ECO's
(33,497 top cells). Of the 33,368 synthesized cells, 32,092 are still in the
layout. Timing repair took out 1,240 as it rebuilt cones of logic (410 at
detailed placement, 66 at the clock tree and 764 at global route), and the
ECO's sweep took out 36. The layout added 20,425 cells.

Kinds
-----

A cell's kind is given by the name prefix that the stage gives it and by the
first stage database in which its name appears. The swap to scan flops keeps
each register's name, so it adds area (+276.9 um2 on 3,798 flops) and no
cells. The cells that serve scan are found by their nets instead. These are
the buffers whose chain starts at ``scan_en``, ``test_mode`` or a ``scan_in``
port, or ends only on SI and SE pins, engine scan pins or ``scan_out``
ports. They are counted as scan and taken out of the kind that their names
give (724 slew and load buffers, 231 hold buffers, 69 port buffers, 39 setup
buffers and the two scan port buffers).

.. list-table::
   :header-rows: 1

   * - Kind
     - Found by
     - Cells
     - Area (um2)
     - Power, TT (mW)
     - Added at stage
   * - Hold buffers
     - ``hold*``
     - 3,538
     - 304.4
     - 0.341
     - 4_1_cts 695, 5_1_grt 614, 5_3_eco 2,229
   * - Setup repair
     - ``rebuffer*``, ``remap*`` from detailed placement on
     - 2,988
     - 302.4
     - 0.228
     - 3_3_placed 977, 4_1_cts 515, 5_1_grt 1,496
   * - Slew and load repair
     - ``load_slew*``, ``wire*``, ``max_length*``, and ``rebuffer*`` of the
       timing-driven global placement, whose only repair is for slew, load
       and fanout
     - 10,090
     - 988.2
     - 0.871
     - 3_1_global 3,519, 3_3_placed 702, 4_1_cts 25, 5_1_grt 5,843,
       5_3_eco 1
   * - Port buffers
     - ``input*``, ``output*``
     - 1,274
     - 116.2
     - 0.132
     - 3_1_global 1,274
   * - Clock tree
     - ``clkbuf*``, ``engine_clock_delay*``
     - 270
     - 42.1
     - 2.394
     - 4_1_cts 270
   * - Scan
     - chain ends, as above
     - 1,065
     - 116.4
     - 0.008
     - 3_1_global 301, 3_3_placed 54, 4_1_cts 141, 5_1_grt 530, 5_3_eco 39
   * - Tie cells
     - ``TIEHI``, ``TIELO`` masters
     - 32
     - 1.4
     - 0.000
     - 3_3_placed 32
   * - ECO 1 logic
     - ``eco1_*`` and the 49 new registers
     - 1,048
     - 107.8
     - 0.147
     - ECO 1
   * - ECO 1 repair
     - buffers added by the ECO's repair
     - 120
     - 9.1
     - 0.001
     - ECO 1
   * - Total
     -
     - 20,425
     - 1,987.9
     - 4.122
     -

Net groups
----------

Each added buffer is traced through the other added buffers and inverters to
its chain's driver and loads. A driver or load that is a port, an engine pin
or a register names the group directly, and one that is a logic gate is named
by the ports, engine pins and registers nearest to it in its fan-in or
fan-out. The groups are tried in the order of the table. Pipe keys and tags
are chains from a ``pipe*_req_key`` or ``pipe*_req_tag`` port that load only
the engines' key and tag pins. The spine is every other chain that reaches an
engine pin (offers, grants, leaves, read-back and the maintenance broadcast).
The consume arbiter is logic whose nearest registers are in the arbiter or
the consumed-slot bits, and other is the update engine, window generator,
reset distribution and register block.

.. list-table::
   :header-rows: 1

   * - Net group
     - Hold
     - Setup
     - Slew and load
     - Port
     - Clock
     - Scan
     - Tie
     - ECO 1 logic
     - ECO 1 repair
     - Total
   * - Pipe keys and tags
     - 2,374
     - 0
     - 0
     - 896
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3,270
   * - Pipe valid, ready and results
     - 157
     - 0
     - 0
     - 212
     - 0
     - 0
     - 0
     - 181
     - 18
     - 568
   * - Spine
     - 262
     - 250
     - 2,869
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 3,381
   * - Command port
     - 706
     - 23
     - 163
     - 131
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,023
   * - Ring
     - 28
     - 0
     - 802
     - 35
     - 0
     - 0
     - 31
     - 68
     - 1
     - 965
   * - Consume arbiter
     - 6
     - 2,632
     - 5,924
     - 0
     - 0
     - 0
     - 1
     - 704
     - 62
     - 9,329
   * - Clock trees
     - 0
     - 0
     - 0
     - 0
     - 270
     - 0
     - 0
     - 0
     - 0
     - 270
   * - Scan
     - 0
     - 0
     - 0
     - 0
     - 0
     - 1,065
     - 0
     - 0
     - 0
     - 1,065
   * - Other
     - 5
     - 83
     - 332
     - 0
     - 0
     - 0
     - 0
     - 95
     - 39
     - 554

Hold aim on the pipe keys and tags
----------------------------------

The ECO stage of the release times the pipe keys and tags as if their data
could change 35 ps before the clock (specification, Clocking). Its hold
repair added 2,172 buffers on those chains, 189.8 um2, where the repairs of
the clock tree and global route stages, with their 5 ps margin, had added 70
and 132. These 2,172 cells are the aim's share. The sign-off power check of
``machias-eco1`` gives them 0.292 mW, which is 3.2% of the top's own
9.20 mW and 0.11% of the 271.6 mW of the top with its engines. That figure is
the sum of the check's per-instance table
(``build/signoff/machias-eco1/power/instances.tsv``), at TT with the TT
extraction and the activity of the bench's workload run, and is an estimate.

The hold slack that the 896 key and tag endpoints would keep without the aim
is estimated from flat timing of ECO 1's top with the engine's sign-off
netlist and extraction, at FF in the functional mode, as the flat timing run
reads them. For each endpoint the worst hold path is taken, and the delays of
the aim's buffers on it (from input pin to output pin) are subtracted from
its slack. The wires that the buffers split and the loads of the cells before
them are left as they are, and the SRAM views are typical only, so the
figures are estimates.

.. list-table::
   :header-rows: 1

   * - Keys and tags of
     - Endpoints
     - Flat hold at FF (ps)
     - Without the aim, estimate (ps)
   * - Pipe 0
     - 112
     - +45.9
     - +9.2
   * - Pipe 1
     - 112
     - +43.7
     - +7.8
   * - Pipe 2
     - 112
     - +42.6
     - +11.2
   * - Pipe 3
     - 112
     - +43.1
     - +10.3
   * - Pipe 4
     - 112
     - +45.1
     - +9.7
   * - Pipe 5
     - 112
     - +45.8
     - +13.1
   * - Pipe 6
     - 112
     - +43.3
     - +8.1
   * - Pipe 7
     - 112
     - +43.3
     - +12.4

No endpoint falls below 0 in the estimate, and the worst keeps 7.8 ps
(pipe 1). The same script run by openroad's own timer on the same inputs read
every figure 3 to 8 ps lower (worst +2.3 ps, pipe 6), so the estimate's
margin is within the spread of the method, and it does not show that the aim
can be taken out. The flat run of record 12, which missed by 15.0 ps before
the aim, timed an earlier layout with another reference register. The worst pipe input
in the flat timing run (+16.4 ps) is a valid bit, which the aim leaves out.

How the tables are made
-----------------------

The tables were made by ``make top-census`` (the tools' make include gives
the commands). It times the worst hold path of each key and tag endpoint with
``scripts/pipe_hold_paths.tcl`` (about 3 minutes and 4.5 GB), and
``scripts/top_cell_census.py`` then reads the synthesized netlists, the stage
DEFs, the LEF views, the power table and that path table and prints the
tables.

Not measured: the power at SS or FF, the hold slack of a top rebuilt without
the aim (the estimate stands in for it), and the setup cost of the aim's
buffers on the key paths. The flat timing run itself was not repeated, and
its figure for the valid bits is read from its log of the same layout. A logic gate's group rests on the registers nearest
to it, so a gate between two groups is counted once, in the first group of
the table that it reaches.
