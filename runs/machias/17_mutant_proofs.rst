Proofs for two surviving mutants
================================

Two mutants survive the sign-off command's mutant runs of release 1.1
(``build/signoff/*/mutants/mutants.csv`` of the clean build of commit
7f201c4). The command cuts the SRAM instances out of its own proof, so the
node word that the engine reads is a free input there, and both mutants then
change an output.

.. list-table::
   :header-rows: 1

   * - Level and number
     - Change
   * - ``machias`` 18, ``machias-eco1`` 19
     - ``rtl/engine_node.v:26``: ``u_engine2.u_node.node[4]`` stuck at 0 as the
       select of ``key[node[6:0]]``, which gives ``fs_leaf[0]``
   * - ``lookup_engine`` 23
     - ``rtl/key_compact.v:22``: ``pos3 == index[6:0]`` inverted in
       ``u_fs_compact.removed``, for the one unrolled compare against position
       73 (the mutated netlist compares ``config_word[27:21]`` with ``7'h49``)

Where they show
---------------

``node[6:0]`` is cut 0 of the decoded node row. Every node keeps cut 0 at key
position 72 and cut 1 at 73, because a split only appends cuts 2 and 3
(interface manual, Trees), and 72 has bit 4 clear. The first mutant therefore
shows only when the decoded cut 0 has bit 4 set. A single flipped bit is
corrected. Two flipped bits, which ``ECC_INJECT`` can store in a node write,
raise ``uncorrectable``. The manual defines the lookup then, since the key
reaches no fully specified leaf (interface manual, Stored entry), and leaves a
command through that node undefined (interface manual, Where requests
meet). Three or more flipped bits are not defined.

The second mutant changes ``removed[73]`` only when no other cut is at 73. The
engine's compaction takes the node's cuts 0 and 1 as ``pos4`` and ``pos5``,
so ``pos5`` is 73 for every node that decodes, and bit 73 is removed whatever
the inverted compare gives. A root cut 3 at 73 breaks the configure rule
(interface manual, Configure word), and bit 73 is removed in that case too.
The mutant shows only for a node whose cut 1 is not 73, that is, a node with
two or more flipped bits.

Proofs
------

``scripts/survivor_proofs.sh`` copies the two modules, makes each mutant
from the copy, and proves a miter of the original and the mutant with
SymbiYosys (smtbmc with Yices, combinational, depth 1). The node miter builds
the node word from a node row with the SEC-DED encoder and XORs it with a
free flip pattern.

.. list-table::
   :header-rows: 1

   * - Miter
     - Assumed from the manual
     - Outcome
     - Time (s)
   * - Node, ``defined_one_flip``
     - cuts 0 and 1 at 72 and 73, cuts 2 and 3 at most 103, 2 to 4 cuts, at
       most one flipped bit
     - proved: ``fs_leaf`` and every other output equal
     - 3
   * - Node, ``defined_two_flips``
     - as above, exactly two flipped bits
     - proved: ``uncorrectable`` is set and ``node_ok`` is 0
     - 7
   * - Node, ``defined_two_flips_change``
     - as above
     - reached: ``fs_leaf`` differs, with word bits 2 and 4 (cut 0) flipped
     - 1
   * - Node, ``free_word``
     - none
     - counterexample: a word of many flips that decodes with ``uncorrectable``
       low and bit 4 of cut 0 set
     - 0
   * - Compaction, ``node_cuts``
     - ``pos4`` = 72, ``pos5`` = 73
     - proved: ``compact`` equal for every key and root cut
     - 5
   * - Compaction, ``node_cuts_root_rules``
     - as above, root cuts different, at most 103 and off 72 and 73
     - proved
     - 7
   * - Compaction, ``free_positions``
     - none
     - counterexample: ``pos3`` = ``pos5`` = 95
     - 3

Both mutants therefore change no output of their module under any input that
the manual defines, except a node with two flipped bits, where the first
mutant changes ``fs_leaf`` while ``node_ok`` is 0. That case was not proved
at the engine or the top. Reading the engine's RTL, the header and bank reads
take ``fs_leaf`` only with ``node_ok`` set, but ``lk_fs_leaf`` takes it on
every valid key and carries it to the consume arbiter's leaf compares, and
``rb_fs_leaf`` gives it to the update engine on a probe, where the manual
leaves the command undefined. No counterexample lies in a defined case, so no
test is missing from these proofs.

Run ``sh scripts/survivor_proofs.sh WORK`` from the project's root (about 23
s on two cores). It passes when the five defined cases hold and both free
cases fail.
