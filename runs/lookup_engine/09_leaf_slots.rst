Leaf sizes 3 to 6
=================

The engine is hardened at four slots a leaf, but the requirements accept 3 to
6, so the RTL has to elaborate and work at each. Before this change the slot
numbers were two bits wide wherever they were stored or returned: on
``maint_slot``, ``rb_slot`` and each ``cons_fs_slot`` field, in the held
window address and in the three-bit candidate index of the read-back, which
has ``LEAF_SLOTS`` + 4 candidates. At 5 and 6 slots the RTL still
elaborated, with width warnings only, but an entry write to slot 4 or 5 landed
in slot 0 or 1, a read-back named the wrong slot, and candidates 8 and 9 (the last
wildcarded slots) could not be named. At 3 slots nothing was too narrow.

The engine now derives ``SLOT_BITS`` from ``LEAF_SLOTS`` (2 bits at 3 and 4, 3
bits at 5 and 6) for those ports and the priority logic's order output, and
the candidate index is one bit wider than a slot number. The wildcarded offset
of a probe's read-back is still taken modulo 4 from the index, in a 2-bit
wire, because a wider subtraction would give a wrong offset at 5 slots.

Equivalence at 4 slots
----------------------

``make engine-rtl-equiv ENGINE_RTL_BASE=d637b04`` synthesized the changed
engine at 4 slots (19,335 cells, 3,494 registers) and proved it equal to the
RTL of d637b04 with the job of the placed engine's proof, with ``scan_en``
held at 0 and ``test_mode`` left free. The proof passed with its certificate
checked, and the whole target took 11 s. Synthesis of the RTL of d637b04 with
the same script also gave a netlist identical byte for byte to that of the
changed RTL. To see the proof fail, the reference was made once from a copy of
d637b04 whose wildcarded offset subtracted 1 in place of the base. That job
ended without a proof (exit 2) and named two bits of one register as the points
that differ, so it failed as it should.

Testbench run slots
-------------------

The engine testbench gained the run ``slots``, written from the interface
manual. It waits for the sweep and writes every fully specified slot of leaves
0 and 243 in maintenance windows, one in 32 cycles, with check bits computed
from the SEC-DED code section and keys compacted as the Stored entry table
gives. Then it writes both headers. These two leaves are reached whatever the
bit order of the root's cuts, because their four root bits are equal. A
wildcarded entry is written by an addressed read and a merge-write into
wildcarded slot 3, which is candidate ``LEAF_SLOTS`` + 3. Addressed reads of
leaf 0, a probe of leaf 243's last slot, a probe of the wildcarded entry and a
probe of an absent ID are checked at ``rb_*`` in cycle 7 of their windows.
The keys are then offered one a cycle, with an empty window among them: one
key a slot, a key that matches the wildcarded entry only, two misses, and
leaf 243's last slot, which is consume-once, granted once and left without a
grant once. Every result is checked in cycle C + 9, the leaves in C + 3 and the
offers in C + 7. The engine's size comes from the define
``ENGINE_LEAF_SLOTS``, and without it the engine keeps its own parameter, so
that the sign-off command's runs of this file on a netlist see no override.

``make engine-slots`` runs it at each size and fails if any run fails.

.. list-table::
   :header-rows: 1

   * - ``LEAF_SLOTS``
     - Results (hits)
     - Cycles
     - Wall time
     - On the RTL of d637b04
     - Synthesis, cells (registers)
   * - 3
     - 10 (7)
     - 875
     - 1 s
     - passes
     - 18,139 (3,293)
   * - 4
     - 12 (9)
     - 973
     - 1 s
     - passes
     - 19,335 (3,494)
   * - 5
     - 14 (11)
     - 1,071
     - 1 s
     - fails (read-back entries and slots, wrong IDs)
     - 20,503 (3,702)
   * - 6
     - 16 (13)
     - 1,169
     - 1 s
     - fails (read-back entries and slots, wrong IDs)
     - 21,384 (3,904)

Lines of the run at 6 slots:

::

    NOTE LEAF_SLOTS 6: 12 entries in leaves 0 and 243, 16 results, 13 hits, 1 cycles waited
    FIGURE cycles 1169
    BENCH PASS

With one expected ID raised by 1 for slot 4, the runs at 5 and 6 failed, and
the target with them:

::

    ERROR cycle 1149: key 4: result valid 1 hit 1 ID 128 action 204 tag 4, expected hit 1 ID 129 action 204
    ERROR cycle 1156: key 10: result valid 1 hit 1 ID 228 action 214 tag 10, expected hit 1 ID 229 action 214
    BENCH FAIL 2 errors

The same file also built and passed in Verilator at the engine's own size
(runs ``gates`` and ``slots``) and at 3, 5 and 6 slots (run ``slots``), and
the ``gates`` run prints what it printed before. The sign-off command's
``design`` and ``bench`` groups passed on the changed RTL, but they run the
top's testbench, not this one. The cell counts come from the
synthesis estimate with ``LEAF_SLOTS`` set when the RTL is read. At 5 and 6
slots that estimate met the clock with 1 ps and 0 ps to spare, against 11 ps
at 4, on the path from the node memory to the header memory's address.

Not run: coverage, mutants and netlist simulation of the engine testbench,
and any layout at 3, 5 or 6 slots. The floorplan has room for four banks
only, so those sizes are checked in RTL and synthesis alone.
