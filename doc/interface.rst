Machias-EXP interface
=====================

This manual gives what is seen at the ports and registers of ``machias`` and of
its partition ``lookup_engine``: signals, timing in cycles, word formats, the
register ring and the outcome wherever two requests meet on one address or
resource. The plan (Machias-EXP specification) gives the reasons and the
physical side. All multi-bit fields are little-endian in the word (bit 0 is the
least significant), and a range ``[a:b]`` has ``a`` as its most significant bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 1.0625 GHz (941 ps). Every pipe, command and spine port is
       sampled on its rising edge.
   * - ``ring_clk``
     - in
     - Register ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low, asynchronous assertion.
   * - ``ring_rst_n``
     - in
     - Reset of the ``ring_clk`` domain, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional mode. ``scan_in`` is
       ignored while ``scan_en`` is 0.
   * - ``test_mode``
     - in
     - Test mode. Holds the synchronized resets inactive and bypasses
       clock gates. Held at 0 in functional mode.
   * - ``scan_in[42:0]``, ``scan_out[42:0]``
     - in, out
     - Scan chains, one bit a chain (see `Scan chains`_).

``rst_n`` is synchronized to ``clk`` once, in the top, and reaches every engine
through registers of equal depth, so the top and all eight engines leave reset
in the same ``clk`` cycle. ``ring_rst_n`` is synchronized in each ring node.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` domain
     - ``ring_clk`` domain
   * - ``rst_n`` low, ``ring_rst_n`` high
     - Table, configuration, registers (to their reset values), counters,
       pipelines and the command interface reset. Every ``pipe<p>_req_ready``
       and ``cmd_ready`` is low from cycle E + 3, where cycle E begins at the
       first rising edge of ``clk`` that samples ``rst_n`` low. After release
       the initialization sweep runs (256 cycles plus the reset pipeline)
       before any ``ready`` rises.
     - The ring keeps passing words. An access addressed to any node is
       dropped while that node's crossing is in reset, and no response leaves
       for it.
   * - ``ring_rst_n`` low, ``rst_n`` high
     - Lookups and commands go on undisturbed. Register values in the ``clk``
       domain keep their values; only the crossing ends are held in reset.
     - Every ring node drops all words from the first ``ring_clk`` edge at
       which ``ring_rst_n`` is low until its own synchronized reset is over.
       The top's output register is reset through a synchronizer, so
       ``ring_out_valid`` can still be 1 in the cycle after that first edge,
       carrying the word that engine 4 sent in the cycle before it. At power-up
       the output register holds an unknown word until the reset has passed
       its synchronizer, so ``ring_out_valid`` is meaningful only while
       ``ring_rst_n`` is high.
   * - Both low
     - As for ``rst_n``.
     - As for ``ring_rst_n``.

Each ring node synchronizes ``ring_rst_n`` and ``rst_n`` to ``ring_clk``
through two flip-flops, and its ``clk`` end takes ``xing_rst_n`` from the top.
A reset seen by either end freezes both ends of the node's crossing, and the
two ends clear their handshake together before either serves again, whatever
the length and phase of the reset. No access is carried out twice and no
response leaves without its request. A ring access caught by either reset is
dropped: it gets no response, and a write caught after the ``clk`` side took
it may or may not have taken effect. A response whose header has left always
sends its data word, unless ``ring_rst_n`` stops every word on the ring.

The ring reset ends for every node at the third rising edge of ``ring_clk``
after ``ring_rst_n`` rises, and passing words flow again from that edge. After
``ring_rst_n`` alone has been low for at least 24 ns (six ``ring_clk``
cycles), each node's crossing has cleared itself while the reset lasted, so an
access that starts after the reset is over behaves normally, including one
whose first word is sampled at that third edge. After a shorter ring reset, and
after the release of ``rst_n``, alone or with ``ring_rst_n``, a node serves an
access whose first word is sampled at the twelfth rising edge of ``ring_clk``
after the release or later. An access addressed to it whose first word is
sampled earlier may be dropped, so after such a reset the master waits until
that edge. A pulse of ``rst_n`` that no
rising edge of ``clk`` samples does not reset the ``clk`` domain: it can drop a
ring access in flight, and nothing else changes.

Unknown outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At power-up every register holds an unknown value until the reset of its domain
has acted. With ``rst_n`` low, every ``pipe<p>_req_ready`` and ``cmd_ready`` is
0 from the fourth rising edge of ``clk``, after the reset's two synchronizer
stages and its two distribution stages, and every ``pipe<p>_rsp_valid``,
``rsp_hit``, ``rsp_id``, ``rsp_action`` and ``rsp_tag`` is 0 from the fifth,
after the output register too. With ``ring_rst_n`` low, ``ring_out_valid`` is 0 from the
second rising edge of ``ring_clk``. From then on these outputs are never
unknown. In the functional mode two outputs can still be unknown.

.. list-table::
   :header-rows: 1

   * - Output
     - Unknown
     - Reason
   * - ``ring_out_data``
     - While ``ring_out_valid`` is 0: after power-up until the 13th rising
       edge of ``ring_clk`` with ``ring_rst_n`` low, when ``ring_in_data``
       is known
     - The ring's data registers have no reset. Each node's output select is
       cleared by its synchronized reset at the third edge, and a word then
       takes one edge through each of the ten stages. A word with
       ``ring_out_valid`` = 1 is known whenever the word that entered was.
   * - ``scan_out[42:0]``
     - At any time while ``scan_en`` is 0
     - Each bit is the last flip-flop of its chain, a functional register,
       often without reset. It carries meaning only in shift mode.

In ``lookup_engine`` the data outputs to the spine (``lk_fs_leaf``,
``lk_wc_leaf``, ``cons_fs_slot``, ``cons_wc_slot`` and every ``rb_`` output
but ``rb_valid``) can likewise be unknown while their valid is 0, and the top
takes them only with it. The four-state runs of the RTL and of the routed
netlists check these rules (``make sim-xcheck`` and ``make xcheck-netlists``).

Pipe ports
----------

There are eight pipes, p = 0 to 7. Pipes 0 to 3 have their pins on the north
edge and 4 to 7 on the south edge, in pipe order from west to east.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``pipe<p>_req_valid``
     - in
     - 1
     - A key is offered.
   * - ``pipe<p>_req_ready``
     - out
     - 1
     - The key is accepted in a cycle in which valid and ready are both 1.
   * - ``pipe<p>_req_key``
     - in
     - 104
     - The five-tuple (see `Key`_).
   * - ``pipe<p>_req_tag``
     - in
     - 8
     - Returned unchanged with the result.
   * - ``pipe<p>_rsp_valid``
     - out
     - 1
     - A result. There is no back-pressure.
   * - ``pipe<p>_rsp_hit``
     - out
     - 1
     - 1 for a match, 0 for a miss.
   * - ``pipe<p>_rsp_id``
     - out
     - 11
     - Expectation ID of the match; 0 on a miss.
   * - ``pipe<p>_rsp_action``
     - out
     - 10
     - Action of the match; 0 on a miss.
   * - ``pipe<p>_rsp_tag``
     - out
     - 8
     - The tag of the key.

``ready`` does not depend on ``valid``, and changes only at rising edges of
``clk``. While ``ready`` is 0, ``valid`` may fall and the key and tag may
change; those of the cycle of acceptance are taken. It is 0 during a reset of ``clk``'s domain (below), during the
initialization sweep, and in the maintenance window, which is one cycle in
every 32, the same cycle on all eight pipes. Otherwise it is 1. A key accepted in
cycle C gives its result with ``rsp_valid`` = 1 in cycle C + 9, exactly, and
results leave in acceptance order. A key that waits for the window is accepted
one cycle later, so a key that is valid at the pin in cycle V has its result by
cycle V + 10. ``rsp_valid`` is 0 in every other cycle, and ``rsp_hit``, ``id``,
``action`` and ``tag`` are 0 when ``rsp_valid`` is 0.

A reset of ``clk``'s domain ends the keys in flight. Let cycle E begin at the
first rising edge of ``clk`` at which ``rst_n`` is low. ``ready`` is 0 from
cycle E + 3 until the sweep after release has ended. A key accepted in cycle
E - 6 or earlier gives its result as usual, and a key accepted in cycles E - 5
to E + 2 gives no result. ``rsp_valid`` is 0 from cycle E + 4 until the result
of the first key accepted after the reset.

Key
~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[103:72]``
     - source address
   * - ``[71:40]``
     - destination address
   * - ``[39:24]``
     - source port
   * - ``[23:8]``
     - destination port
   * - ``[7:0]``
     - protocol

Result
~~~~~~

An expectation matches a key when every field is equal, except that a source
address, destination address or source port of all zeros in the expectation
matches any value. Destination port and protocol are always compared as values.
An expectation with no zero field among the first three is fully specified; any
other is wildcarded.

The result of a key is the first expectation, in this order, that matches and is
either persistent or consume-once and granted:

1. fully specified matches, lowest ID first;
2. wildcarded matches, lowest ID first.

Two matches of equal ID in one tree rank by slot, the lower slot first. An
insert takes the lowest slot of its leaf that is free, so between two
expectations of equal ID in one leaf the order of their inserts, and of the
deletes and splits before them, decides which ranks first.

A key that matches nothing in that list is a miss. A consume-once expectation
matches exactly one key chip-wide. Among keys that reach the consume arbiter in
the same cycle, the lowest-numbered pipe wins. A consume-once expectation that
was granted earlier is never granted again; a key that reaches it later is
refused that expectation and takes its next match in the list. The grants of
one cycle are those of a decision made pipe by pipe in pipe order, in which
each key takes the first expectation of its list that is persistent, or
consume-once and neither granted earlier nor taken by a lower pipe in the
cycle. This holds while the eight engines' copies of the table are equal; when
an upset makes them differ, the grants and results follow `When the copies
differ`_.

A granted consume-once expectation is deleted from the table by the top, without
a command (see `Consume-once`_).

Lookups never stall on consumes or commands. A key accepted while a command is
being carried out sees the table as it was before the command or as it is after
it, never a mix; the order in which a command becomes visible to lookups on the
eight pipes is the same cycle on every pipe.

Command port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``cmd_valid``
     - in
     - 1
     - A command is offered.
   * - ``cmd_ready``
     - out
     - 1
     - The command is accepted in a cycle in which valid and ready are 1.
   * - ``cmd_data``
     - in
     - 128
     - The command word.

Commands are carried out one at a time, in order. ``cmd_ready`` changes only
at rising edges of ``clk``. While it is 0, ``cmd_valid`` may fall and the
command word may change; those of the cycle of acceptance are taken. It is 0 from cycle E + 3 of a reset of ``clk``'s
domain (see `Pipe ports`_) until the sweep after release has ended, and from
the cycle after an acceptance until the command has finished. A reset ends a
command in progress. There is no completion output: the effect is seen by
lookups and in the ring counters. A command has finished no later than the
cycle in which ``cmd_ready`` rises again, and from that cycle on every lookup
accepted sees it.

Command word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[127:126]``
     - opcode: 0 insert, 1 delete, 2 configure, 3 reserved
   * - ``[125]``
     - consume-once flag (insert)
   * - ``[124:114]``
     - ID, 0 to 2046
   * - ``[113:104]``
     - action
   * - ``[103:0]``
     - key, in the format above

Insert adds an expectation. It is refused, counted in ``REFUSED_INSERTS`` and
leaves the table unchanged when:

- the ID is 2047;
- its wildcarded leaf already holds four expectations;
- its fully specified leaf is full and cannot be split (the node already cuts
  four bits, or no key bit separates the leaf's entries and the new one);
- a word that decides it is uncorrectable in both engine 0 and engine 1 (see
  `Read-back copies`_). This refusal also sets ``ERROR_FLAGS`` bit 4.

A slot counts as occupied while it is consumed and not yet deleted, or while its
stored word is uncorrectable in both engines 0 and 1. An insert whose key and ID equal a stored
expectation that has not been granted changes nothing and is not counted.

An insert never depends on the order of consume deletes. When its key and ID
equal a consume-once expectation that has been granted and still waits for its
delete, or when its leaf has no free slot but holds a consumed one, the top
first deletes that leaf's lowest consumed slot, as a consume delete would, and
then starts the insert again. An expectation inserted again after its grant is
therefore stored again and counted in ``INSERTS``, and an insert into a leaf
that is full of consumed entries is stored without a split or a refusal.

Delete removes the expectation with equal key and equal ID; zero fields
are compared as values here, so the delete of a narrow wildcarded expectation
never removes a broader one. A delete that finds nothing changes nothing. A
delete with ID 2047 finds nothing. A
delete whose deciding words are uncorrectable in both engine 0 and engine 1
is refused, counted in ``REFUSED_DELETES``, sets ``ERROR_FLAGS`` bit 4 and
leaves the table unchanged (see `Read-back copies`_). A
delete that finds a consume-once expectation that has been granted removes it,
is counted in ``DELETES`` and takes the place of its consume delete, so the
entry count drops once and no consume delete follows for that slot.
Configure is accepted only while the table is empty; otherwise it is refused and
sets ``ERROR_FLAGS`` bit 1. Opcode 3 is refused and sets ``ERROR_FLAGS`` bit 0.

Configure word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Default after reset
   * - ``[6:0]``, ``[13:7]``, ``[20:14]``, ``[27:21]``
     - key positions cut by the fully specified root, cut 0 to cut 3, each 0 to 103
     - 40, 41, 42, 43
   * - ``[32:28]``, ``[37:33]``
     - key positions cut by the wildcarded root, cut 0 and cut 1, each 0 to 23
     - 8, 9
   * - ``[57:38]``, ``[77:58]``, ``[97:78]``, ``[117:98]``
     - wildcarded nodes 0 to 3: four 5-bit key positions each, cut 0 in the low
       bits, each 0 to 23
     - 10, 11, 12, 13 for every node

The configure word is bits ``[117:0]`` of the command word. The positions
within the fully specified root must differ, and so must the two of the
wildcarded root and each node's four together with the root's two. A
configure word that breaks this, or holds a fully specified position above 103
or a wildcarded position above 23, is refused like a non-empty table. The fully
specified root's positions must also differ from every cut of the second-level
nodes (72 and 73 after reset, and any cut that a split has added). The top does
not check this rule, and the lookup results of a table configured against it
are undefined.

Table
-----

Trees
~~~~~

The fully specified tree has a root that cuts four key bits and selects one of
16 second-level nodes. Node r cuts c bits (2 to 4) and owns leaves 16r to
16r + 15; the leaf is 16r + o, where bit j of the offset o is the key bit at the
node's cut j. Each leaf has ``LEAF_SLOTS`` slots, four in the built design.
Every node starts with two cuts, at key
positions 72 and 73.

The wildcarded tree has a root that cuts two bits (root cut j gives bit j of the
node number) and four nodes that cut four bits each; the leaf is 16 x node +
offset, 64 leaves of four slots.

A split appends a cut as bit c of the node's offset, so the new sibling of leaf
16r + o is 16r + o + 2^c, and every entry of the node whose key bit at the new
cut is 1 moves to its sibling, into the same slot number.

Stored entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[97:0]``
     - compacted key: the 104 key bits less the six that the path to the leaf
       already tested, lowest position first
   * - ``[107:98]``
     - action
   * - ``[118:108]``
     - ID; 2047 marks an empty wildcarded slot
   * - ``[119]``
     - consume-once flag
   * - ``[127:120]``
     - SEC-DED check bits over ``[119:0]``

The six tested bits are the root's four cuts and the node's cuts 0 and 1 in the
fully specified tree, and the root's two and the node's four in the wildcarded
tree. A single flipped bit in a stored entry or node is corrected inline and
counted; two flipped bits are detected, counted, and the entry never matches (a
node with two flipped bits sends its keys to no fully specified leaf).

Leaf header
~~~~~~~~~~~

One 32-bit header per fully specified leaf. Bits ``[25:0]`` are data and bits
``[31:26]`` are its SEC-DED check bits. Slot s uses bits ``[5s+4:5s]``: bit
5s+4 is valid and ``[5s+3:5s]`` is the signature, bits ``[27:24]`` of the
expectation's key as given in the insert command. Data bits above the last
slot's field are 0 (25 to 20 in the built design). With ``LEAF_SLOTS`` = 6 the
signature is key bits ``[26:24]`` and slot s uses bits ``[4s+3:4s]``, with
valid at 4s+3. The
all-zero word is a codeword, so the header that the sweep writes is an empty
leaf with valid check bits.

Each engine checks and corrects the header as it reads it, with no added
cycle. Banks are read when their raw slot is valid with the key's signature,
and every bank of the leaf is read when the header's syndrome is not zero. Only
the corrected valid and signature bits decide which slots can match, rank and
count, so a bank read only because of the syndrome adds nothing to a result or
a count. A single flipped bit therefore changes no result. An uncorrectable
header sends the key to no fully specified slot, as an uncorrectable node does.
The engine never corrects a stored header in place; the next header write of
that leaf replaces it in every copy (see `When the copies differ`_).

Node row
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[6:0]``, ``[13:7]``, ``[20:14]``, ``[27:21]``
     - key positions of cuts 0 to 3
   * - ``[29:28]``
     - number of cuts less one (1 to 3)
   * - ``[36:30]``
     - SEC-DED check bits over ``[29:0]``
   * - ``[45:37]``
     - 0

SEC-DED code
~~~~~~~~~~~~

The three codes are extended Hamming codes. Data bit i takes the (i+1)-th
integer, counting from 3, that is not a power of two as its code position.
Check bit k (k below the last) is the XOR of the data bits whose code position
has bit k set. The last check bit is the XOR of all data and other check bits.
The entry code has 7 + 1 check bits, the node code 6 + 1 and the header code
5 + 1 (check bit k in header bit 26 + k, the last in bit 31). No check bit is
inverted, so a zero data word has zero check bits. A word with a nonzero
syndrome and odd overall parity has one flipped bit, which is corrected; a
nonzero syndrome with even parity is two flipped bits, which are detected and
not corrected.

Memory accesses
~~~~~~~~~~~~~~~

Each engine holds eight SRAMs: the node memory, the header memory, four fully
specified banks and two wildcarded banks. A key or window operation uses each
of them at one fixed stage of its pipeline slot (stages as in `Engine ports`_),
and no SRAM is enabled in any other cycle, except for the sweep's writes. No
SRAM is read during reset or the sweep. In the 256 cycles of the sweep, row r
of the header memory and of every fully specified bank is written with zeros
in cycle r, row r of the node memory (r below 32) with the default node, and
row r of the wildcarded banks (r below 64) with two empty slots, so no row is
read before it is written.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Stage
     - Read by
     - Written by
   * - Node memory
     - 1
     - every key and probe, at the node that the root selects
     - node writes and the sweep
   * - Header memory
     - 2
     - every key and probe whose node is correctable, at its fully specified
       leaf, and every addressed read, at the leaf read
     - header writes and the sweep
   * - Fully specified bank s
     - 3
     - every key and probe whose node is correctable and whose leaf header,
       as read, has slot s valid with the key's signature or has a nonzero
       syndrome, and an addressed read of slot s
     - entry writes of slot s, and the sweep
   * - Wildcarded bank j (slots 2j and 2j + 1)
     - 3
     - every key and probe, both banks at the wildcarded leaf, and an
       addressed read of slot 2j or 2j + 1
     - merge-writes of slot 2j or 2j + 1, and the sweep

A configure, and a window without an operation, use no SRAM.

Consume-once
------------

When a key is granted a consume-once expectation, the top marks that slot as
consumed and later deletes the entry in all eight copies. A consumed slot is
never granted again, never reused by an insert or a split, and never copied by a
split. Its mark is cleared only after the delete has been written and every key
that read the slot before the delete has passed the arbiter. While a split of a
node is in progress, a grant of a slot of that node marks both the slot and its
sibling slot, so the copy made by the split is consumed too.

When the copies differ
~~~~~~~~~~~~~~~~~~~~~~

Every engine holds a copy of the table, and all eight are written together, so
they differ only after an upset. A single flipped bit in an entry, header or
node is corrected by the engine that reads it and changes no result. A word
with two flipped bits is uncorrectable in the one copy that holds it. Keys on
two pipes that reach one leaf in one cycle can then offer unequal lists, and
the grants of that cycle are made as follows. An offer is free when its slot is neither consumed
nor granted in the cycle before.

1. Fully specified offers. For each pipe p, let n be the number of lower pipes
   whose keys reach the same fully specified leaf and offer at least one of the
   slots that p offers. Pipe p is granted the (n + 1)-th of its free offers in
   its rank order, or nothing when it has fewer.
2. Wildcarded offers, rank by rank for k = 0 to 3. A pipe without a grant whose
   offer of rank k is free is granted it, unless a lower pipe whose key reaches
   the same wildcarded leaf is also without a grant and has a free offer of
   rank k.
3. Doubled grants. When pipes p and q, p lower, are granted the same slot (the
   same tree, leaf and slot), pipe q's grant is withdrawn. Its result leaves as
   a miss (``rsp_hit``, ``rsp_id`` and ``rsp_action`` 0), in the same cycle as
   any other result, even when a persistent expectation or another of its
   offers matches the key. The key is counted in ``REFUSED_CONSUMES`` and not
   in ``GRANTED_CONSUMES``. The top sets ``ERROR_FLAGS`` bit 3. The slot is
   consumed once, by pipe p's key.

For equal copies these steps give the pipe-by-pipe decision of the Result
section, and step 3 never applies. For unequal copies a key can be refused a
slot that the pipe-by-pipe decision would grant it, or granted another of its
offers, but no slot is granted to two keys in one cycle, and a slot granted
once is not granted again until its consume delete has run. The engine of a
withdrawn key still counts its result in ``HITS_LO``. An uncorrectable word in
one copy is counted in that engine's ``ECC_UNCORRECTABLE`` at every lookup that
reads it. An uncorrectable word ranks among the slots of its leaf by its ID
bits as stored, so an offer list of that engine can place the leaf's other
slots at other ranks than the healthy copies do. An uncorrectable header or
node hides the whole fully specified leaf from that engine.

Read-back copies
~~~~~~~~~~~~~~~~

Commands read the table through engines 0 and 1. Every probe and addressed
read of a command or consume delete runs in all eight engines, and engines 0
and 1 both return their answer: the corrected words with the status of each.
The words that decide an answer are these:

- a probe of a fully specified key: the fully specified node and header that
  the key reaches, and the slot that it hits;
- a probe of a wildcarded key: the slot that it hits;
- an addressed read of a fully specified slot: the leaf's header and the slot
  (a fully specified consume delete reads slot 0 of its leaf for the header);
- an addressed read of a wildcarded slot: the slot.

A probe walks both trees and a wildcarded read also reads the fully specified
header of the same number, but those other words do not decide. The top takes
engine 0's answer unless one of its deciding words is uncorrectable, or unless
a delete's probe finds nothing while a slot that it read in either tree is
uncorrectable. It then takes engine 1's answer and sets ``ERROR_FLAGS`` bit 5.
The rule for a probe that finds nothing applies to deletes only. An insert
whose key and ID equal an expectation whose word is uncorrectable in engine 0
therefore stores a second copy, and a delete whose probe finds nothing in a
leaf that holds a word uncorrectable in engines 0 and 1 is refused.
When engine 1's answer fails the same test, the outcome depends on the step
of the command.

.. list-table::
   :header-rows: 1

   * - Step whose answer fails in engines 0 and 1
     - Outcome
   * - The probe of an insert or a delete, including the insert's probe
       that follows a split or a consume delete
     - The command is refused with no write of its own. The table and the
       counts are unchanged, except by a consume delete that the insert ran
       first. ``REFUSED_INSERTS`` or ``REFUSED_DELETES`` counts it and
       ``ERROR_FLAGS`` bit 4 is set.
   * - The insert's read of a stored equal expectation
     - Refused as above.
   * - The insert's read of a wildcarded slot, looking for a free one
     - The slot counts as occupied, and the insert goes on to the next.
   * - The reads of a full leaf that choose the split's cut
     - A failing header refuses the insert as above. A failing slot is not a
       candidate for the cut.
   * - The reads of a split, before its first copy is written
     - A failing header refuses the insert as above. The split ends without
       a write and is not counted.
   * - The reads of a split, after its first copy
     - The leaf whose header fails is left as it is: none of its entries is
       copied and its sibling's header is not written. Its entries whose key
       bit at the new cut is 1 are then reached by no key, and
       ``ENTRIES_FS`` still counts them. A failing slot of another leaf is
       not copied and is lost in the same way. The split goes on.
   * - The read of an old leaf after the node write, before its moved
       entries are removed
     - The header is not written. The moved entries keep their slots in the
       old leaf, where no key reaches them.
   * - A consume delete
     - Never refused (see below).

A consume delete is never refused, because a refused one would be chosen again
at every window and its consumed bit is all that stops a second grant. A
wildcarded consume delete writes the empty slot in every engine, and each
engine merges the other slot of the row from its own read, so it needs no
answer. When its slot fails in engines 0 and 1, ``ENTRIES_WC`` is left as it
is, so it stays one above the entries stored when the slot held an entry. A
fully specified consume delete clears the slot's valid and signature bits in
the header that it took. When that header fails in engines 0 and 1, it writes
the leaf's header as empty, with zero check bits, in every copy. Every entry
of that leaf is then lost, and ``ENTRIES_FS`` is left as it is, above the
entries stored by the number of entries that the leaf held. The consume
deletes of the leaf's other consumed slots find them empty and count nothing.
A count is never left below the entries stored, because a configure is
accepted only when both counts are 0.

Every header write is merged from the corrected data bits of the answer that
the top took and carries new check bits. A flipped header bit in any copy is
therefore removed from all eight at the next write of that leaf's header, and
a header that is uncorrectable in engine 0 alone is rewritten from engine 1.
Entries and nodes are replaced only when they are written again. No outcome
lets a removed expectation or a granted consume-once slot match again through
a write of the command, and no command is retried without end. Only a reset of
``clk``'s domain clears the counts and restores a lost entry's slot.

Consume deletes
~~~~~~~~~~~~~~~

Deletes of consumed entries share the maintenance windows with commands. When
both wait, at most three consume deletes run for each command that starts. A
consume delete takes two windows (64 cycles), so the sustained rate with no
command waiting is one consume every 64 cycles chip-wide. While fully
specified inserts (three windows each) keep arriving, three consumes are deleted
for every insert, one every 96 cycles. There is no limit on the number of
consumed slots that wait for deletion; a burst of any size is granted.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk`` with a valid bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - Words into the top's ring node.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - Words leaving the ring.

A word passes the top's ring node, engines 0, 1, 2, 3, 7, 6, 5, 4 and an output
register in the top, so a word that no node takes leaves 10 ``ring_clk`` cycles
after it entered. An access is a packet of two words in consecutive cycles: a
header and a data word. A packet of type 0 passes every node unchanged.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[15:14]``
     - 1 read, 2 write, 3 response, 0 reserved
   * - ``[13:10]``
     - node: 0 top, 1 + e for engine e
   * - ``[9:8]``
     - 0
   * - ``[7:0]``
     - register address

The addressed node takes the packet and, once the ``clk`` side has carried it
out, sends a response packet in its place: the same header with field 3 and the
data word holding the register's value (after the write, for a write). Other
nodes pass packets unchanged. A request to a node that does not exist leaves the
ring unchanged. The master keeps at most one access on the ring and waits for
its packet to come back before it sends the next. Register values cross between
``ring_clk`` and ``clk`` through toggle synchronizers with the data held stable.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``NODE_INFO``
     - RO
     - 0xA000
     - Node type and number
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0x0000
     - No function
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0001
     - Bit 0: counters enabled. Writing 1 to bit 1 clears every counter of
       the node; bit 1 reads 0.
   * - 0x03
     - ``ECC_INJECT``
     - RW
     - 0x0000
     - Bits ``[6:0]`` and ``[14:8]``: stored bit positions; bits 7 and 15
       enable each. The next entry write, wildcarded merge-write, header
       write or node write (split copies, sibling and cleaned headers,
       wildcarded deletes and consume deletes included) is stored in every
       engine with those bits flipped, and the register then reads 0. In a
       header write only positions 0 to 31 flip a bit, in a node write only
       0 to 45. Two equal enabled positions flip nothing.
   * - 0x04
     - ``INSERTS``
     - RO
     - 0
     - Inserts that added an entry
   * - 0x05
     - ``DELETES``
     - RO
     - 0
     - Delete commands that removed an entry
   * - 0x06
     - ``REFUSED_INSERTS``
     - RO
     - 0
     - Inserts refused
   * - 0x07
     - ``REFUSED_CONSUMES``
     - RO
     - 0
     - Keys whose offered consume-once matches were all refused
   * - 0x08
     - ``GRANTED_CONSUMES``
     - RO
     - 0
     - Consume-once grants
   * - 0x09
     - ``ENTRIES_FS``
     - RO
     - 0
     - Fully specified entries stored
   * - 0x0A
     - ``ENTRIES_WC``
     - RO
     - 0
     - Wildcarded entries stored
   * - 0x0B
     - ``ERROR_FLAGS``
     - W1C
     - 0
     - Bit 0 reserved opcode, bit 1 configure refused, bit 2 uncorrectable
       slot returned by an addressed read to engine 0 (a probe never returns
       one), bit 3 a grant withdrawn because a lower pipe was granted the
       same slot in the same cycle (see `When the copies differ`_), bit 4 a
       command refused because its deciding words failed in engines 0 and 1,
       bit 5 engine 1's read-back taken in place of engine 0's (see
       `Read-back copies`_)
   * - 0x0C
     - ``SPLITS``
     - RO
     - 0
     - Node splits carried out
   * - 0x0D
     - ``REFUSED_DELETES``
     - RO
     - 0
     - Delete commands refused because their deciding words failed in
       engines 0 and 1

Engine registers (node 1 + e)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``NODE_INFO``
     - RO
     - 0xE000 + 1 + e
     - Node type and number
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0x0000
     - No function
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0001
     - As in the top
   * - 0x04, 0x05
     - ``LOOKUPS_LO``, ``LOOKUPS_HI``
     - RO
     - 0
     - Keys accepted on the pipe, 32 bits. Reading the low half holds the high
       half for the next read of 0x05.
   * - 0x06, 0x07
     - ``HITS_LO``, ``HITS_HI``
     - RO
     - 0
     - Results with hit = 1, as above
   * - 0x08
     - ``ECC_CORRECTED``
     - RO
     - 0
     - Corrected single-bit errors in entries, headers and nodes read by
       lookups. Every error counts at every lookup that reads it, wildcarded
       empty slots included. A fully specified bank that a lookup read only
       because its header's syndrome was not zero is not counted
   * - 0x09
     - ``ECC_UNCORRECTABLE``
     - RO
     - 0
     - Detected double-bit errors
   * - 0x0A
     - ``ERROR_FLAGS``
     - W1C
     - 0
     - Bit 0 corrected entry, bit 1 uncorrectable entry, bit 2 corrected node,
       bit 3 uncorrectable node, bit 4 corrected header, bit 5 uncorrectable
       header, each set by a lookup, whether or not ``CONTROL`` enables the
       counters

A read returns the register's value in the second or third ``clk`` cycle after
the ``ring_clk`` edge at which the node takes the packet's data word, the first
being the cycle that begins at the first rising ``clk`` edge after that edge.
Which of the two it is depends on when the node's synchronizer resolves.
Counters of 16 bits saturate at 0xFFFF; the 32-bit counters wrap. Unused
addresses read 0 and ignore writes. ``REFUSED_INSERTS``, ``REFUSED_CONSUMES``,
``GRANTED_CONSUMES``, ``INSERTS``, ``DELETES``, ``SPLITS`` and
``REFUSED_DELETES`` are 16 bits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Several pipes match one consume-once expectation in one cycle, the
       copies of the table being equal
     - The lowest-numbered pipe is granted. Each other pipe takes the next
       expectation of its list in the Result order that is persistent, or
       consume-once and not taken by a lower pipe, else a miss. A
       consume-once match that ranks below the pipe's best persistent match
       is never granted.
   * - Two pipes granted one slot in one cycle, possible only when the
       engines' copies of the table differ
     - The higher pipe's result is a miss, counted as refused, and the top's
       ``ERROR_FLAGS`` bit 3 is set (see `When the copies differ`_).
   * - A key reaches a consume-once expectation that is already granted,
       the copies of the table being equal
     - Refused; the key falls back as above, and ``REFUSED_CONSUMES`` counts
       the key if every consume-once match that ranks above its best
       persistent match was refused.
   * - Many consume-once grants in a short time
     - All granted; deletes queue without limit.
   * - A consume of an entry that a split is moving
     - Both copies are marked consumed and deleted; no later key matches either.
   * - A split, insert or delete against lookups of the same leaf
     - Each lookup sees the table before or after the command.
   * - A command against the window
     - Commands only use windows; keys are never refused for commands.
   * - A delete command for an entry already consumed
     - The entry is removed and counted in ``DELETES``, and its consumed mark
       is cleared as by its consume delete, which does not run. A key that
       read the entry before the delete and is granted after it marks the
       slot again, and the consume delete then finds the slot empty.
   * - An insert against a consumed slot of its leaf, or against its own
       expectation granted and not yet deleted
     - The consumed slot is deleted first and the insert is then carried out
       (see `Command word`_).
   * - A ring access against either reset
     - Dropped, as in `Reset of one domain alone`_.
   * - Keys on a pipe during a reset of ``clk``'s domain
     - Accepted up to cycle E + 2, and not again until the sweep has ended.
       Those accepted from cycle E - 5 on give no result (see `Pipe ports`_).
   * - Keys in flight when ``rst_n`` falls
     - Results due up to cycle E + 3 leave and later ones are dropped, where
       cycle E begins at the first edge that samples ``rst_n`` low (see
       `Pipe ports`_).
   * - Several consumed slots waiting for deletion
     - The order in which they are deleted is free.
   * - An insert or delete whose fully specified node row or leaf header
       holds two flipped bits in engine 0
     - Carried out from engine 1's read-back, as if engine 0 were healthy
       (see `Read-back copies`_). A rewritten header is repaired in every
       copy.
   * - The same word uncorrectable in engines 0 and 1
     - The command is refused, or for a consume delete carried out, as in
       `Read-back copies`_. Every engine that holds the bad word counts it in
       ``ECC_UNCORRECTABLE`` at each lookup that reads it.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 0, 1
     - top, ``clk``
   * - 2
     - top, ``ring_clk``
   * - 3 + 5e to 6 + 5e
     - engine e, ``clk``
   * - 7 + 5e
     - engine e, ``ring_clk``

In shift mode every clock runs at 100 MHz with ``scan_en`` = 1 and
``test_mode`` = 1. A chain inverts the data of every scan flip-flop whose
output is taken from QN.

Engine ports
------------

``lookup_engine`` has the pipe ports without the ``pipe<p>_`` prefix replaced by
``pipe_``, the ring ports, ``clk``, ``ring_clk``, ``scan_en``, ``test_mode``,
``scan_in[4:0]`` and ``scan_out[4:0]`` (four ``clk`` chains, then the ring
chain), and these ports to the top's spine. ``SLOT_BITS`` is 2 for
``LEAF_SLOTS`` of 3 or 4 and 3 for 5 or 6, and the widths below are those of
the built design unless given by a parameter. Cycle numbers count from the edge
E0 at which a key is accepted: stage k runs in cycle k and ends at edge Ek.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rst_n``
     - in
     - 1
     - Raw ``clk`` reset, to the ring node's synchronizer
   * - ``ring_rst_n``
     - in
     - 1
     - Raw ring reset, to the ring node's synchronizer
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset of the ``clk`` logic, from a register of the top's
       reset tree. ``pipe_req_ready`` is 0 in every cycle in which it is low.
       The first edge that samples it low clears every stage and output
       register; what was registered before that edge stays at the pins for
       its cycle
   * - ``xing_rst_n``
     - in
     - 1
     - Synchronous reset of the ``clk`` ends of the ring crossing, low while
       either reset is asserted, from the top
   * - ``ring_node``
     - in
     - 4
     - Ring node number, tied in the top to 1 + e
   * - ``win``
     - in
     - 1
     - 1 in cycle t makes cycle t + 2 a window: ``pipe_req_ready`` is 0 then.
       Windows are 32 cycles apart, as the top makes them; closer windows are
       not supported
   * - ``maint_op``
     - in
     - 3
     - Operation that occupies the window's pipeline slot, given in cycle
       t + 1: 0 none, 1 probe, 2 read, 3 write entry, 4 merge-write wildcarded
       slot, 5 write header, 6 write node, 7 configure. The maintenance inputs
       are ignored in every other cycle
   * - ``maint_tree``, ``maint_leaf``, ``maint_slot``
     - in
     - 1, 8, ``SLOT_BITS``
     - Address of read and write operations (tree 0 fully specified, 1
       wildcarded; for a node write, ``maint_leaf[4:0]`` is the row). A
       fully specified slot number of ``LEAF_SLOTS`` or more is not used
   * - ``maint_data``
     - in
     - 128
     - Stored word to write, header in ``[31:0]``, node row in ``[45:0]``,
       configure word in ``[117:0]``, or for a probe the key in ``[103:0]``
       and the ID in ``[114:104]``
   * - ``lk_valid``, ``lk_fs_leaf``, ``lk_wc_leaf``
     - out
     - 1, 8, 6
     - The leaves that a key reaches, at the pin in cycle 3. In the window's
       pipeline slot they are not read by the top
   * - ``cons_fs_valid``, ``cons_fs_slot``
     - out
     - ``LEAF_SLOTS``, ``SLOT_BITS`` x ``LEAF_SLOTS``
     - Fully specified consume-once matches that rank above the best
       persistent match, at the pin in cycle 7, in rank order: bit k of
       ``cons_fs_valid`` and field k of ``cons_fs_slot`` give the slot of
       rank k.
       The rank orders the leaf's banks that the key read by ID, then by slot,
       and those it did not read after them by slot
   * - ``cons_wc_valid``, ``cons_wc_slot``
     - out
     - 4, 8
     - Wildcarded consume-once matches in the same form, ranked by ID, then
       by slot. In both lists an uncorrectable word ranks by its ID bits as
       stored, uncorrected
   * - ``grant``
     - in
     - ``LEAF_SLOTS`` + 4
     - Grant of a slot offered at the pin in the previous cycle, at most one
       bit set: bit s for fully specified slot s, bit ``LEAF_SLOTS`` + s for
       wildcarded slot s. The top decides by slot address, with the leaves from ``lk_*``
       four cycles earlier
   * - ``rb_valid``
     - out
     - 1
     - Result of a probe or read, one cycle, at the pin in cycle 7 of the
       operation
   * - ``rb_hit``, ``rb_tree``, ``rb_leaf``, ``rb_slot``
     - out
     - 1, 1, 8, ``SLOT_BITS``
     - Probe: the entry found, all 0 after a probe that finds nothing. Read:
       the address read, with ``rb_hit`` = 1 when the slot holds an entry
       (valid header bit in tree 0, an ID other than 2047 in tree 1). A
       wildcarded leaf has ``rb_leaf[7:6]`` = 0. ``rb_hit`` is free after a
       read whose deciding word or header is uncorrectable (``rb_ecc`` or
       ``rb_header_ecc`` bit 1)
   * - ``rb_entry``, ``rb_ecc``
     - out
     - 120, 2
     - Corrected entry and its status, bit 0 corrected, bit 1
       uncorrectable; 0 after a probe that finds nothing
   * - ``rb_header``
     - out
     - 32
     - Header of the fully specified leaf, data bits corrected, check bits as
       stored
   * - ``rb_header_ecc``, ``rb_node_ecc``
     - out
     - 2, 2
     - Status of the header and of the fully specified node: bit 0
       corrected, bit 1 uncorrectable. The node status is 0 after a read,
       and the header status is 0 when the header was not read (a probe
       whose node is uncorrectable)
   * - ``rb_other_bad``
     - out
     - 1
     - Probe: an uncorrectable word among the slots read other than the one
       returned. A fully specified bank read only because of the header's
       syndrome is not counted. 0 after a read
   * - ``rb_fs_leaf``, ``rb_wc_leaf``, ``rb_node``
     - out
     - 8, 6, 30
     - Probe: the leaves the key reaches and the corrected fully specified node
