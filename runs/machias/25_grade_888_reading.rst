Release 2.1: release 2.0's layouts timed at 888 ps
==================================================

Before any change for the 1.125 GHz grade, the routed engine, the routed top
and the flat netlist of release 2.0 (commit 86927a9, the layouts of its clean
sign-off) were timed at 888 ps. Only the period changed: the functional
constraints take ``clk``'s period, and the bounds derived from it, from one
variable, and ``scripts/path_groups.tcl`` read each level at SS with
``CLK_PERIOD=888``. The netlists and parasitics are those of the sign-off runs
of both levels (``layout/final.v``, ``parasitics/SS.spef``); the top alone was
timed against the engine's SS view. This table is the basis of every later
change for the grade. All figures rest on the typical-only SRAM views and are
estimates.

Failing endpoints by group
--------------------------

An endpoint counts in every group with a failing path into it. "Needs" is the
slack that the group lacks for 0 ps, and for the +16 ps that the plan asked
each level to hold (see the last section for why flat timing does not need
that margin once it reads the sign-off extraction).

.. list-table::
   :header-rows: 1

   * - Group
     - Failing endpoints (flat)
     - Worst slack at 888 ps
     - Needs (0 / +16 ps)
     - Worst path
   * - engine internal
     - 56 (7 in each engine)
     - -27.9 (engine alone and flat)
     - 28 / 44
     - stage 2: node memory ``rdata_out[18]`` to header memory ``addr_in[2]``
   * - offers (E6 to E7)
     - 21
     - -20.2 flat, -22.6 top against the views
     - 23 / 39
     - ``u_engine6/cons_fs_slot[7]`` to ``mark_leaf[50]``
   * - grants (E7 to E8)
     - 0
     - +31.9
     - none
     - arbiter ``grant`` to the engines
   * - maintenance
     - 0
     - +29.2
     - none
     - window and maintenance bus to the engines
   * - leaves and read-back
     - 0
     - +216.6, +269.5
     - none
     -
   * - pipe ports
     - 0
     - keys in +85.2, results out +37.9
     - none
     - ``rst_n`` through engine 7 to ``pipe7_req_ready`` (one-period bound)
   * - command port
     - 0
     - +75.7
     - none
     - ``rst_n`` to ``cmd_ready`` (one-period bound)
   * - top internal
     - 64
     - -30.6
     - 31 / 47
     - ``u_consume_arbiter.split_seen_node[1]`` to ``early[35]``
   * - engine alone, ``rst_n`` to ``pipe_req_ready``
     - 1
     - -15.5
     - 16
     - the engine's share of the one-period bound, derived as in release 2.0
       (one period less 761 ps, 127 ps at 888 ps); the arc takes 142.5 ps

Whole: engine alone -27.9 ps (8 failing endpoints), top alone -30.6 ps (76),
flat -30.6 ps (130). Hold does not depend on the period: flat +23.9 ps at FF.

Ten worst flat paths
--------------------

Launch is the clock's arrival at the launching register, data the delay from
there to the capturing pin, required the capture time less uncertainty and
setup with the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Launch (ps)
     - Data (ps)
     - Required (ps)
     - Slack (ps)
   * - ``split_seen_node[1]``
     - ``early[35]``
     - 423.5
     - 835.4
     - 1,228.3
     - -30.6
   * - ``split_seen_node[0]``
     - ``early[2]``
     - 425.9
     - 827.4
     - 1,222.8
     - -30.5
   * - ``mark_leaf[29]``
     - ``early[27]``
     - 410.2
     - 834.5
     - 1,215.6
     - -29.1
   * - ``split_seen_node[0]``
     - ``early[16]``
     - 425.9
     - 825.8
     - 1,222.9
     - -28.7
   * - ``u_consumed_bits.group_pick_q[2]``
     - ``u_consumed_bits.cand_leaf[0]``
     - 412.1
     - 831.6
     - 1,215.6
     - -28.1
   * - ``u_consumed_bits.sweeping``
     - ``early[11]``
     - 407.0
     - 850.0
     - 1,228.9
     - -28.1
   * - ``split_seen_node[1]``
     - ``early[0]``
     - 423.5
     - 818.0
     - 1,213.5
     - -28.0
   * - engine 4 node memory
     - engine 4 header memory
     - 418.1
     - 797.6
     - 1,187.8
     - -27.9
   * - engine 1 node memory
     - engine 1 header memory
     - 420.0
     - 797.7
     - 1,189.8
     - -27.9
   * - engine 5 node memory
     - engine 5 header memory
     - 420.2
     - 797.6
     - 1,189.9
     - -27.9

Stage delays of the three groups that fail
------------------------------------------

Engine stage 2 (engine alone): the node memory's clock arrives at 187.7 ps
through a BUFx6f that drives 50.6 fF with a 97.7 ps slew (56 ps); its read
takes 239.8 ps (the SRAM arc with its 10% derate); the node code's syndrome and
correction 223 ps; the header address 327 ps; the wire 7 ps; the header
memory's setup 50 ps. The header memory is clocked at 139.7 ps, 48 ps before
the node memory. The node memory's own inputs had +125.0 ps (read address) and
+266.5 ps (write address) at 888 ps, and its hold +103.3 ps; the header memory's
read into stage 3 had +51.2 ps.

Top internal (the arbiter's decision loop): the launch register's clock-to-
output 59 ps; the split compare against ``mark_leaf`` 83 ps; the recent-grant
and busy terms 129 ps; four repeaters on the decision's fan-out 136 ps; two LVT
cells on the path, an OR3x2 driving 18 fF (59 ps, 120 ps slew) and the BUFx2
after it (89 ps), 149 ps together; the take and grant terms 180 ps.

Offers: engine 6's offer register is clocked at 386.0 ps; its clock-to-output,
inverter and port buffer take 92 ps; three hold buffers beside the pin 63 ps;
the arbiter's decision 540 ps; and five hold buffers in front of
``mark_leaf[50]`` 98 ps. At FF that register's hold had +109.1 ps, so the five
were not needed once the top was routed; they were placed by the hold repair
of the tree stage on estimated wires.

Extraction, and the plan's 15 ps (design review Z5)
---------------------------------------------------

With the top's own flow extraction in place of the sign-off's, the same flat
run reads -43.7 ps (offers -27.1 ps, grants +13.1 ps, maintenance +13.2 ps),
the figures that the plan's table took. The top's worst path itself reads
13 ps worse on the flow's extraction, and release 2.0's flat timing used the
flow's extraction for the top and the sign-off's for the engine. That, not the
flat linking, is the 15 ps by which flat timing read worse than the levels. Flat
timing now reads both levels' sign-off extractions where the whole runs have
written them (``make flat-timing``), and the flow's extraction of the top, 13
to 15 ps pessimistic, is the one that the closing loop judges.
