ECO 2: scan for ECO 1's registers
=================================

Release 1.1 added 49 registers in ECO 1 (``u_consume_arbiter.withdraw``,
``u_regs.granted_q``, ``granted_qq``, ``refused_q``, ``refused_qq``,
``withdrawn_q`` and ``errors[3]``) as plain flip-flops on no scan chain, so it
does not have the full scan that the specification asks for. The project's
scan check of that release passed, because it followed each chain from port
to port and never counted the registers left outside. ECO 2 puts the 49 on
the chains by a script on ECO 1's routed top (``flow/machias/eco2.tcl``),
with no change of RTL.

The miss
--------

``scripts/scan_chains.py`` now counts every register of the netlist and fails
when one is on no chain. On release 1.1's layout (``make eco1-scan``) it
fails:

::

    chain 0: 1861 flops, inverting
    chain 1: 1862 flops, not inverting
    chain 2: 75 flops, inverting
    registers: 3847, 3798 on chains, 49 on none
    on no chain: \u_consume_arbiter.withdraw[0]$_DFF_P_ (DFFHQNx2_ASAP7_75t_L)
    ...
    scan_chains: 49 of 3847 registers are on no chain

On release 1.0's layout it passes with 3,798 of 3,798. ``make signoff`` keeps
the failure as the step ``eco1-scan-miss``, which passes only when the check
fails on release 1.1 with exactly 49 registers, and fails when the check
passes (seen with ECO 2's layout put in its place).

The change
----------

Every register without a scan input becomes the scan flip-flop of its drive
and flavour (``DFFHQNx1`` and ``x2`` to ``SDFHx1`` and ``x2``, LVT), as the
released flops were swapped. Its scan enable comes from the enable net of the
nearest released flop, at most four new loads on each of the 19 nets used.
Each chain of ``clk`` takes half of the 49, so that the two stay within one
flop of each other as released, and each flop goes between the two
neighbours in its chain that add the least wire, taking over the net that fed
the second one's scan input. The chains' ends are not moved. A scan flop is
five sites wider, so each took the nearest fill gap with room, as ECO 1's
cells did. 86.2 um of chain wire was added.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.1
     - Release 1.2
   * - 0
     - ``clk``
     - 1,861 (49 registers on no chain)
     - 1,886
   * - 1
     - ``clk``
     - 1,862
     - 1,886
   * - 2
     - ``ring_clk``
     - 75
     - 75

After stitching, the five ``withdrawn_q`` registers of pipes 0 and 4 to 7
missed setup at SS by up to 5.3 ps. Their path runs from the reset register
through ECO 1's reset gating to a ``NOR2x1`` that ECO 1 left at the west edge,
120 um from the register block, and the scan flop's data input needs 23.6 ps
of setup where the plain flop needed 11.0:

::

    1257.6 v eco1_63087/Y (NOR2x1_ASAP7_75t_L)
    1270.4 v u_regs.withdrawn_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -23.6 1265.1   library setup time
      -5.3   slack (VIOLATED)

Repair found no move, since ECO 1's cells were held and scan flops are not
among the cells it may choose. The five gates that drive the failing data
inputs now take their SLVT twins, which have the same footprint and pins, so
no wire changed, and the worst of these paths went to +11.0 ps. Shift-mode
hold on the new links was met without a buffer, so no cell was added.

Results
-------

Timing from the ECO's own extraction (``build/eco2/logs/6_final.log``):

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - ECO 1
     - Stitched
     - Final
   * - Functional setup, SS
     - +1.25
     - -5.35
     - +1.21
   * - Functional hold, FF
     - +7.45
     - +6.64
     - +6.64
   * - Shift setup, SS
     - +6,962.1
     - +6,960.9
     - +6,960.9
   * - Shift hold, FF
     - +7.45
     - +6.64
     - +6.64

The worst shift hold is the new link into ``u_regs.refused_q[7]``. The sign-off
command's whole run of ``machias-eco2`` on this layout, in the working build
before the testbench checks of the same release, passed every check but
``record``, which needed the first ``--record`` run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``machias-eco1``
     - ``machias-eco2``
   * - Setup, SS, both modes (ps)
     - +7.6 (shift +6,986.6)
     - +7.5 (shift +6,985.0)
   * - Hold, FF, both modes (ps)
     - +7.3
     - +6.2
   * - Cells added, removed, resized, moved
     - 1,168, 127, 0, 33
     - 0, 0, 54, 49
   * - Nets rerouted
     - 7,898
     - 303
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Equivalence with ECO 1's synthesized RTL, scan held off
     - pass
     - pass

The moved cells are the 49 registers, 3.3 um on average and 7.8 um at most.
The project's checks of ECO 2's layout pass: ``eco2-scan`` (three chains, and
each of the 49 registers seen to shift both values at its traced position;
the watch failed as it should with one register's position moved by one),
``eco2-check``, ``eco2-final-vt`` (SLVT 28.0% of the top's own cells),
``eco2-clocks``, ``eco2-flat-timing`` (setup +1.2 ps at SS, hold +6.6 ps at
FF in both modes) and ``eco2-pins`` (1,418 pins and the outline unchanged).
Timing rests on the SRAMs' typical-only views and the engine's timing views,
so it is an estimate.

Not done
--------

The four-state check of the project is a simulation of the RTL, which ECO 2
does not change, so ECO 1's runs stand for it; the sign-off command's
``gatesim`` runs the bench on ECO 2's netlist. A four-state run of the
``xcheck`` bench on release 1.1's routed netlist was tried by hand: it showed
``scan_out`` unknown in the functional mode, as expected of chains of
registers without reset, and ``ring_out_data`` unknown for three cycles at
cycle 51 after reset. That second finding was not followed up. The view
comparison covers the pipe and command ports only: the block's timing views
are written in the functional mode and carry no scan arcs, and flat timing
covers the scan ports in the shift mode.
