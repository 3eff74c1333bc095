Testbench coverage and mutants
==============================

The testbench reached the sign-off's coverage bar at once, but its first
mutant runs caught 21 of 30 mutants over the top's modules and 19 of 30 over
the engine's, against 26. Each survivor was read from ``mutants.csv``, the
behaviour it changes was found in the interface manual or the specification,
and a check for that behaviour was added. Each new check was replayed against
its mutant and seen to fail there, and passes with no mutant.

.. list-table::
   :header-rows: 1

   * - Draw
     - First run
     - After the new checks
     - Bar
   * - Top, all modules
     - 21 of 30
     - 28 of 30
     - 26
   * - Top, control logic
     - 15 of 20
     - 17 of 20
     - 14
   * - Engine, all modules
     - 19 of 30
     - 27 of 30
     - 26
   * - Engine, control logic
     - 14 of 20
     - 18 of 20
     - 14
   * - Lines, all runs
     - 98.7%
     - 99.5%
     - 90%
   * - Branches, all runs
     - 97.1%
     - 98.4%
     - 90%

The checks added: pairs of pipes tying on one consume-once entry, lowest-ID
order over every ordered pair of slots, node cuts rotated by node and
wildcarded entries spread over every node, a consumed slot still refused while
other slots are cleared, inserts into leaves whose consume deletes still wait,
single flips at 16 positions and in every wildcarded slot, double flips in
wildcarded slots 2 and 3, every one-bit neighbour of sixteen entries under
four root configurations (the key compaction), a write sent to a ring node
while it is busy with a read, the lookup and hit counters past 65,536 at the
end of the fill run, and a counter clear followed by a ring reset.

Survivors left, each with its reason:

- top 1: the saturation of ``ECC_UNCORRECTABLE`` shows only at 65,535 counts;
- top 18: bit 4 of node cut 0 in engine 2, which is always 72 and shows only
  through a command on an uncorrectable node row, which the interface manual
  leaves undefined;
- top control 90, 103 and 106: extra loads of the maintenance-bus register and
  of the issue flag that hold the same values, and read-back data taken a few
  cycles later, which the interface manual allows;
- engine 13 and 18: a clock gate's test enable and a wildcarded bank's enable,
  which change nothing in functional mode;
- engine 23: ``pos3 == 73`` inverted, visible only with a root cut at 73, which
  the interface manual makes undefined because node cut 1 is always 73.

The nine runs take about 48 s together in the two-state simulator on a loaded
machine, over the aim of 40 s; the fill run alone takes 27 s. All nine also
pass in the four-state simulator. Not checked: the saturation of the 16-bit
counters.
