Machias-EXP design review
=========================

The plan of Machias-EXP was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below came with a failing
case, and the specification was changed as the table says. The first table
holds the findings on the plan (R1 to R13). The second holds the cases found
when the changes were reviewed again (S1 to S6). Bench runs are those of the
top-level testbench, and the floorplan check is the flow's check of the
engine's placed design against its floorplan targets. All nine bench runs
passed in the engine's second sign-off run (the record Sign-off of the routed
engine), which measured 7,750 lookups per 1,000 cycles and a worst latency of
10 cycles.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A split or a wildcarded insert has only a key probe, which returns one
       match, so the entries to move and a free wildcarded slot cannot be
       found.
     - high
     - Addressed read of a tree, leaf and slot that bypasses the header filter
       and returns the corrected slot with the header.
     - bench run splits
   * - R2
     - Deleting a narrow wildcarded expectation probes its key, a broader one
       in the same leaf also matches and wins on a lower ID, and the broad one
       is removed instead.
     - high
     - A probe compares zero fields as values and requires the ID to match.
     - bench run splits, with a narrow and a broad expectation in one leaf
   * - R3
     - Splitting a whole node at once leaves 8 leaves that can never be used,
       248 of 256.
     - medium
     - Node r owns leaves 16r to 16r + 15, a new cut is the top bit of the
       offset, and only entries whose new bit is 1 move, to an empty sibling.
     - bench run fill, which fills all 256 leaves
   * - R4
     - A key whose consume-once match is lost gets a miss although a
       persistent expectation matches it.
     - medium
     - The best persistent match is carried to stage 8 and returned when no
       offer is granted.
     - bench run consume
   * - R5
     - Two grants in one cycle overflow a consume tracker with one free entry,
       and the untracked ID is consumed twice.
     - medium
     - Superseded by S2. There is no tracker: every granted slot has its own
       consumed bit, so nothing can overflow.
     - bench run consume
   * - R6
     - A reset of one domain alone returns one end of a toggle crossing to 0,
       so the other end sees a false toggle and loads a reset value or repeats
       an access.
     - high
     - Both ends of every crossing are held in reset while either reset is
       asserted, and an access caught by a reset is dropped.
     - bench runs resets and ring
   * - R7
     - The sweep did not write the node rows, so the first key reads an
       unwritten row, unknown in four-state simulation and a node error in
       silicon.
     - high
     - The sweep writes every node row as a default node with valid check
       bits, and every SRAM type has a model that replaces the row.
     - bench runs xcheck and resets
   * - R8
     - A key that read an entry before a split's node write consumes the old
       copy only, and the moved copy stays live for a second grant.
     - high
     - A split never copies a consumed slot, and while a split is active a
       grant also marks the sibling slot (see S1).
     - bench runs splits and consume
   * - R9
     - With only a synchronized reset, ready stays high for two edges after
       ``rst_n`` falls and transfers in those edges are lost.
     - medium
     - Every ready output is the AND of its registered ready and the
       synchronized reset, which comes from a register and is asserted at the
       logic in cycle E + 3. Keys and commands accepted up to then end as the
       interface manual's Pipe ports section gives. This replaced a gate on the
       raw ``rst_n``, which let a ready fall between ``clk`` edges and, after a
       pulse of fewer than five edges, rise again before the sweep. The logic
       resets synchronously, because the kit's scan flip-flops have no
       asynchronous reset.
     - bench run resets, engine bench, sign-off of release 2.2
   * - R10
     - A key that meets a two-cycle window takes 11 cycles from pin to pin.
     - high
     - One window cycle in 32, with a read-merge-write split over two
       windows, so the worst case is 10. Merging stages 7 and 8 was not taken,
       because the offer and grant wires alone take about 760 ps of the
       941 ps.
     - bench runs workload and latency (``latency_max_cycles``)
   * - R11
     - The throughput figure depends on where the count starts, 7,744 in one
       window of 1,000 cycles against the 7,750 required.
     - medium
     - The count starts after the sweep and runs over whole 32-cycle periods.
     - bench run workload (``lookups_per_kcycle``)
   * - R12
     - Consume deletes drain one tracker entry every two windows, so further
       consumes are refused and queued deletes starve commands.
     - medium
     - Superseded by S2. A consumed slot waits in its own bit, so no consume
       is refused while deletes drain. Consume deletes and commands still
       share the windows at most three to one, so commands progress.
     - bench run consume
   * - R13
     - At about 150 um a side, two 84 um banks cannot share a side, so a fifth
       or sixth bank has no place with its pins facing inward.
     - medium
     - ``LEAF_SLOTS`` is fixed at 4. The four banks stand upright in four
       columns along the pipe edge, and a fifth has no place in the 151.2 um
       outline: the spine side is 67.2 um high, a bank in a channel would
       leave two channels of about 12 um, and its area would raise
       utilization to about 79%. 5 or 6 slots need an outline of about 183 or
       209 um. Macro halos of 2 um are set in the floorplan.
     - engine floorplan check (macros upright, pin edges clear), and the
       engine's routed runs (Turned banks have no pin access)

Findings on the revised design
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A split copies an entry that was already consumed, and the copy can be
       granted again.
     - high
     - A split never copies a slot whose consumed bit is set, and while a
       split is active a grant marks the sibling slot too.
     - bench runs splits and consume
   * - S2
     - A full 16-entry consume tracker refuses grants, so valid first matches
       become misses.
     - high
     - The tracker is replaced by one consumed bit per slot at the arbiter,
       1,280 in all, so no grant needs a free entry.
     - bench run consume, with bursts of more than 16 grants
   * - S3
     - A node write outside the window meets a lookup reading the same row.
     - high
     - Node writes commit only in the window, at the node memory's stage,
       where no lookup reads.
     - bench run splits
   * - S4
     - A queued consume delete clears a slot that an insert has meanwhile
       reused for a new expectation.
     - high
     - A slot whose consumed bit is set counts as occupied for inserts and
       splits until its delete is written and every earlier key has passed
       the arbiter.
     - bench run consume
   * - S5
     - A key whose best consume-once match is already consumed misses a second
       live consume-once match.
     - medium
     - Each key offers every consume-once match that ranks above its best
       persistent match, and the arbiter grants the first that is neither
       consumed nor taken by a lower pipe.
     - bench run consume
   * - S6
     - Separate reset synchronizers let the engines leave reset in different
       cycles, so their windows are out of step and the copies diverge.
     - high
     - ``rst_n`` is synchronized once in the top and distributed at equal
       depth, and the window is generated once in the top for every engine.
     - bench run resets

Changes after the review
------------------------

The changes below were made after the two rounds above, while the design was
built. The Machias-EXP specification gives each of them in full. They were
reviewed in a third round, whose findings follow the table.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Change
     - Reason
     - Specification section
   * - The consume arbiter decides by slot address (tree, leaf and slot)
       instead of by ID, with the leaf taken from the key's ``lk_*`` and the
       previous cycle's grants bypassed by comparing leaves.
     - The consumed bits are kept per slot (S2), so every mark, and every
       comparison with a mark, must name a slot.
     - Consume-once
   * - The top's planned size is 35,000 cells instead of 16,000.
     - The 1,280 consumed-slot bits with eight read and eight mark ports
       (S2) take about 22,000 cells.
     - Size
   * - The spine is 43.2 um high instead of 21.6 um, and the die 356.4 um
       (1.80 to 1).
     - With 21.6 um, placement strung the arbiter and its bits along the
       spine and the placed worst slack was -113 ps (estimate).
     - Spine
   * - Every SRAM stands upright, the four fully specified banks in four
       columns along the pipe edge, the wildcarded banks in the spine-side
       corners, and the header and node memories in the east channel.
     - Turned banks left 534 pins without access, and the header memory in
       the middle of the spine side cut the read-back logic in two, so global
       routing missed setup by 188 ps.
     - Engine macro placement
   * - Engine pins stand only on M5 tracks more than 0.15 um from a strap
       centre, and every engine port is buffered.
     - Pins beside the straps left the detailed route 31 to 67 violations
       short of converging, and the first sign-off found 129 ports with no
       buffer.
     - Engine pins
   * - The band blockage stops 0.072 um short of each M6 strap.
     - Touching the straps, it gave 36 faults in the final check.
     - M6 band
   * - The node memory has M5 straps of its own every 0.54 um.
     - With its Liberty power of 5.8 mW the drop at it was 2.46%, against the
       engine's 1.0%.
     - Power grid and IR drop
   * - The top's core is inset one row, its long and late nets are held to M6
       and M7, and delay buffers bring the engine clock pins within 20 ps.
     - Rails reached past the die edge, the spine's long nets on M2 to M5
       missed setup by 80 ps, and the tree left the engine pins 59.5 ps
       apart.
     - Top outline, Top routing, Clocking

Findings on the later changes
-----------------------------

The third round was held on the requirements, the specification and the
interface manual alone, with the consume-once path as its focus. Each case
below became a check in the testbench and was run on the design. Where the
check failed, the design was changed for that case. The runs named are the
testbench's, with the fixes of commits ad347de and aa47f66.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Pipes 0, 1 and 3 present a key that matches the consume-once entries A
       and B and a wildcarded consume-once entry E, and pipe 5 a key that
       matches only E, in one cycle. Pipes 0 and 1 take A and B, pipe 3
       offers only A and B and takes a miss, and pipe 5 is granted E,
       although the requirements give a same-cycle tie to the lowest pipe.
     - high
     - Each engine now offers every consume-once match above its best
       persistent match, in rank order, and the arbiter grants them slot by
       slot in that order: fully specified slots by each pipe's place among
       the lower pipes with the same offers, then wildcarded slots rank by
       rank to the lowest pipe still without a grant. This equals the decision
       pipe by pipe. The leaf comparisons are registered a cycle ahead so that
       the decision fits one cycle.
     - bench run tie, with 12 rounds of random ties over up to seven
       consume-once matches a key
   * - T2
     - A fully specified leaf of a node with two cuts holds four consume-once
       entries that are all granted. An insert into that leaf is refused,
       because no unconsumed entry gives a cut, though the leaf holds no live
       expectation.
     - medium
     - An insert whose leaf has no free slot but a consumed one deletes the
       lowest consumed slot first, as a consume delete would, and starts
       again. The same holds for a wildcarded leaf.
     - bench run review
   * - T3
     - The ALG inserts again an expectation E that was just granted. The
       insert is dropped if E's consume delete has not yet run and stored if
       it has, and the order of consume deletes is free, so the outcome is
       undefined.
     - medium
     - An insert's probe hit is followed by a read of the hit slot. If the
       slot is consumed, its consume delete runs first and the insert starts
       again, so E is stored again in both orders.
     - bench run review
   * - T4
     - With ``ECC_INJECT`` set, the delete of a wildcarded consume-once entry
       E writes an uncorrectable empty word, and E is granted between the
       delete's probe and its write. E's consume delete then counts that
       word off ``ENTRIES_WC`` a second time, and a configure is accepted
       with an entry stored.
     - medium
     - A delete that finds a granted entry clears its consumed mark and takes
       the place of its consume delete. A consume delete that reads an
       uncorrectable wildcarded word leaves it and its count in place, which
       also covers a key granted in the cycle before the delete's write.
     - bench run review, the grant in each cycle from the probe to the write
   * - T5
     - ``rst_n`` falls while a pipe has keys in flight. Neither document says
       which results still leave, so a pipe cannot match results by tag
       across the reset.
     - medium
     - The interface manual gives them (Pipe ports): a key accepted in cycle
       E - 6 or earlier, where cycle E begins at the first edge that samples
       ``rst_n`` low, gives its result, and a later one gives none.
     - bench runs review and resets

Findings on the arbiter change
------------------------------

The change that closed T1 replaced the arbiter's two offers by every offer in
rank order, so it was reviewed again on the requirements, the specification and
the interface manual alone. The decision itself gave the pipe-by-pipe result in
every case worked where the eight copies of the table are equal. The faults
found are below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - Key K matches a fully specified consume-once F (ID 20), a wildcarded
       persistent P (ID 30) and a wildcarded consume-once C (ID 50), on pipes
       0 and 1 in one cycle. The interface manual's table of cases let pipe 1
       take C, where the Result section gives it P.
     - medium
     - The table of cases now gives the fall-back as the Result section does:
       a persistent match ends it, and a consume-once match below it is never
       granted. The design already behaved so.
     - bench run tie
   * - U2
     - Two wildcarded expectations of equal ID, one consume-once and one
       persistent, match one key. Which ranks first depended on slot order,
       which the interface manual did not give.
     - medium
     - The Result section now gives the order by slot and the slot that an
       insert takes. With ECO 1 the reference model orders equal IDs by slot,
       and the bench checks two wildcarded expectations of equal ID, one
       consume-once and one persistent, after a delete has freed the lower
       slot.
     - bench run ``copies``
   * - U3
     - The copies differ: engine 0's copy of one fully specified bank row
       holds an uncorrectable word, or its leaf header (which has no check
       bits) an upset valid bit. Keys K on pipes 0 and 3 then offer unequal
       lists, and the count of lower pipes with the same offers gives both
       pipes the same slot.
     - medium
     - ECO 1: the registered grants are compared by address, and a pipe
       whose slot a lower pipe also holds has its grant withdrawn and its
       result turned into a miss, counted and flagged (interface manual,
       When the copies differ). The testbench makes one copy differ through
       the SRAM models.
     - bench run ``copies``, which fails on the release 1.0 RTL with the
       double grant

Findings on ECO 1
-----------------

ECO 1 closes U3 at the top alone, as the interface manual's When the copies
differ and the specification's Doubled grants give it. It was reviewed on the
requirements, the specification and the interface manual as changed, without
the RTL. Each case below became a check in the bench run ``copies``,
or names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Engine 0's copy of header 33 loses the valid bit of slot 0, which holds
       a persistent expectation. Headers are merged from engine 0's read-back,
       so the next insert into leaf 33 takes slot 0 in all eight copies: the
       expectation is lost everywhere and ``ENTRIES_FS`` stays one too high.
       A valid bit set over a deleted entry spreads the same way. The manual
       said that a header upset affects one engine.
     - high
     - None in ECO 1, since only the top changes and the header has no check
       bits. The manual now states both outcomes. Check bits in the header's
       unused bits 31 to 20 need an engine release. The first check of the
       set bit failed at signature 5, because a delete clears the slot's
       signature with its valid bit, so the removed entry returns only when
       its signature is 0; the manual now says so, and the check expects it
       at signatures 0 and 5.
     - bench run ``copies`` (the stated outcome)
   * - V2
     - A key withdrawn by step 3 also loses its persistent match, which the
       Result section and the table of cases still gave it.
     - medium
     - The manual now says that results follow the copies-differ rules, that a
       withdrawn key misses even with a persistent match, and limits the two
       rows of the table of cases to equal copies.
     - bench run ``copies``
   * - V3
     - The rank of an uncorrectable wildcarded word was not given, so the
       grants of step 2 had two possible outcomes.
     - medium
     - The manual now gives it: an uncorrectable word ranks by its ID bits as
       stored. The engine already ranked so.
     - bench run ``copies``, with the flipped bits outside and inside the
       ID
   * - V4
     - The withdraw wire from the spine centre to the port strip was neither
       placed nor budgeted, and the gate takes more than the top's 40 ps share
       of the pipe output budget.
     - medium
     - The specification now gives the register's place, beside a clock leaf
       at the spine edge of its engine, the cycle of each wire and the budget.
       The worst pipe's results keep 89 ps of setup at SS in the flat timing
       of the ECO's layout.
     - ``flat-timing`` and the whole sign-off run of ``machias``
   * - V5
     - Copies that differ cannot be made at the ports, so the withdraw logic
       could not be tested.
     - low
     - The testbench injects upsets into one engine's SRAM models, which take
       requests from the bench by instance path, in RTL and netlist
       simulation.
     - bench run ``copies``, in the whole sign-off run's bench and gate
       simulation

Findings on release 1.1
-----------------------

Release 1.1 was reviewed against the requirements after its sign-off. ECO 2
and the bench checks of the same release close the findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Full scan is a requirement, and the 49 registers that ECO 1 added are
       on no chain; the miss stood outside ``signoff/pending``.
     - high
     - Listed as pending until ECO 2, which puts the 49 on the two top chains
       of ``clk`` (1,886 flip-flops each).
     - ``top-scan``, which counts every register of the top
   * - W2
     - The top's scan check followed each chain from port to port and could
       not fail on a register outside every chain.
     - high
     - The check counts every register of the netlist and fails on one that
       is on no chain. It fails on release 1.1 with 49 registers.
     - ``top-scan``
   * - W3
     - Seven mutants survived with no new test. The bench did not check that
       only the banks that the leaf header marks are read, and the manual
       let a ring read sample a counter anywhere in about 20 cycles.
     - medium
     - Every SRAM access of the eight engines is checked against the model,
       and the ring sample window is narrowed to two cycles. The four
       mutants left change no specified output, each with a proof or a
       comparison run.
     - all bench runs, ``workload``; records of the mutant proofs and checks
   * - W4
     - The README called release 1.1 signed off without saying that full
       scan was not met.
     - medium
     - The README says so for release 1.1 and gives release 1.2 as the
       release with full scan.
     - the README's targets table

Findings on the release 2.0 plan
--------------------------------

Release 2.0 closes V1 by header check bits and a second read-back copy from
engine 1. Its plan was reviewed against the requirements, the specification
and the interface manual before the RTL was changed, and the cases below were
worked through it. Y1 to Y3 were found while the RTL and bench were written.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - ``ECC_INJECT`` makes slot 1 of wildcarded leaf W uncorrectable in all
       eight copies. With a refusal on any uncorrectable word read, the
       delete of C in slot 0 would be refused, and every later command that
       walks to W too, until reset.
     - high
     - Each engine reports the status of the deciding words (node and header
       of the fully specified tree, the hit or addressed slot) apart from the
       other slots read. Engine 1 is taken only when a deciding word of
       engine 0 fails, or when a delete misses with an uncorrectable slot
       read. A wildcarded operation leaves the fully specified header out.
     - bench runs ``header`` and ``readback`` (X1 case)
   * - X2
     - Wildcarded consume-once X is uncorrectable in engines 0 and 1. A
       refused consume delete would be chosen again at every window, so no
       consumed slot above it would be deleted; clearing the bit instead
       would let X be granted again.
     - medium
     - A consume delete is never refused. A wildcarded one merges from each
       engine's own row; a fully specified one whose header fails in both
       writes the leaf's header empty. The manual lists the entries lost.
     - bench run ``readback`` (X2 case, both trees)
   * - X3
     - A nonzero syndrome enables banks whose rows the sweep never wrote:
       unknown data in simulation, and power-up contents in the counts.
     - low
     - The sweep writes every fully specified bank row. The match, ranks and
       counts use the corrected select only.
     - bench run ``header`` (X3 case) and the memory-access checks of every
       run
   * - Y1
     - A wildcarded consume delete whose slot failed in engines 0 and 1 was
       first counted as removing an entry. After a delete had already
       emptied the slot, ``ENTRIES_WC`` fell below the entries stored and a
       configure of a non-empty table was accepted.
     - high
     - A consume delete whose word failed in both leaves the count as it
       is, so a count can only stand above the entries stored.
     - bench run ``review`` (delete during consume, first failed on the
       first 2.0 RTL)
   * - Y2
     - A leaf header that is uncorrectable in both engines 0 and 1 makes
       every insert and delete of that leaf refused until reset, while
       engines 2 to 7 still match its entries.
     - low
     - None beyond the refusal and its counter and flag: two double errors
       in one word of two copies are needed, and only a consume delete in
       the leaf or a reset rewrites it.
     - bench run ``readback`` (both copies failing)
   * - Y3
     - Engine 0's answer failing on its slot and engine 1's on its header
       count as both failing, though each copy holds one good word.
     - low
     - None. The answer is taken whole from one engine, because its words
       belong together.
     - not tested
   * - Y4
     - The plan's copy of engine 1's read-back, 201 registers under one clock
       gate in the spine beside engine 1, deepened the top's clock tree by
       about 80 ps and left 130 ps of skew between two arbiter registers on
       the worst path (-192 ps at SS after routing).
     - high
     - The copy is dropped. Engine 1's read-back registers stand at its spine
       edge and hold the answer until the next operation, so the update
       engine registers the taken answer from the pins of both engines.
     - the top's layout runs (run record of release 2.0)
   * - Y5
     - Holding each withdraw register at its engine's edge, where ECO 1 had
       placed it, pulled the doubled-grant compare and the marks along the
       spine: the arbiter missed by 104 ps after the clock tree, and by 17 ps
       after routing with the compare reading its own copy of the marks.
     - high
     - The registers are left to the placer and the result gates are still
       moved into the port strip. The result paths' margin is shown in flat
       timing instead of by the place.
     - the top's layout runs and ``flat-timing`` (run record of release
       2.0)
   * - Y6
     - An insert equal to an expectation whose word is uncorrectable in
       engine 0 alone finds nothing there and stores a second copy, though
       engine 1 holds the first one healthy.
     - low
     - None: taking engine 1 on every insert probe that misses beside a bad
       word would refuse inserts into such a leaf once both fail, the case
       of X1. The manual states the outcome.
     - not tested
   * - Y7
     - A delete of an expectation that is not stored, whose probe reads a
       word uncorrectable in engines 0 and 1, is refused and counted in
       ``REFUSED_DELETES`` instead of finding nothing.
     - low
     - None: such a probe cannot tell a missing entry from one hidden by the
       bad word. The manual states the outcome.
     - not tested

Lesser points adopted from the review: a split marks sibling slots from its
first step, so a refusal does not promise unchanged consumed bits; the insert
retried after a split whose node cannot be read again is refused;
``ECC_INJECT`` applies to header writes; the read-back select stands before a
register; the top's floorplan keeps ECO 1's port-strip gates where the ECO
placed them; refused deletes have their own counter and flag. The review's
point that the floorplan also keep ECO 1's withdraw registers at the engines'
edges was reversed in the built design by Y5: the placer places them.


Findings on the release 2.1 plan
--------------------------------

Release 2.1 is a speed grade: the same function at 1.125 GHz (888 ps), one
layout of each level closed at 888 ps and signed off at both periods. The
findings below are those of the review of its plan, which recomputed the
budgets at 888 ps from release 2.0's runs; each was checked against the built
files. No RTL changed for the grade, so no change went through a review of its
own.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 35 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The period was set in the design JSONs (passed to the bench and
       matched against the workload's power), in ``create_clock`` and in the
       one-period bounds of both functional constraint files. A 941 ps file
       fails the grade's limits, an 888 ps one with the shared JSON fails
       power, and the 941 ps limits' clock entry, included through the common
       file, binds first.
     - high
     - Each grade has its own design JSON; the constraints take the period
       and its derived bounds from ``CLK_PERIOD``, which each configuration
       passes; flat timing takes the period; the grade's configurations
       include their own limits and a common file, and ``machias-g1125``
       reads ``lookup_engine-g1125``'s run.
     - timing-only runs of the four configurations on one layout (run record
       26: 0.941 and 0.888 ns periods), and the four whole sign-offs
   * - Z2
     - The decision registers capture the offers and launch the grants, so a
       later clock there moves slack from one to the other and no skew alone
       closes both.
     - high
     - Offers and grants are one chain of two cycles. The decision registers
       have a weaker clock buffer of their own beside each leaf buffer, at the
       same depth, and are clocked 12 to 30 ps after the arbiter's leaf
       pipeline, below the grants' slack less 5 ps; the rest of the offers'
       gain is real delay (synthesis at high effort, SLVT on the failing
       cones).
     - run record 25 (before: offers -20.2 ps, grants +31.9 ps in flat timing
       at 888 ps), record 26 (the skew) and the sign-off record of release
       2.1 (after)
   * - Z3
     - M7 is vertical, and release 2.0 already held its long nets to M6 and
       M7, so a wire lever on the east-west buses gives only what a planned
       repeater pitch and size save.
     - medium
     - No repeater plan was laid: the offers closed by the skew plan and the
       arbiter's synthesis, and the buses keep the flow's buffering. The
       offers' wire stage from engine 6's pin to the arbiter took 63 ps of
       hold buffers and 37 ps of wire in release 2.0 at 888 ps; in run TB
       (record 26) the wire from engine 1 took three repeaters and 78 ps.
     - run records 25 and 26 (the offers' stage delays before and after)
   * - Z4
     - The engine's stage 2, node memory read data to header memory address,
       missed by about 28 ps at 888 ps with about 290 ps of fixed SRAM arcs,
       and no logic can move out of it.
     - high
     - A skew plan in the engine at equal tree depth: a BUFx12f for the node
       memory's clock and a BUFx4f for the header memory's, 33 ps together;
       the header's read into stage 3 keeps 70 ps. Clocking the node memory a
       level early (52 ps) was tried first and changed the power-up state of
       the bench's gate-level runs (record 26).
     - stage 2 at both grades in the engine's sign-off runs (sign-off record
       of release 2.1)
   * - Z5
     - Levels closed to 0 ps at 888 ps would leave flat timing failing,
       because flat timing read the worst path inside a level about 15 ps
       worse than that level's sign-off.
     - high
     - The 15 ps was the top's flow extraction, which flat timing read in
       place of the sign-off's (record 25). Flat timing now reads both levels'
       sign-off extractions, and each level was closed against the flow's own
       extraction, 5 to 15 ps pessimistic at the top.
     - ``flat-timing`` at 888 ps in the clean sign-off of release 2.1: +5.8 ps,
       the flat worst path in the top (``grant[61]``), against +4.2 ps in the
       top's own sign-off (record 27)

Lesser points adopted: the top's own worst path and the ``rst_n`` bound to
``pipe7_req_ready`` joined the 888 ps table (record 25); the engine's budgets
at 888 ps were derived from the measured stage delays (specification, Speed
grades).
