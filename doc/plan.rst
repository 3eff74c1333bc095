Machias-EXP specification
=========================

Machias-EXP is the related-flow expectation matcher of the firewall and NAT
ASIC. The chip's eight packet pipes send it the five-tuple of every packet that
missed the flow table, and it answers whether an application-level gateway has
opened an expectation for that flow. The block is built in ASAP7 for a
1.0625 GHz clock (941 ps), and from release 2.1 one layout also serves a
1.125 GHz speed grade (888 ps; Speed grades). The top level ``machias`` holds the command
interface, the update engine, the consume arbiter and the top's ring node, and
eight instances ``u_engine0`` to ``u_engine7`` of one hardened partition,
``lookup_engine``. Engine p serves pipe p and holds its own full copy of the
table, so each pipe gets one lookup per cycle without sharing a memory port.

What is seen at the ports and registers, the word formats and the outcome
where requests meet are given in the Machias-EXP interface manual. This
document gives how the design works and how it is built, and the Machias-EXP
integration notes give what chip integration needs to place the block.

Function
--------

Trees
~~~~~

Each engine walks two decision trees for every key, one key per cycle. The
trees follow the node structure, the separation of wildcard rules and the leaf
header of the AcceCuts thesis (Table 4.1, Section 5.4 and Section 5.5.3). The
formats themselves are the design's own and are given in the Machias-EXP
interface manual (Stored entry, Leaf header, Node row and SEC-DED code).

The fully specified tree holds every expectation whose source address,
destination address and source port are all non-zero. Its root is a register
that cuts exactly four key bits and selects one of 16 second-level nodes.
Node r is row r of the node memory and cuts two to four key bits. It owns
leaves 16r to 16r + 15 and uses the first 2^c of them when it cuts c bits.
Each leaf has ``LEAF_SLOTS`` slots, and slot s of leaf i is row i of bank s.
A node's count field holds the number of cuts less one. A count of 0, which
no write produces, is read as two cuts.

The wildcarded tree holds every other expectation. Its root cuts exactly two
bits and selects one of four nodes, each cutting exactly four bits, which
gives 64 leaves of four slots. A 256-bit row of a wildcarded bank holds two
slots, so slots 0 and 1 of a leaf are in bank 0 and slots 2 and 3 in bank 1.
The node memory has a single read port, so only one tree's second level can
live in it at one key per cycle. The wildcarded nodes are therefore flip-flops,
and lookups never read rows 16 to 31 of the node memory. The wildcarded tree
cuts only destination-port and protocol bits, which no expectation wildcards,
so the wildcarded fields keep fixed positions in the stored word and a single
masked compare serves every slot. Its 5-bit cut positions index
``key[23:0]``, and the update engine refuses a configure word that holds a
wildcarded position from 24 to 31.

Separating the trees keeps a wildcarded expectation in exactly one leaf, where
a single tree would have to copy it into every leaf that its wildcard spans.

Implied bits and compaction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every key that reaches a leaf has the same value at each bit that the path to
the leaf tested, so those bits are not stored. They are the root's four cuts
and the node's cuts 0 and 1 in the fully specified tree, and the root's two and
the node's four cuts in the wildcarded tree. Six bits are removed either way,
so an entry holds 98 key bits, lowest position first, beside the ID, the
action and the consume-once flag, 120 bits and 8 check bits in all. The key is
compacted the same way for the compare. A node's cuts 2 and 3 are added by
splits and stay in the stored entry, so a split never changes the stored form
of an entry it moves.

The compaction is done at stage 4, and it takes the root cuts from the
configuration registers in that cycle, three stages after the walk used them.
A configure between the two cannot change a result, because configure is
carried out only on an empty table.

Leaf header
~~~~~~~~~~~

Each fully specified leaf has a 32-bit header with a valid bit and a 4-bit
signature (key bits 27 to 24) for each slot. Stage 3 reads only the banks
whose slot is valid and whose signature matches the key, which saves most of
the bank reads of a lookup and makes the header, not the bank, the place where
an entry becomes visible.

Because the header decides what is visible, an upset in it matters as much as
one in an entry, and it is written from engine 0's read-back into all eight
copies (design review V1). The header therefore carries its own SEC-DED code.
Bits 25 to 0 are data and bits 31 to 26 six check bits, a Hamming code with
five check bits and an overall parity bit. With ``LEAF_SLOTS`` = 6 the
signature narrows to 3 bits (key bits 26 to 24), so that six 4-bit fields fit
the 26 data bits. The code has no inverted check bits, so the sweep's zero
header is a codeword.

Leaf size
~~~~~~~~~

``LEAF_SLOTS`` sets the fully specified capacity at 256 x ``LEAF_SLOTS``
entries, 768 to 1,536 for the accepted 3 to 6, beside 256 wildcarded entries.
Every slot is its own bank read in parallel, so throughput and latency do not
change with it. Each slot costs a 256x128 bank, a comparator and 5 header bits
(4 at six slots, whose signature narrows to 3 bits so that the fields fit the
header's 26 data bits). Slot numbers take 2 bits up to four slots and 3 bits
at five and six, on the maintenance bus and on the engine's read-back and
offer ports. Following the leaf size trade of the AcceCuts thesis
(Section 4.4.2), a larger leaf also splits less often. The engine's floorplan
holds four banks in columns along the pipe edge and has no place for a fifth
(see Engine macro placement), so ``LEAF_SLOTS`` is 4 in the hardened engine,
giving 1,024 fully specified entries.

Match and priority
~~~~~~~~~~~~~~~~~~

Stage 5 corrects every slot that was read and compares it with the compacted
key. A fully specified slot matches when its header slot is valid with a
matching signature, the word is not uncorrectable and all 98 bits are equal.
A wildcarded slot matches when its ID is not 2047, the word is not
uncorrectable and every field is equal, where an all-zero source address,
destination address or source port in the entry matches any value. Stage 6
orders the matches as the interface manual's Result section gives and picks
the result, and offers the arbiter every consume-once match that ranks above the
best persistent match. Two matches of equal ID in one tree rank by slot, the
lower slot first.

Error correction
~~~~~~~~~~~~~~~~

Entries, headers and nodes are corrected inline. The entry code has a 7-bit
syndrome and its data and check bits take code positions 1 to 127, so every
syndrome with odd overall parity names a stored bit and is corrected. The
header code's positions 1 to 31 fill its 5-bit syndrome in the same way. The
node code has a 6-bit syndrome but only positions 1 to 36, so odd parity with
a syndrome above 36 (three or more flipped bits) is treated as uncorrectable.
An uncorrectable entry never matches, in a lookup or in a probe. A key whose
node or header is uncorrectable reaches no fully specified slot.

Commands read the table through engines 0 and 1 (see Read-back copies), so a
word that is uncorrectable in one of them is read from the other and is
rewritten in every copy by the next write of that word. A word that is
uncorrectable in both is treated as occupied: no probe finds it, no insert or
split reuses its slot, and it keeps its count in ``ENTRIES_FS`` or
``ENTRIES_WC`` until the next reset or until a consume delete writes it.

Lookup pipeline
---------------

Cycles count from the edge E0 at which a key is accepted, and stage k ends at
edge Ek.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Key and tag are registered from the pins when valid and ready are both
       1. In a window cycle the maintenance operation is loaded instead.
   * - 1
     - The fully specified root selects node row r and the node memory is
       read. The wildcarded root selects node n, whose cuts come from
       flip-flops, and forms the wildcarded leaf 16n + offset. Node writes and
       configure commit here.
   * - 2
     - The node is decoded and corrected, giving leaf 16r + offset. The header
       is read. The two leaf numbers are registered for the arbiter
       (``lk_*``). Header writes commit here.
   * - 3
     - The header is checked and corrected. Valid slots with matching
       signatures in the raw header enable their banks, and every bank of the
       leaf is enabled when the syndrome is not zero. Both wildcarded banks
       are read at the wildcarded leaf. Entry writes and wildcarded
       merge-writes commit here.
   * - 4
     - Read data is registered with its syndromes, beside the select that
       the corrected header gives, and both compacted keys are formed. A
       wildcarded addressed read also loads the 256-bit hold register.
   * - 5
     - Correction and the eight masked compares.
   * - 6
     - Priority select. The offers are registered at the spine edge in rank
       order, and the best persistent match and every slot's ID and action are
       held. A probe or read registers its read-back.
   * - 7
     - The arbiter in the top decides and registers its grants.
   * - 8
     - The result is the granted slot, else the best persistent match, else a
       miss. It is registered at the pipe edge. The top compares the
       registered grants of the eight pipes and registers which of them to
       withdraw.
   * - 9
     - The result leaves the engine, and the top turns a withdrawn one into a
       miss on its way to the pins.

The result is at the pin in cycle 9, nine cycles after acceptance. A key that
is valid at the pin in a window cycle is accepted in the next cycle, so the
worst case from a key valid at the pin to its result is 10 cycles, the
specification's limit.

The header check adds no stage. Only the bank enables wait for it, and they
need the syndrome, not the correction: the raw valid and signature bits, ORed
with a nonzero syndrome, enable the banks. The corrected bits take the rest of
the cycle to reach the stage 4 register, and only they decide the match, the
ranks and the ECC counts, so a bank read only because of the syndrome adds
nothing. The enable path at the slow corner is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Stage 3 enable path, SS
     - ps
   * - Header memory clock to output, after the clock's insertion
     - about 240
   * - Five XOR levels of a syndrome bit over up to 17 stored bits
     - about 130
   * - OR of the five syndrome bits and the OR with the signature compare
     - about 60
   * - About 100 um of wire to the farthest bank, buffered
     - about 50
   * - Total before the bank's enable setup
     - about 480

Against 911 ps (941 less 30 of uncertainty) this leaves about 430 ps for the
bank's enable setup and the clock skew between the two memories. Release
2.0's routed engine keeps 25.5 ps of setup at SS at sign-off, on the node
memory's read to the header memory's address in stage 2, not through the
header check.

Table maintenance
-----------------

Maintenance window
~~~~~~~~~~~~~~~~~~

One cycle in 32 is a window on all eight pipes at once. The top counts the
phase of the 32-cycle period from the cycle in which the top and the engines
leave reset (phase 0), and every maintenance step falls on a fixed phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - Step
   * - 20
     - The update engine starts its next job, a command or a consume delete.
   * - 31
     - The job's operation is registered at the west end of the spine.
   * - 0
     - ``win`` is at every engine's pins, and the operation is registered at
       the spine centre.
   * - 1
     - The operation is at every engine's ``maint_*`` pins.
   * - 2
     - The window. ``pipe<p>_req_ready`` is low and the operation takes the
       empty pipeline slot as its stage 0.
   * - 5
     - The arbiter takes the operation's leaf in place of engine 0's
       ``lk_*``.
   * - 9
     - The read-backs are at the pins of engines 0 and 1, where they stay
       until the next operation. Engine 0's is judged at the update engine,
       and the arbiter returns the consumed bits of the operation's leaf.
   * - 10
     - The update engine registers the answer that it takes, engine 0's or
       engine 1's copy.
   * - 11
     - The update engine evaluates the answer and prepares the job's next
       operation.

The operation reaches each memory at that memory's own stage, in a cycle in
which no key uses that memory, so a table write never meets a lookup read of
the same memory. Node writes also commit only in windows, at stage 1, for the
same reason. The engines' sweep fills cycles 0 to 255 after reset, and the
first window is in cycle 290.

A window carries exactly one operation: a probe, an addressed read, an entry
write, a wildcarded merge-write, a header write, a node write or a configure.
The maintenance bus is registered at the spine centre and again at each
engine's spine edge, so all eight copies take the same operation in the same
cycle. The update engine carries out one job at a time and issues at most one
operation a window, so every job advances by whole 32-cycle periods.

Probes and addressed reads
~~~~~~~~~~~~~~~~~~~~~~~~~~

The update engine finds an entry by sending a probe, a key and an ID, down the
lookup pipeline. A probe compares zero fields as values, not as wildcards, and
requires the ID to match, so it finds exactly one entry. It returns the first
match in the order fully specified slots 0 to ``LEAF_SLOTS`` - 1, then
wildcarded slots 0 to 3.
An addressed read names a tree, a leaf and a slot, bypasses the header filter
and returns that corrected slot. Both return, in cycle 7, the entry and its
address, the leaf's corrected header, and for a probe the two leaves that the
key reaches and the corrected fully specified node, each word with its status.
Every engine carries out the operation, and the read-back ports of engines 0
and 1 are connected.

The header memory is read only for lookups and probes whose node is
correctable, for addressed reads of either tree and for header writes. Other
cycles leave it idle.

Read-merge-write
~~~~~~~~~~~~~~~~

The memories have no write mask. A wildcarded row holds two slots, so a
wildcarded write is done in two windows. The first is an addressed read of the
slot, which loads the whole raw row, check bits included, into every engine's
hold register. The next writes the row back with the addressed half replaced.
Only an addressed read of the wildcarded tree loads the hold register, and
nothing else writes that row in between, because the update engine carries out
one job at a time. The other half is written back as it was read, so a
correctable error in it stays in the row rather than being corrected. Headers
are merged in the top instead, from the corrected header that every probe and
read returns, and written whole with new check bits, so a flipped header bit
in any copy is gone from all eight after the next write of its leaf.

Read-back copies
~~~~~~~~~~~~~~~~

Engine 0's read-back alone would make every command depend on engine 0's
copy: a double error there would make a delete miss an expectation that
engines 1 to 7 still match, and a header merged from a flipped bit would spread
it to all eight. Engine 1's read-back port is therefore connected as well.
Every engine registers its read-back at its own spine edge and holds it until
the next operation, so in phase 9 the update engine judges engine 0's answer
while both answers stand at the pins.
An answer fails when one of its deciding words is uncorrectable (the fully
specified node and header for a probe of a fully specified key, the header for
a fully specified read, and the hit or addressed slot), or when a delete's
probe finds nothing while a slot that it read is uncorrectable. Each engine
reports the status of these words apart from the other slots read, so that a
bad word in the same leaf does not fail an unrelated command (design review
X1). In phase 10 the update engine registers engine 1's copy when engine 0's
answer failed and engine 0's otherwise, so that the select stands before a
register: release 1.2's worst flat path started at the read-back register.
When both answers fail, the step's outcome is the one that the interface
manual gives (Read-back copies): a command is refused before its first write,
and after it the failing word is left unwritten. A consume delete is never
refused (design review X2).

A copy of engine 1's answer registered in the spine beside engine 1, as first
planned, was dropped: the engine's own read-back registers already stand
there, and the copy's 201 registers under one clock gate deepened the top's
clock tree by about 80 ps and left 130 ps of skew on the arbiter's worst path
(design review Y4). About 203 wires run west from engine 1's spine edge to the
update engine, beside the 203 of engine 0's read-back.


Insert
~~~~~~

An insert starts with a probe. A hit is followed by an addressed read of the
hit slot, whose window returns the slot's consumed bit in phase 9. If the slot
is not consumed, the expectation is already stored and the insert ends without
a count. If it is, the entry has been granted and waits for its consume delete,
so the insert carries out that consume delete (the lowest consumed slot of the
leaf) and then starts again from its probe.

A fully specified insert writes the entry into the lowest slot whose header
valid bit is 0. The consumed bits that the arbiter returns in the same window
(phase 9) then show whether that slot waits for a consume delete. If it does
not, the next window writes the header and the entry becomes visible with it.
If it does, the slot counts as occupied and the entry is written again into
the lowest slot that is neither valid nor consumed, at the cost of one more
window. If no slot is left, the insert deletes the lowest consumed slot as a
consume delete would and starts again from its probe. A leaf whose four header
valid bits are set is read from slot 0 first, and that read's consumed bits
decide the same way. Only a full leaf without a consumed slot goes to a split,
or is refused once its node cuts four bits.

A wildcarded insert reads slots 0 to 3 of its leaf in order, one window each,
and merge-writes the first slot whose ID is 2047 and which is neither consumed
nor uncorrectable. A leaf with no such slot but a consumed one has that slot
deleted first, and the insert starts again. A leaf with neither refuses the
insert. Every refusal
(ID 2047, a full wildcarded leaf, or a full fully specified leaf that cannot
split) is counted in ``REFUSED_INSERTS``.

Split
~~~~~

A full fully specified leaf L of node r with c cuts is split when c is below
four. The update engine reads the leaf's four slots and takes as the new cut
the lowest key position at which a valid, unconsumed and correctable entry of
L differs from the new key. Positions already cut never differ, because every
entry of L and the new key agree there. If no entry differs, the insert is
refused. The new cut becomes bit c of the node's leaf offset, so every leaf j
of the node gets the sibling j + 2^c, which is always empty because the node
has not used it yet.

The sequence is:

1. Mark the split of node r active at the arbiter.
2. For each used leaf j of the node, read slot 0 and every other valid slot.
   Write each entry whose bit at the new cut is 1, that is not consumed and
   that is correctable to the same slot of leaf j + 2^c. Leaves are taken from
   16r upward, and in each leaf slot 0 and then the valid slots upward, each
   copy written in the window after its read.
3. After the copies of each leaf, write the sibling's header with the copied
   slots, when the leaf had entries copied.
4. Write node r with c + 1 cuts in one window.
5. For each leaf j that had entries copied, read its header in one window and
   write it back with the copied slots cleared in the next. The read is also
   the wait by which every key that read the old node has passed the arbiter.
6. Clear the split mark and retry the insert from its probe.

A key sees either the old tree or the new one. Before step 4 it reaches leaf j
and finds every entry there. After step 4 a key with new bit 1 reaches the
copy in j + 2^c. The old copy in j cannot match a key that the new node sends
to j, because its stored bit at the new cut is 1 and that key's bit is 0. All
256 leaves can be filled this way.

Consumed and uncorrectable entries are never copied. A consumed entry stays
in leaf j until its consume delete clears it, and an uncorrectable one stays
for good.

Delete
~~~~~~

A delete probes with the command's key and ID. A miss ends it. A fully
specified hit is deleted by writing the leaf's header with that slot cleared.
A wildcarded hit is read into the hold register and merge-written as an empty
word with ID 2047. A delete that finds a consume-once entry still waiting for
its consume delete removes it, is counted in ``DELETES`` and takes the place of
the consume delete. Its write window returns the slot's consumed bit in phase
9, and a set bit is cleared in phase 11, as the consume delete would clear it,
so the entry count drops once and no consume delete follows. A key that read
the entry before the write and is granted after that read marks the slot
again, and the consume delete that follows finds the slot empty and leaves
``ENTRIES_FS`` and ``ENTRIES_WC`` as they are.

Configure
~~~~~~~~~

Configure writes the root cuts of both trees and the four wildcarded nodes,
which are flip-flops in every engine, at stage 1 of a window. It is carried
out only while ``ENTRIES_FS`` and ``ENTRIES_WC`` are both zero, the four fully
specified root positions are distinct and at most 103, and the two wildcarded
root positions and each node's four are distinct and at most 23. The update
engine keeps its own copy of the configuration, which it loads when the
configure is done, to compact new keys.

Windows per job
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Job
     - Windows
   * - Fully specified insert
     - 3 (probe, entry, header), and 1 more for each consumed slot tried
   * - Insert that meets a consumed slot first
     - 2 more for each consumed slot deleted (read, write), then the insert
       from its probe
   * - Wildcarded insert
     - 3 to 6 (probe, one to four reads, merge-write)
   * - Fully specified delete
     - 2 (probe, header)
   * - Wildcarded delete
     - 3 (probe, read, merge-write)
   * - Duplicate insert
     - 2 (probe, read of the hit slot)
   * - Delete that finds nothing
     - 1
   * - Configure
     - 1
   * - Refused ID 2047, refused configure, reserved opcode
     - 0
   * - Insert refused for a full leaf
     - 2 when the node cuts four bits, 5 for a full wildcarded leaf or when
       no cut is found
   * - Consume delete
     - 2 (read, write)
   * - Split before the insert is retried, node with three cuts
     - up to 93 (4 reads of the full leaf, up to 32 reads, 32 copies and 8
       sibling headers, the node, 16 header reads and writes)

An insert that splits a node with three cuts therefore takes up to about 97
windows, about 3,100 cycles, during which ``cmd_ready`` stays low and no
consume delete runs.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After the reset of the ``clk`` domain ends, every engine writes in cycles 0 to
255 every header as zero, every row of the four fully specified banks as zero,
every wildcarded row as two empty words, and all 32 node rows as the default
node (cuts at key positions 72 and 73, count field 1), each with valid check
bits. No SRAM row is therefore read before it is written, even by a bank read
only because a header's syndrome is not zero (design review X3). The
roots and wildcarded nodes take their defaults from reset. ``pipe<p>_req_ready``
rises in cycle 256 and ``cmd_ready`` in cycle 257. The kit's SRAM simulation
models OR new data into a row, so every SRAM type has its own model. Each
model replaces the row on a write, returns the old row on a read in the same
cycle and holds its output while the chip enable is low. The register file's
model honours its write mask, which the wrapper ties to all ones.

The top clears its consumed bits by a sweep of its own, one row of four bits a
cycle over 320 rows (256 fully specified leaves, then 64 wildcarded leaves),
in cycles 0 to 319. No consume delete is chosen during this sweep. A mark can
only come from a match, and the first wildcarded entry cannot be written
before cycle 357, so the sweep erases no mark.

Consume-once
------------

A consume-once expectation must match exactly one key chip-wide. The arbiter
at the spine centre holds one consumed bit per slot, four for each of the 256
fully specified leaves and four for each of the 64 wildcarded leaves, 1,280 in
all. No grant needs a free entry anywhere, so no consume is refused for lack
of room and a burst of any size is granted.

The arbiter works on slot addresses (tree, leaf and slot), not on IDs. Each
engine sends its two leaf numbers (``lk_*``) at the pin in cycle 3. The
arbiter delays them to cycle 6 and reads both leaves' consumed bits then,
including the marks written at the end of that cycle, so the read is complete
up to the grants of cycle 5. In cycle 7 the offers arrive, and the leaf is
taken from the same key's ``lk_*``. A slot counts as consumed if its bit was
read as set or a grant of cycle 6 named the same tree, leaf and slot.

Each engine sends its offers in rank order, one list for each tree: up to four
fully specified and four wildcarded slots, each with a valid bit. The rank is
the slot's place among all slots of its leaf by the Result section's order, so
two keys that read the same banks of one leaf rank its slots alike. A fully
specified bank that a key did not read (its header signature differs) ranks
after the read ones, by slot. The grants must equal those of a decision made
pipe by pipe, in which each pipe takes its best offer that no lower pipe took.
That chain of eight decisions does not fit one cycle, so the arbiter reaches
the same result in two steps that use only the order of the slots.

Fully specified offers come first. A fully specified expectation matches one
key value, so two keys on one leaf offer the same fully specified slots or
none in common, and the keys that offer the same slots read the same banks.
Among them, the n-th pipe in pipe order takes the n-th of those slots that is
still free, and takes none if fewer are free. The arbiter counts, for each
pipe, the lower pipes on the same leaf whose offered slots overlap its own.

The pipes left then take wildcarded slots rank by rank. The slot of rank 0 of
each leaf goes to the lowest pipe that offers it, the slot of rank 1 to the
lowest pipe that offers it and has not taken a slot, and so on to rank 3.
Because every pipe prefers the slots of one leaf in the same order and every
slot prefers the lower pipe, this gives the same grants as the decision pipe
by pipe. The leaf comparisons, both among the keys of the cycle and against
the previous cycle's grants, are registered a cycle ahead from the leaves of
cycle 6, so the decision starts from registers.

The grant returns to the engine as one bit for each of its eight slots and is
registered at E7. It reaches the engines in cycle 8. The grant also registers a
mark, which sets the slot's bit at the end of cycle 8. While a split of the
slot's node is active, the mark also sets the bit of the same slot in the
sibling leaf, and the comparison with the previous cycle's grants ignores the
new cut bit, so the copy that the split makes is consumed too.

The arbiter registers the update engine's split state once more before it
uses it, because the update engine stands far from the spine centre. The
sibling is therefore marked from the split's second cycle to one cycle after
its end. Neither end changes what is copied. The split reads the leaf's
consumed bits windows after it starts, so a mark of its first cycle is seen by
that read. In the cycle after the split ends the sibling slot is empty or holds
the copy of the granted entry, because copies keep the slot of their original
and no insert writes within one cycle.

Doubled grants
~~~~~~~~~~~~~~

The two steps rely on every engine offering the same list for one key value.
Copies of the table that differ after an upset break that, and the counts can
then grant one slot to two pipes (the interface manual's When the copies
differ). The exact decision for unequal lists is the chain of eight that does
not fit the cycle, and the path from the engines' offer pins to the grant and
mark registers has under 1 ps of setup left at SS in the flat timing of
release 1.0, so nothing is added to it. Instead the arbiter compares the
registered marks in cycle 8, pipe against every lower pipe, by tree, leaf and
slot, and registers a withdraw bit for each pipe whose slot a lower pipe also
holds. In cycle 9 that bit forces the pipe's ``rsp_hit``, ``rsp_id`` and
``rsp_action`` to 0 between the engine's pins and the top's output buffers.
The compare and the withdraw registers are placed in the spine, where the
clock tree gives each register a leaf, since the port strips have no clock
leaf. ECO 1 had put each register at the spine edge that faces its engine,
level with the engine's result pins. Built from RTL, registers held there
pulled the compare and the arbiter's marks along the spine, and the arbiter's
decision missed by 17 to 104 ps at SS (design review Y5), so the placer
chooses their place. The top's global placement moves each result gate beside
its engine pin in the port strip. The compare's result reaches it in cycle 8, which has the whole
period. In cycle 9 its output crosses the engine on M7 to the gates in the
port strip. The gate and that wire come out of the 40 ps that the pipe ports'
budget leaves the top (Port budgets of the lookup engine), and more: the
engine drives its results straight from its E8 registers, so the result pins
of release 1.0 had over 200 ps in hand at SS. The result still
leaves in cycle 9, so the latency stays at 9 cycles from acceptance and 10 from
a key valid at the pin.

The withdrawn pipe's engine has already taken the grant, so the result it
would otherwise give (its best persistent match, or a lower consume-once
offer) is lost and a miss leaves instead. The slot's mark is set twice in the
same cycle, which sets one consumed bit, so the consume delete and the
consumed bits are unchanged. ``GRANTED_CONSUMES`` counts the marks less the
withdrawn ones, ``REFUSED_CONSUMES`` counts the withdrawn keys as refused, and
the top's ``ERROR_FLAGS`` bit 3 records the event. The register block stands
at the west end of the spine, up to 500 um from the withdraw registers, so the
withdraw bits are registered there once more in the cycle after, and the marks
and refusals wait two cycles for them before they are summed. With equal copies no two
pipes are granted one slot, so the check never acts.

The check was added to release 1.0 as ECO 1 and has been part of the RTL since
release 2.0.

Window slot and consume deletes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the window's pipeline slot no key reaches the arbiter, so the leaves and
offers of that slot are ignored. Engine 0's read port instead reads the
operation's leaf, and the update engine takes those consumed bits in phase 9.
This is how every insert, split and consume delete learns which slots wait for
deletion.

A consumed slot is deleted by a consume delete, which reads the slot in one
window and writes it in the next, whether or not the slot still holds the
entry. A fully specified slot is cleared by a header write, a wildcarded one
by a merge-write of an empty word. ``ENTRIES_FS`` or ``ENTRIES_WC`` drops only
if the slot still held the entry (a valid header bit, or a correctable
wildcarded word with an ID other than 2047). An uncorrectable wildcarded word
keeps its slot and its count, as every uncorrectable word does, so the consume
delete writes nothing and only clears the slot's consumed bit. The consumed bit is
cleared in phase 11 of the write's period, when every key that read the slot
before the write has passed the arbiter. Until then inserts and splits treat
the slot as occupied, so a consume delete can never erase a newer expectation.

Consume deletes are taken lowest address first: the lowest fully specified
leaf with a consumed slot (and in it the lowest slot), then the wildcarded
slots in order of leaf and slot. A wildcarded slot can therefore wait behind a
steady stream of fully specified grants. When a command waits, at most three
consume deletes are started before it. Only consume deletes started while a
command waits count towards the three, and with no command waiting consume
deletes go first. The rates that follow are given in the interface manual's
Consume-once section.

Register ring
-------------

The ring carries 16-bit words and a valid bit on ``ring_clk``. It enters at the
west edge, passes the top's ring node, engines 0, 1, 2, 3, 7, 6, 5 and 4 and
an output register in the top, and leaves at the west edge. This order keeps
every hop short, as the ring goes east along the north row, crosses the spine
at the east end and returns along the south row. Each node adds one register.
The registers and the packet format are given in the interface manual's
Register ring section.

A node that is addressed removes the request from the ring, passes it to its
``clk`` side by a toggle synchronizer with the address and data held stable,
and sends the response when the toggle returns. The response header carries
the node's own number and bits 9 and 8 at 0. A request that reaches a node
still busy with an access is removed and dropped without a response. The
response leaves only in a cycle in which no word arrives at the node. This
relies on the rule that the master keeps one access on the ring at a time, so
a free cycle always comes.

Register blocks
~~~~~~~~~~~~~~~

The register blocks behave as follows where the interface manual leaves the
detail open.

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - ``CONTROL``
     - Only bit 0 is stored. Writing 1 to bit 1 clears the node's counters,
       and in an engine also the held ``LOOKUPS_HI`` and ``HITS_HI``, but not
       ``ERROR_FLAGS``.
   * - ``ERROR_FLAGS``
     - A write returns the flags with the written ones cleared. Events of the
       write's cycle are kept and show at the next read.
   * - ``LOOKUPS_LO``
     - Counts in the cycle after the key is accepted.
   * - ``ECC_CORRECTED``, ``ECC_UNCORRECTABLE``
     - Count lookups only, adding the number of errors in a cycle (up to 9,
       the node and eight slots). Wildcarded slots count even when empty, and
       fully specified slots only when the header selected them. A stored
       error counts again at every lookup that reads it.
   * - Engine ``ERROR_FLAGS``
     - Set by lookups only, not by probes or addressed reads.
   * - ``ECC_INJECT``
     - Applies to the next entry write, wildcarded merge-write, header write
       or node write (operations 3 to 6), split copies, sibling and cleaned
       headers, wildcarded deletes and consume deletes included. The
       positions index the 128-bit stored word in operations 3 and 4, the
       32-bit header in operation 5, where positions 32 and up flip nothing,
       and the 46-bit node row in operation 6, where 46 and up flip nothing.
   * - Top ``ERROR_FLAGS`` bit 2
     - Set by a read-back flagged uncorrectable. A probe never returns such a
       slot, because an uncorrectable slot never matches, so in practice only
       addressed reads set it.
   * - Top ``ERROR_FLAGS`` bit 3
     - Set from a copy of the withdraw bits registered beside the register
       block, so it reads 1 from the second cycle after the miss leaves.
   * - ``GRANTED_CONSUMES``, ``REFUSED_CONSUMES``
     - Updated three cycles later than the other top counters, because the
       grants of a cycle wait two cycles beside the register block for the
       withdraw bits and are then summed in a register.
   * - ``ENTRIES_FS``, ``ENTRIES_WC``
     - Not counters. ``CONTROL`` neither stops nor clears them.

Resets
------

``rst_n`` is synchronized to ``clk`` once, in the top. The synchronized reset
passes one common register at the spine centre and then one register for each
engine (``core_rst_n``) and one for the top's own logic, so the top and all
eight engines leave reset in the same cycle. The window generator is in the top
and drives every engine, and every engine's sweep counter starts in that same
cycle, so the engines' windows and sweeps can never be out of step.
``ring_rst_n`` is synchronized in each ring node. ``test_mode`` is ORed onto
every synchronized reset, so shift mode never resets a flip-flop.

A reset of the ``clk`` domain alone resets the table, the configuration, the
counters, the pipelines, the update engine and the command interface, and then
runs the sweep. The synchronizer's two stages and the two distribution
registers put the engines' and the top's reset four edges after the first edge
that samples ``rst_n`` low, so the results registered up to then still leave
and the keys behind them are dropped, as the interface manual's Pipe ports
section gives. The ring keeps passing words. An access addressed to a node
whose crossing is held in reset is dropped and gets no response.

A reset of the ``ring_clk`` domain alone leaves lookups, commands and the
table untouched, and the ``clk`` side keeps its register values. Every ring
node clears its output register on the raw ``ring_rst_n``, on a flop of it for
the next edge, and on its synchronized reset, so it stops passing words at the
first ``ring_clk`` edge at which ``ring_rst_n`` is low, and it passes none
until its synchronized reset is over, even when one edge alone samples the
reset. The top's output register is cleared by a ``ring_clk``
synchronizer of ``ring_rst_n``. It can therefore still pass, one cycle after
that first edge, the word that engine 4 sent in the cycle before it.

Each ring node's crossing carries a reset handshake between its two ends. The
ring end's own reset is the OR of ``ring_rst_n`` and ``rst_n``, each
synchronized to ``ring_clk`` in the node. The ``clk`` end takes ``xing_rst_n``,
the AND of the synchronized ``rst_n`` and a ``clk`` synchronizer of
``ring_rst_n``, which the top distributes at the same depth as ``core_rst_n``.
A reset at either end freezes that end at once and for as long as it lasts,
and the ``clk`` end then holds a level (``clk_hold``) until the ring end has
answered (``ring_ack``) and asks no more. The ring end asks for such a round
with ``ring_need`` and drops it when it sees the hold. Toggles are cleared only
while the other end is frozen, and ``clk_hold`` rises again only after
``ring_ack`` has fallen, so a reset that one clock samples and the other does
not, or that the two see at different times, leaves both ends in step. One
round serves each reset, and it runs while the reset lasts: an answer given
during the ring end's reset marks that reset cleared (``ring_cleared``), and an
answer to a hold raised during the ``clk`` end's reset marks that reset served
(``clk_served``), so neither end asks again before its reset is over. Under the
synchronized ``rst_n`` the ring end does not answer, so that round runs after
the release, from known values. An access caught by either reset is dropped,
and a response that has sent its header always sends its data word. After
``ring_rst_n`` alone low for 24 ns or longer the round is over before the
reset, and the node serves from the third ``ring_clk`` edge after the release;
otherwise the round ends within the twelfth edge after the release.

No port accepts a transfer while the logic behind it is in reset, and no output
changes between ``clk`` edges because of the raw ``rst_n``. Every
``pipe<p>_req_ready`` and ``cmd_ready`` is the AND of a registered ready and its
domain's synchronized reset (``core_rst_n``), which comes from a register. It
therefore falls in cycle E + 3 of a reset, the cycle in which the reset is
asserted at the logic, and stays 0 until the sweep after release has ended.
The raw resets reach only synchronizers and the ring nodes' output valid. After
a reset the first key, command or ring word is taken normally in the first
cycle in which the port accepts again.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop. ASAP7's scan flip-flops have no
asynchronous reset, so each domain's reset is synchronized and used
synchronously, and datapath registers have no reset. Each engine has four
``clk`` chains and one ``ring_clk`` chain, and the top has two and one, 43 in
all. A chain never mixes clocks, and every chain comes out unmerged at the top's
west edge. Chains are stitched by location after global placement. In shift
mode every clock runs at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

.. list-table::
   :header-rows: 1

   * - Level
     - ``clk`` chains
     - ``ring_clk`` chain
     - Flip-flops
   * - ``lookup_engine``
     - 4 of 857 or 858
     - 56
     - 3,485
   * - ``machias`` (own logic), releases 1.0 and 1.1
     - 2 of 1,861 and 1,862
     - 75
     - 3,798
   * - ``machias`` (own logic), release 1.2
     - 2 of 1,886
     - 75
     - 3,847

The chain lengths are traced in the routed netlists. ECO 1 added 49 plain
registers and left them off the chains, so release 1.1 lacks full scan, and
ECO 2 stitched them into the two ``clk`` chains of release 1.2. From release
2.0 the withdraw registers are in the RTL, and the top's scan insertion puts
every register on a chain.

Clock gates are the kit's integrated clock gate ``ICGx1_ASAP7_75t_R`` behind
the ``clock_gate`` wrapper, with ``test_mode`` on its test enable, so shift
mode holds every gate open. Synthesis maps to LVT and SLVT cells only, so this
gate is the only RVT cell in the synthesized netlists. The engine gates its
maintenance operation register, its three read-back registers, the wildcarded
hold register, the configuration and the register block. The top gates the
command word, the update engine's read-back capture, its configuration copy
and operation register, and the maintenance bus register at the spine centre.
SRAMs, clock gates and synchronizers are always instantiated through wrappers.

Performance
-----------

Every pipe offers one key per cycle, and ready is low only in one window cycle
in 32. The eight pipes together accept 8 x 1.0625 GHz x 31/32 = 8.23 G lookups
per second, and 8.72 G at the 1.125 GHz grade. The testbench measures this as lookups accepted per 1,000 cycles
over whole 32-cycle window periods after the sweep, at least 8,000 x 31/32 =
7,750. Latency is 9 cycles from acceptance to result and at most 10 from a key
valid at the pin, as derived under Lookup pipeline.

Physical plan
-------------

Size
~~~~

The requirements estimate 26,000 cells for an engine and 16,000 for the top.
The planned sizes were corrected to the first syntheses of the RTL as built.
The figures below are those of the layouts as built, with taps and fill
cells left out. Both levels' figures come from the sign-off reports of their
signing runs (engine record 08, top record 12).

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned
     - Synthesized
     - Routed
   * - ``lookup_engine``
     - 26,000
     - 19,500
     - 18,945
     - 23,239
   * - ``machias`` (own logic)
     - 16,000
     - 35,000
     - 32,382
     - 47,693
   * - ``lookup_engine``, release 2.0
     - 26,000
     - 19,500
     - 19,327
     - 22,502
   * - ``machias`` (own logic), release 2.0
     - 16,000
     - 35,000
     - 34,066
     - 49,955

The engine's 3,243 flip-flops are close to the 3,200 planned, but its logic
takes fewer cells than estimated. The top is twice its estimate because the
1,280 consumed-slot bits, with eight read ports and eight mark ports, replaced
the 16-entry consume tracker of the first plan. That unit alone synthesizes to
22,118 cells.

Routing adds about 4,300 cells to the engine, mostly hold buffers in front of
the SRAM inputs, setup buffers and port buffers. The top gains about 15,300,
most of them buffers on the spine's long wires for slew, load, setup and hold,
the hold buffers on the pipe keys and tags (Clocking), and port buffers. The sign-off configuration keeps
52,000 and 32,000 as the planned sizes of the two levels, and its size check
allows synthesis 1.5 times these, so both levels pass it.

Lookup engine outline
~~~~~~~~~~~~~~~~~~~~~

The engine is sized from its eight SRAMs and its standard cells at the
specification's 54% utilization, counting cells and macros against the core.
The macro sizes are those of the kit's abstracts in
``$FLOW_HOME/platforms/asap7/lef``.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size (um)
     - Area (um²)
   * - ``fakeram_256x128`` (fully specified banks)
     - 4
     - 16.72 x 84.0
     - 5,617.9
   * - ``fakeram7_64x256`` (wildcarded banks)
     - 2
     - 33.25 x 46.8
     - 3,112.2
   * - ``fakeregfile_32x46`` (second-level nodes)
     - 1
     - 6.08 x 16.8
     - 102.1
   * - ``fakeram7_256x32`` (leaf headers)
     - 1
     - 8.36 x 42.0
     - 351.1
   * - Standard cells, planned
     - 26,000
     - 0.12 each
     - 3,120.0
   * - Standard cells, routed
     - 23,239
     -
     - 3,300.4
   * - Total, routed
     -
     -
     - 12,483.8

The planned average cell area of 0.12 um² came from the kit's cell abstracts
(``asap7sc7p5t_28_R_1x_220121a.lef`` in the same folder). A scan flip-flop
(``SDFHx1``) is 1.35 um wide and 0.27 um high, 0.365 um², and a typical
two-input gate is 0.081 um². With one cell in eight a flip-flop, the mean is
0.116 um², rounded up to 0.12 um². The routed engine holds 23,239 cells and
2,880 taps, and its cells take 6% more area than planned, so the outline
stands.

At 54% the core is 22,784 um², a square of 150.9 um. The side is rounded to
151.2 um, which is 560 rows of 0.27 um and 2,800 sites of 0.054 um. The core
fills the whole outline, because the engine has no power ring and its pins are
on the outline itself. The engine's sign-off report gives the routed cell and
macro areas in the table and a utilization of 55.0%. The standard cells take
about a quarter of the area that the macros leave free, which leaves room for
the hold buffers in front of the SRAM inputs and for the clock tree.

Engine macro placement
~~~~~~~~~~~~~~~~~~~~~~

Coordinates below are in the engine's own frame, with the pipe edge at the
north (y = 151.2) and the spine edge at the south (y = 0). This is how the
north row uses the abstract. Every SRAM has its signal pins on M4 along one
long edge, the 84 um edge for a fully specified bank, with the read-data pins
crowded at one end.

Every macro stands upright, with its pin edge vertical. M4 runs east to west,
so a wire on a pin's own M4 track enters an upright macro's pin from outside.
On a turned macro the pin can only be reached by a via, whose M4 landing runs
into the macro's own obstruction, and the router found no access for 534 pins
of the two turned banks of the first floorplan.

A 151.2 um side cannot hold two 84 um banks in one column, so the four fully
specified banks stand in four columns along the pipe edge, from y = 67.2 to
151.2. Banks 0 and 2 stand at the west and east edges and banks 1 and 3 back
to back in the middle, 2 um apart. Each pair faces a channel of 41.2 um, which
holds the correction and compare logic of its two slots. The wildcarded banks
take the two spine-side corners and face inward, with their read-data pins at
the north end. The header and node memories stand in the east channel between
banks 3 and 2, facing west.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - Fully specified bank 0
     - (0, 67.2)
     - MY
     - east
   * - Fully specified bank 1
     - (57.88, 67.2)
     - R0
     - west
   * - Fully specified bank 3
     - (76.6, 67.2)
     - MY
     - east
   * - Fully specified bank 2
     - (134.48, 67.2)
     - R0
     - west
   * - Wildcarded bank 0
     - (0, 0.024)
     - R180
     - east
   * - Wildcarded bank 1
     - (117.95, 0.024)
     - MX
     - west
   * - Header memory
     - (112.0, 67.2)
     - R0
     - west
   * - Node memory
     - (112.0, 48.816)
     - R0
     - west

The corners are those of the final DEF. Placement snaps the floorplan's
corners to its grid, which moves the wildcarded banks and the node memory up
by 24 and 16 nm.

The header and node memories first stood in the middle of the spine side. The
read-back logic then lay on both sides of the 42 um tall header memory, whose
nets crossed it five times, and because the band leaves only M2 and M4 for
east-west wires there, global routing missed setup by 188 ps at 149 ends. In
the east channel, where placement had left the cells sparse, the same run met
setup with 20.3 ps on global routes.

Every macro has a hard halo of 2 um that is kept free of standard cells, and
no two macros come closer than that. In front of every pin edge at least 6 um
is kept free of other macros. The narrowest such channel is 14.1 um, between
the header memory and bank 2. Signal pins that face a short channel are
reached on M5 and M6 over the neighbouring macro, because the SRAMs block only
M1 to M4.

``LEAF_SLOTS`` is fixed at 4 in the hardened engine, because a fifth 84 um
bank has no place in the 151.2 um outline. Upright, it needs 84 um of height,
and the spine side below the banks has 67.2 um. In either channel it would
split the logic of two slots into two channels of about 12 um, with the logic
of a fifth slot added. Its 5,618 um² would also raise cells and macros from
54.8% to about 79% of the core, against the specification's 54%. A leaf of 5
or 6 slots therefore needs a new floorplan and an outline of about 183 or
209 um.

M6 band
~~~~~~~

The engine routes on M1 to M6. M6 is horizontal with a pitch of 0.064 um, so a
151.2 um engine has 2,362 M6 tracks. A third of them, 787 tracks, form a band
50.4 um high across the full width of the engine, from y = 0 to y = 50.4, next
to the spine edge. The engine routes no signal on M6 inside the band. Its own
M6 supply straps run through the band and block about a fifth of its tracks,
which leaves about 637 tracks to the top.

The band is kept by an M6 routing blockage that fills the gaps between the
supply straps. It stops 0.072 um short of each strap, the spacing that the
0.288 um wide strap needs from other metal, because the checker treats the
blockage as metal and reported a fault along each edge of the 18 straps in the
band when the blockage met them. A gap that narrow holds no M6 wire, which
would need 0.072 + 0.032 + 0.072 um, so the band stays closed to the engine's
signals. The abstract still gives M6 open from y = 0 to 50.4.

The top uses the band for its maintenance bus, which carries the probe keys
and the write data to every engine. The band lies over the two wildcarded
banks and the southern end of the node memory, and the fully specified banks
stand clear of it. The band leaves only M2 and M4 for the engine's east-west
wires over its lower third, and an engine signal that enters from the spine
edge above a wildcarded bank climbs on M5 until it is clear of the bank.
Because the band is next to the spine, a bus wire leaves the band on M7, which
the top owns over the engines, and reaches the spine within 50 um.

Engine pins
~~~~~~~~~~~

Pins on the north and south edges are on M5, 0.024 um by 0.288 um. The pipe
edge carries the 145 pipe request and response pins over x = 42 to 126, above
the two channels and banks 1 and 3. The spine edge carries every other pin, in
three groups from west to east.

.. list-table::
   :header-rows: 1

   * - Group on the spine edge
     - x (um)
     - Pins
   * - Read-back, ring, scan, ``ring_clk``, raw resets, ``ring_node``, test controls
     - 4 to 60
     - 264
   * - Consume group: ``lk_*``, ``cons_*``, ``grant``, ``clk``
     - 60 to 92, with ``clk`` at the middle
     - 48
   * - ``win``, ``maint_*``, ``core_rst_n``, ``xing_rst_n``
     - 92 to 147
     - 145

The read-back group is at the west end of the spine edge because only engine 0
uses it and the update engine sits at the west end of the spine. The east and
west edges of the engine have no pins.

A pin stands only on an M5 track whose centre is more than 0.15 um from the
centre of an M5 supply strap, and each group is spread evenly over the tracks
that are left (pipe pins 0.48 to 0.86 um apart, 0.58 um on average). The M5
straps start 1 um inside the edge, so a pin on a strap's own track, or on the
next one, cannot continue on M5. Above a wildcarded bank M4 is the macro's
obstruction, and such a pin could only leave on M6 inside the band. With pins
on every track the detailed route did not converge, with 31 to 67 violations
left after 12 passes.

The placement stage puts a buffer on every port, and it frees the test
controls of their case analysis, so that repair gives ``test_mode`` a buffer
tree to the seven clock gates instead of one small buffer.

Top outline
~~~~~~~~~~~

The top is built up from the engines outward. The two rows of four engines sit
between a port strip at each die edge and the spine in the middle. The south
row is the same abstract mirrored about the x axis (MX), so every engine's
pipe edge faces its die edge, its spine edge and band face the spine, and
pipe p + 4 has its pins at the same x as pipe p.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - South port strip
     - 0 to 639.9
     - 0 to 5.4
   * - South row, engines 4 to 7 (MX)
     - from 16.416, 172.8, 329.616, 486.0, each 151.2 wide
     - 5.4 to 156.6
   * - Spine
     - 16.416 to 637.2
     - 156.6 to 199.8
   * - North row, engines 0 to 3 (R0)
     - from 16.416, 172.8, 329.616, 486.0, each 151.2 wide
     - 199.8 to 351.0
   * - North port strip
     - 0 to 639.9
     - 351.0 to 356.4
   * - West column
     - 0 to 16.416
     - 0 to 356.4
   * - East keep-out
     - 637.2 to 639.9
     - 0 to 356.4

The die is 639.9 um by 356.4 um, 1.80 to 1. The width is 4 x 151.2 um of
engines, the three channels, the west column and the east keep-out of 2.7 um.
The height is 2 x 151.2 um of engines, the spine of 43.2 um and two port strips
of 5.4 um. Both sides are whole numbers of sites (11,850) and rows (1,320).
The engine columns start from 16.2 + 156.6k um and are moved up to the next
multiple of 0.432 um, the common pitch of the sites and of the M1, M3 and M5
tracks, so that the engines' M5 pins land on the top's M5 tracks.

The core starts one row (0.27 um) above the south edge and ends one row below
the north edge. With the core on the die edge, the rails of the outermost rows
were centred on it and reached 9 nm past it, with the straps and via stacks
that end on them, and the router reported them outside the die. Each port
strip therefore holds 19 rows for the buffer that the top puts on every pipe
port, 145 for each pipe, about 15 um² per pipe, and keeps the engine's 2 um
halo. The west column holds the buffers and the first
registers of the west-edge ports (command, ring, clocks, resets and scan) and
joins the west end of the spine. It is 16.4 um wide because a row shorter than
14 um beside a macro receives no well tap. The east edge has no pins, so only a
2.7 um keep-out separates engine 3 and engine 7 from it.

Channels
~~~~~~~~

Nothing of the top passes between two engines of a row. Each pipe's pins are
above its own engine, the maintenance bus uses the bands, and every other
connection is on the spine edge, except one wire a pipe from its withdraw
register at the spine edge to the port strip, which crosses its engine on M7. A channel is therefore only the separation of
two abstracts, 2 um of halo on each side and the remainder of the 0.432 um
column grid between them. The channels are 5.184, 5.616 and 5.184 um from west
to east, within the specification's 12 um. They hold no rows, since rows that
short would get no well taps.

Spine
~~~~~

The spine runs from the west column to the east keep-out between the two rows.
It holds, from west to east, the command interface and the update engine, the
top's ring node and register block, and at its centre the consume arbiter with
the consumed-slot bits and its doubled-grant compare, the window generator, the reset distribution and the
maintenance bus register.

The spine's wires alone need about 12 um of height. The busiest cut is just
west of the centre.

.. list-table::
   :header-rows: 1

   * - Wires crossing the cut west of the centre
     - Count
   * - Leaves, offer trees and slots, and grants of engines 0, 1, 4 and 5 (25
       each)
     - 100
   * - Ring hops from engine 1 to 2 and from engine 6 to 5 (17 each)
     - 34
   * - Scan chains of engines 2, 3, 6 and 7 (10 each)
     - 40
   * - Update engine to arbiter and window generator (consume delete
       candidate, clears, split state, consumed bits, phases, counts)
     - about 70
   * - Total
     - about 244

The spine's own cells use M2 and much of M4, so 40% of the M4 tracks (8.3 per
um at 0.048 um pitch) and 80% of the M6 tracks (12.5 per um at 0.064 um pitch)
are counted for these wires, 20.8 per um, and 244 wires need 11.7 um.

The height is set instead by the placement of the consume arbiter and its
consumed-slot bits, about 26,500 of the top's cells, which must stand as one
block at the centre to close the offer-to-grant path. With the 21.6 um spine of
the first plan, placement strung them over about 460 um of the spine. The
spine was raised until the placed top came close to meeting the clock.

.. list-table::
   :header-rows: 1

   * - Spine height
     - Placed worst setup slack, slow corner (estimate)
   * - 21.6 um
     - -113 ps
   * - 32.4 um
     - -51 ps
   * - 43.2 um
     - -8 ps

These slacks were taken from placement of the top against the engine's
preliminary timing views (the placed engine with ideal clocks and typical-only
SRAM views), so they are estimates. The spine is 43.2 um (160 rows). The top's
35,000 planned cells at about 0.10 um² take about 3,600 um², 13% of the
spine's area, which leaves the clock and reset trunks and repair buffers
ample room.

The maintenance bus is not counted in the spine. The update engine's copy runs
east in the north band over engines 0 and 1 to the centre, where the bus is
registered. The centre drives four copies, west and east in each band, and each
copy serves the two engines it passes. Over engine 1 the north band carries 300
bus wires against the 637 tracks left to the top, 47%. A copy reaches at most
about 250 um from the centre, which an unbuffered M6 wire driven from the
centre covers in about 100 ps, so no top cells are needed over the engines.

Top pins
~~~~~~~~

Pins on the north and south edges are on M7. Each pin of pipe p lies on the
M7 track nearest the matching pipe edge pin of engine p, so that each
connection is a straight wire through the port strip and its buffer. Pipes 0
to 3 are on the north edge and pipes 4 to 7 on the south edge, in pipe order
from west to east. Pins on the west edge are on M4 and M6, grouped about the
spine's centre line (y = 178.2). The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - West-edge group
     - y (um)
   * - ``ring_in_*``, ``ring_out_*``
     - 189.7 to 198.2
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``,
       ``test_mode``
     - 187.7 to 189.7
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 168.7 to 187.7
   * - ``scan_in``, ``scan_out``
     - 152.2 to 168.7

Top routing
~~~~~~~~~~~

The top routes signals on M2 to M7 and clocks on M6 and M7, and M8 and M9
carry its grid. Over each engine only the band is open to it on M6, and M7 is
its own. Global routing takes a quarter off the capacity of every layer.

Long wires of the spine are held to M6 and M7 before global routing: every net
whose pins span more than 150 um, and every net over 40 um on the 400 worst
late paths of the placement, 194 nets in the late-net run. The router had put
the ``rst_n`` nets to the far engines (about 500 um) and the update engine's
split state and sweep to the consume arbiter (about 300 um) on M2 to M5, which
the spine's own logic fills, while M7 carried 2% of its tracks, and setup was
missed by 80 ps. The ECO stage cannot move a wire to another layer, because it
changes a few cells at a time. Holding every net over 60 um (3,352 nets) to the
two layers left 772,260 violations at the first pass of detailed routing.

.. list-table::
   :header-rows: 1

   * - Nets on M6 and M7 (late-net runs)
     - Routed setup WNS, TNS (ps)
     - Router violations
   * - Span over 150 um (63 nets)
     - -80.7, -2,252
     - 0
   * - Span over 150 um, or over 40 um on late paths (194 nets)
     - -2.6, -2.6
     - 0

These are the flow's figures on the router's extraction, against the engine's
timing views of its second routed run.

Clocking
~~~~~~~~

``clk`` enters at the west edge just above the command port. A trunk runs
along the spine to the centre, and the tree is balanced to the ``clk`` pins of
the eight engines on their spine edges (x = 92.7, 249.0, 405.9 and 562.2 um,
at y = 199.8 in the north row and y = 156.6 in the south row) and to the top's
own registers. Inside the engine a tree of its own runs from that pin to 3,187
flip-flops and the nine SRAM clock pins (the node memory has separate read and
write clocks). Clock wires use M4 to M6 in the engine and M6 and M7 in the top.

.. list-table::
   :header-rows: 1

   * - Clock budget at SS, 0.63 V, 100 C
     - Figure
   * - Top, ``clk`` port to each engine's ``clk`` pin
     - at most 300 ps
   * - Engine, ``clk`` pin to registers and SRAM clock pins
     - at most 250 ps
   * - Port to any register
     - at most 550 ps
   * - Spread of arrival at the eight engines' ``clk`` pins
     - at most 20 ps
   * - Port registers of either level, from the mean arrival at all of them
     - at most 30 ps

The top's longest branch is about 570 um, from the west pin to engine 3 or 7.
At about 0.45 ps/um for a buffered clock wire that is 255 ps, and the root
buffer brings it to 300 ps. The engine's tree is five levels of SLVT buffers
over 151 um. The insertion delay matters because the 5% derate applies to the
part of the tree that two registers do not share, and a path from the spine
centre to engine 0 shares only the trunk. With the budgets above the derate
costs at most 0.05 x (300 + 250) = 28 ps on such a path. It also matters
because the top balances its own registers against the engines' registers, so
every picosecond of the engine's insertion delay is added to the top's. With
LVT buffers the engine's tree had seven levels and 221 ps on its SS view, and
the top's registers were then reached at up to 605 ps.

The top's tree aims at a slew of 55 ps at SS, which keeps the clock pins within
the kit's 60 ps at TT. The libraries' own aim of 33 ps built 11 to 13 levels
and missed the 300 ps, and 55 ps builds 6 to 8. The clock is routed on M6 and
M7 because the tree builder prices its trunks by the layers that they will be
routed on. The engines' ``clk`` pins are sinks that carry the insertion delay
of the engine's timing view, so the tree reaches the engines' registers
together with the top's own. The tree builder left the eight engine pins up to
60 ps apart, the far ones latest, so the clock stage then puts a ``BUFx4f`` in
front of the earliest engine pin, one at a time, until the eight lie within
10 ps on the placement's estimate.

.. list-table::
   :header-rows: 1

   * - Clock figure at SS
     - Budget
     - Result
   * - Top, ``clk`` port to the engines' ``clk`` pins
     - 300 ps
     - 246.9 to 256.4 ps
   * - Spread at the eight engine pins
     - 20 ps
     - 9.5 ps
   * - Port to any register
     - 550 ps
     - 431.5 ps (top 419.3 ps)
   * - Engine, ``clk`` pin to registers (insertion, from its SS view)
     - 250 ps
     - 175.1 ps
   * - Neighbouring ring nodes, ``ring_clk``
     - 50 ps
     - 30.7 ps at most

The figures are those of the top's clock check (``top-clocks``) on the routed,
extracted top of run 12 with the 5% derate, against the views of the engine's
SLVT-tree run. The engine's skew at its port registers is judged by the
engine's sign-off.

The port budgets count from the mean arrival of ``clk`` at the port registers,
so every port register must be close to that mean. The constraints name the
register nearest the mean as the reference of every port budget, and choose
it when they are read, so the layout flows read them again after each
extraction. Read before it, the engine's flow chose a later register than the
sign-off and missed 57 input hold checks that the sign-off found. The engine
is hardened with its port registers within 15 ps of its own mean, and the top
balances its command and ring registers and the engines together to within
30 ps. The engine closes hold with 10 ps beyond the 8 ps uncertainty, because
flat timing adds the top's wires at its pins and can read hold inside the
engine a few picoseconds worse than the engine alone.

Flat timing chooses the reference of the top's pipe ports from every register
of the chip, mostly the engines' own, while the top's sign-off chooses it from
the top's registers. At FF that puts the engines' pipe input registers about
25 ps later against the flat reference. The top's ECO therefore repairs the
pipe keys and tags, which run from the top's pins to the engines on nets of
their own, as if their data could change 35 ps before the clock. The valid
bits are left out, because hold buffers on them would land behind the
engines' enable multiplexers and lengthen the enable paths.

``ring_clk`` has its own tree from the west edge along the spine to the nine
ring nodes, 523 flip-flops in all (56 in each engine and 75 in the top). Its
period is 4 ns, so only the skew between neighbouring ring nodes is budgeted,
at most 50 ps, for hold. In scan shift both trees carry the 100 MHz shift
clock.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The engine's grid has rails on M1 and M2 along every row (0.018 um wide, a
pair every 0.54 um), straps on M5 (0.12 um wide) and on M6 (0.288 um wide),
with VDD and VSS alternating every 2.7 um. The M6 straps are the engine's
supply pins. VDD straps are centred at 2.7 + 5.4k um and VSS straps at
5.4k um, a pattern that maps onto itself under the south row's mirror.
Every macro stands upright, so its M4 supply pins cross the M5 straps and are
joined to them.

The node memory is 6.08 um wide and meets only one core M5 strap of each
supply. Its Liberty view gives it 5.8 mW, and its M4 rails carried the whole
current to those two straps, for a drop of 2.46% on VSS at the macro. It has
M5 straps of its own every 0.54 um, VDD and VSS alternating on the core
straps' pattern (VDD at 2.64 + 1.08k um), joined to its M4 pins and to the
M6 straps.

The top has straps on M8 (horizontal) and M9 (vertical), 0.96 um wide, with
VDD and VSS alternating every 2.7 um, VDD centred at 2.22 + 5.4k um and VSS at
4.92 + 5.4k um in die coordinates. The M8 offset is counted from the core, which
starts one row above the die's south edge. The M9 straps are the top's supply pins. Both rows
of engines start on a multiple of 5.4 um, so every M8 strap over an engine
lies above an engine M6 strap of its own supply. Wherever an M9 strap crosses
an engine M6 strap of the same supply, a via stack through M8 and M7 joins
them, 28 x 28 = 784 stacks for each supply and engine, and no stack meets a
strap of the other supply. Over the spine, the port strips and the west
column the top has M1 and M2 rails and M5 straps in the engine's pattern, and
via stacks lift the M5 straps straight to the M8 straps. The top has no M6
straps. This leaves the spine's M6 to the east-west buses, and in a trial with
M6 straps under M8 straps of the same supply the grid generator dropped every
M6 strap. The kit allows M6 and M7 at most 0.64 um across their routing
direction, and a stack's pads on those layers follow its array of cuts, so the
stacks from M5 to M8 keep to five rows of cuts and those from M9 to the
engines to two columns. With full arrays the pads were 0.93 um on M6 and
0.71 um on M7, and the top's drc marked 3,049 of them on the windows that it drew.

The grid is fed by the chip's bumps, which repeat every 50 um for each supply.
The VDD bumps stand at (25 + 50i, 25 + 50j) um and the VSS bumps half a pitch
away in both directions, at (50 + 50i, 50 + 50j) um, so no two pads of
different supplies come closer than 35 um. Each bump's pad is 16 um across and
lands on every M9 strap of its supply beneath it, three straps for each bump.

The specification allows 3% static drop per rail. The engine takes 1.0% and the
top 2.0%, because the two drops add at an engine's cells. The power below rests
on the given SRAM figures and on typical-only SRAM views, so every figure in
this table and the drops derived from it are estimates. The logic figure was
first worked out for the estimated sizes (15% activity, 2 fF per node at
0.7 V, the clock pins at full activity and about 1 mW of clock tree) and is
scaled here to the planned sizes.

.. list-table::
   :header-rows: 1

   * - Power (estimate)
     - Each engine
     - Top
     - Die
   * - SRAMs: 4 x 3 mW, 2 x 2 mW, 1 mW, 1 mW
     - 18 mW
     - none
     - 144 mW
   * - Logic, clock and leakage
     - about 5 mW
     - about 11 mW
     - about 51 mW
   * - Total
     - about 23 mW
     - about 11 mW
     - about 195 mW

An engine draws about 33 mA over 0.023 mm². Fed along its M6 straps, the
current travels at most 2.7 um along a rail and through one strap pitch, and
the banks' 3 mW enter through about 165 vias each. The drop inside the engine is
about 0.2%, against its 1.0%. The die draws about 1.2 uA/um². With the M9 and
M8 straps at 2.0 ohm a square for each supply and the feed points 50 um apart,
the drop in the top's grid was estimated at about 0.6% with a single feed point
for each bump and about 0.3% where the feed covers 16 um of strap, against its
2.0%. The estimate left out the current that crowds into the M9 strap at the
feed: with one 0.96 um feed point for each bump the top's sign-off read 2.42%
on VDD and 2.29% on VSS, and with the 16 um pads 1.27% and 1.36% (a run of the
sign-off command's own drop script on the same layout, with only the feed
points changed).

The engine's sign-off analysed its routed grid with the power of its workload
run at TT. The SRAMs' power is taken from their Liberty views, which give more
than the specification's figures (the node memory 5.8 mW against 1 mW), and
the SRAM views are typical-only, so these figures are estimates too.

.. list-table::
   :header-rows: 1

   * - Engine sign-off (estimate)
     - Figure
   * - Total power
     - 32.8 mW
   * - SRAMs
     - 26.7 mW
   * - Clock tree, leakage
     - 1.8 mW, 1.1 mW
   * - Static drop, VDD
     - 0.60% (4.20 mV), at a clock buffer beside wildcarded bank 0
   * - Static drop, VSS
     - 0.65% (4.55 mV), at the node memory

The top's drop is checked by its own sign-off (Sign-off targets).

Port budgets of the lookup engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine is hardened against the budgets below, in the functional mode,
counted from the mean arrival of the clock at its port registers, with minimum
delays of 0. A budget is the time that the outside of the engine takes, so the
engine keeps the period less the uncertainty and the budget. The top's own
port budgets are the specification's: 380 ps on the pipe ports, 500 ps on the
command port and 2 ns on the ring.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (ps)
     - Output (ps)
     - Engine keeps (ps)
   * - ``pipe_req_valid``, ``pipe_req_key``, ``pipe_req_tag``
     - 420
     -
     - 491
   * - ``pipe_req_ready``, ``pipe_rsp_*``
     -
     - 420
     - 491
   * - ``win``, ``maint_*``, ``xing_rst_n``
     - 450
     -
     - 461
   * - ``core_rst_n``
     - 250
     -
     - 661, and 241 to ``pipe_req_ready``
   * - ``grant``
     - 350
     -
     - 561
   * - ``cons_*``
     -
     - 700
     - 211
   * - ``lk_*``
     -
     - 500
     - 411
   * - ``rb_*``
     -
     - 500
     - 411
   * - ``ring_in_*``, ``ring_out_*`` (``ring_clk``, 4 ns)
     - 2,500
     - 2,500
     - 1,470
   * - ``scan_in[3:0]``, ``scan_out[3:0]`` (functional)
     - 420
     - 420
     - 491
   * - ``scan_in[4]``, ``scan_out[4]`` (functional, ``ring_clk``)
     - 2,500
     - 2,500
     - 1,470
   * - ``scan_in``, ``scan_out`` (shift, 10 ns)
     - 2,000
     - 2,000
     - 7,970

The pipe ports add 40 ps to the top's 380 ps for the top's buffer at the port
and the few micrometres of wire through the port strip. The engine then keeps
491 ps to register a key at E0 and to drive a result from its E8 register,
which is ample.

The spine ports are split between a register in the top and a register at the
engine's spine edge. The maintenance bus leaves a register at the spine centre
(about 70 ps clock to output) and reaches the farthest engine in about 100 ps
of band wire and 50 ps of drops and fanout, so 450 ps leaves the top about
200 ps of margin. The engine registers the bus next to its pins. A grant leaves
the arbiter's register and travels about 250 um of buffered wire to engines 0,
3, 4 and 7, about 200 ps at SS, and 350 ps leaves 150 ps for detours and
derate. The engine then has 561 ps to carry the grant across its 151 um to the
result register at the pipe edge.

``core_rst_n`` leaves a register of the top's reset tree placed beside the
engine's spine edge, so 250 ps covers its clock to output and a short wire.
The engine carries it across its 151 um to the AND that drives
``pipe_req_ready`` in 241 ps, and to the reset of its registers through a
buffer tree in 661 ps.

The offers set the critical path of the design, because the arbiter must
decide eight engines' offers against each other within one cycle. The engine
registers its offers at E6 next to its spine edge and must put them on the pin
within 211 ps, a clock to output, a port buffer and under 20 um of wire. The
top keeps 700 ps: about 180 ps of wire from the farthest engine, about 350 ps of
slot-address compares and pipe-order priority in the arbiter, and its setup, with about
130 ps to spare. The leaf indices and the read-back are registered in the top
in the cycle after they leave, with 500 ps for up to 250 um of wire, and the
engine keeps 411 ps, enough to cross the engine from the node memory to the
spine edge.

The ring passes from one engine to the next through the top, so both ends of a
hop are held to these budgets and they must add up. With a hop's wire allowed
up to 1,000 ps and each engine 1,470 ps on each side, 1,470 + 1,000 + 1,470
and the 30 ps uncertainty come to 3,970 ps, within the 4 ns period. Each
budget is then the far engine's time plus the wire, 2,500 ps. The longest hop,
from engine 1 to engine 2, is about 160 um. The scan budgets leave the top
2 ns of the 10 ns shift period for the wire from the west edge. In the
functional mode the scan ports carry no data and take the budget of their
clock's other ports, which keeps the chain ends close to their pins.

``rst_n`` and ``ring_rst_n`` are asynchronous and reach only synchronizers and
the ring nodes' output valid, so their paths are bounded by a maximum delay of
one ``clk`` period with a written reason in the constraints.
``ring_node`` is tied in the top and is static.

Flat timing
~~~~~~~~~~~

Flat timing links the top's final netlist with the engine's sign-off netlist,
reads the top's extraction and each engine's extracted parasitics, and times
every corner and mode in a session of its own. The same top is also timed
against the engine's timing views. The run below is that of the clean
``make signoff`` of commit 2bd26be (``flat-timing``; record Release sign-off
on a clean build).

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Flat
     - Top against the engine's views
   * - Setup, SS, functional
     - 0.9
     - 0.9
   * - Setup, SS, consume offers
     - 24.1
     - 21.5
   * - Hold, FF, functional
     - 9.3
     - 9.0
   * - Setup, FF, functional
     - 230.2
     - 235.3
   * - Hold, FF, pipe inputs
     - 16.7
     - 17.3
   * - Shift mode, setup and hold
     - over 6.9 ns, 9.3
     - over 6.9 ns, 9.0

The flat run meets both corners in both modes. Its worst setup at SS lies
inside the top's update engine and is the same path as the top's own. Its
worst hold at FF, 9.3 ps, is a scan input inside two engines
(``s7_action[59]``) and equals the engine's own sign-off hold; the top's own
worst hold is the ring's scan input at ``ring_out_data[9]``. The path from
``rst_n`` through engine 7 to ``pipe7_req_ready``, which missed by 12.3 ps
before the engine's arc had a bound of its own, meets by 83.3 ps in the top's
sign-off. At the pipe inputs the views read hold 0.6 ps better than the flat
run; hold there is judged flat (Clocking). These figures rest on the
typical-only SRAM views and are estimates.

Speed grades
~~~~~~~~~~~~

From release 2.1 one RTL and one layout of each level serve two grades, which
differ only in the period of ``clk``. Everything else is common: ``ring_clk``
at 4 ns and scan shift at 10 ns, the port delays of the requirements (380 ps
pipe, 500 ps command, 2 ns ring), latency and throughput, the outlines,
utilization, channels, pin sides, layers and the M6 band, the drop, the SLVT
cap, the cell ceilings and the memories.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk``
     - Limits
     - Configurations
     - Design
   * - 1.0625 GHz
     - 941 ps
     - ``lookup_engine.limits.toml``, ``machias.limits.toml``
     - ``lookup_engine``, ``machias``
     - ``designs/lookup_engine.json``, ``designs/machias.json``
   * - 1.125 GHz
     - 888 ps
     - ``lookup_engine-g1125.limits.toml``, ``machias-g1125.limits.toml``
     - ``lookup_engine-g1125``, ``machias-g1125``
     - ``designs/lookup_engine-g1125.json``, ``designs/machias-g1125.json``

The grade's limits are the specification's: they equal the 941 ps limits but
for the period. Both levels are closed at 888 ps and signed off against both
sets of limits. The functional constraints of both levels take the period from
one variable, ``CLK_PERIOD`` (888 ps when it is unset, which is what the flow
closes), and derive from it every bound that rests on it: the crossings
between ``clk`` and ``ring_clk`` and the raw resets at one period. Each
configuration passes its period to its modes, and each grade has its own
design JSON, since the sign-off passes that file's period to the bench and
matches it against the workload's power. The grade's configurations include
their own limits and a common file, not the 941 ps limits, because the first
clock entry that matches binds; ``machias-g1125`` reads the run of
``lookup_engine-g1125`` for its levels check and the engines' power. Flat
timing runs at both periods.

Release 2.0's layouts, timed at 888 ps before any change (run record 25),
missed in three groups: the engine's stage 2 (node memory read data through
the node code's correction to the header memory's address) by 27.9 ps, the
offers from the engines to the arbiter's decision registers by 20.2 ps, and
the arbiter's own decision loop by 30.6 ps; the engine's share of the
``rst_n`` bound missed by 15.5 ps. The grants (+31.9 ps), the maintenance bus
(+29.2 ps), the pipe ports (+37.9 ps and more), the command port, the leaves
and the read-back met. The 53 ps came from:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0 at 888 ps
     - Where the margin comes from
   * - Engine stage 2
     - -27.9 ps
     - skew at equal tree depth: the node memory's own clock buffer is a
       BUFx12f, which drives its two clock pins (50 fF) sooner, and the header
       memory's a BUFx4f, which clocks it later; 33 ps together (167.2 and
       154.8 ps at SS against 187.7 and 139.7 ps). The flow's repair at
       888 ps gave the rest. No logic can move out of the stage, whose two
       SRAM arcs the typical-only views fix.
   * - Offers
     - -20.2 ps
     - skew at equal tree depth: on each leaf net the arbiter's decision
       registers, and ``early``, have LVT BUFx2 buffers of their own, four
       registers at most to one, fed from the leaf buffer's input, and are
       clocked later than the leaf pipeline; real delay: the top's synthesis at high effort, and SLVT
       on the failing cones in the ECO.
   * - Arbiter decision loop
     - -30.6 ps
     - real delay only, since the loop starts and ends in the same registers:
       synthesis at high effort (after routing 32 ps short at the default
       effort's 94 ps), and SLVT on the failing cones.

Every clock stays at its registers' depth in the tree. Clocked one level
early, the node memory, and one level late behind an added buffer, the
decision registers, each changed the power-up state that the bench's
gate-level runs draw, and a node memory was then read before the engines'
reset had acted (run record 26).

The skew plan stays within what the neighbouring stages give. The node
memory's earlier clock takes from its read-address and write paths, which had
125 ps and 266 ps at 888 ps, and the header memory's later one from its read
into stage 3 (70 ps) and gives to its writes. The decision registers' later
clock takes from the grants to the engines, from the consumed bits and from
the withdraw registers, and gives to the offers and to the leaf pipeline's
paths into the decision. The offers and the grants share the decision
registers, so they are one chain of two cycles, and the decision registers'
skew against the leaf pipeline, at most 30 ps, is held below the grants'
slack less 5 ps (run record 26 and flat timing give both).

The engine's port budgets were derived again at 888 ps from release 2.0's
measured stage delays. Release 2.0's engine met every budget at 888 ps (engine
alone: pipe inputs +98.9 ps, results +17.5 ps, maintenance +43.2 ps, grants
+55.6 ps, offers +27.4 ps, leaves +95.4 ps, read-back +69.6 ps), and the top's
side of each crossing met in flat timing except the offers, whose shortfall
lay in the arbiter. The budgets of the table above therefore stand at both
grades, and the engine keeps 53 ps less of each at 888 ps.

Sign-off targets
----------------

The targets are the specification's limits. They are checked by the sign-off
command at each level, and the project's own scripts check the flat timing
across both levels, the scan shift, the four-state reset simulation and the
targets that the command does not measure.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - ``clk``
     - 941 ps at SS, 0.63 V, 100 C, and 888 ps at the 1.125 GHz grade; hold
       also at FF, uncertainty 30 ps setup and 8 ps hold, 5% derate
   * - ``ring_clk``, scan shift
     - 4 ns, 10 ns
   * - Top port budgets
     - 380 ps pipe, 500 ps command, 2 ns ring
   * - Static IR drop
     - 1.0% in the engine, 2.0% in the top, 3% per rail together
   * - Outline area
     - at most 23,300 um2 for the engine and 232,000 um2 for the top
   * - Routing layers
     - M1 to M6 in the engine, to M7 in the top, M8 and M9 for power
   * - Cells at synthesis
     - planned 52,000 per engine and 32,000 in the top, 1.5 times allowed
   * - SLVT share
     - at most 32% of cells
   * - Throughput
     - at least 7,750 lookups per 1,000 cycles
   * - Latency
     - at most 10 cycles, pin to pin

References
----------

T. Stimpfling, *AcceCuts: un algorithme de classification de paquets conçu pour
traiter les nouveaux paradigmes des réseaux définis par logiciel*, master's
thesis, École Polytechnique de Montréal, 2013. Table 4.1 (node data
structure), Section 4.4.2 (leaf size modulation), Section 5.4 (analysis of
EffiCuts) and Section 5.5.3 (leaf structure modification).
