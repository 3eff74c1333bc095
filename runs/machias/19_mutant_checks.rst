Bench checks for the surviving mutants
======================================

After release 1.1 seven mutants survived the sign-off command's runs with no
new test: at the engine 18, 23 and 106, at the top 18, 90, 105, and 102 in
ECO 1's runs. Each was read again against the requirements and the
specification. Three are now caught by new bench checks, and four change
nothing that the specification or the interface manual fixes.

New checks
----------

Every memory model reports its reads and writes of each clock edge (row, and
the row data of the header and node memories) to a package that the bench
reads, with the models' function and pins unchanged. In every run the bench
checks all 64 SRAMs of the eight engines against the reference model, as the
interface manual now states (Table, Memory accesses):

- a key's slot reads the node memory at the row that the model gives, the
  header memory only when that node decodes as correctable, exactly the fully
  specified banks whose header slot is valid with the key's signature, and
  both wildcarded banks at the model's wildcarded leaf, and writes nothing;
- an empty slot enables no SRAM, and no SRAM is read during reset or the
  sweep;
- a window slot's accesses make up exactly one operation, the same in all
  eight engines.

The ring read of an engine counter was allowed to sample the register at any
cycle between the request's arrival and the response's departure, about 20
``clk`` cycles, which hid mutant 105. The window was loose, not needed: the
manual now gives the second or third ``clk`` cycle after the ``ring_clk`` edge
at which the node takes the data word, the two cycles being the
synchronizer's uncertainty. The ``workload`` run reads ``LOOKUPS_LO`` of all
eight engines during traffic and checks each value against its own key count
for those two cycles. The ``resets`` run also looks up the key of the insert
that the reset cut off, and expects a miss.

Each check failed once, with the mutant applied by hand to a copy of the RTL:

::

    engine 18:  ERROR cycle 307: engine 0: read of wildcarded bank 1 row 0 for slot 303, which holds no key or operation
    engine 106: ERROR cycle 307: engine 0: read of header memory row 0 for slot 303, which holds no key or operation
    top 105:    ERROR cycle 465: engine 1 LOOKUPS_LO read 114, held 96 and 97 in the second and third clk cycles after the data word

Engine 18 and 106 fail all eleven runs, and 105 fails ``workload``. The
checks pass on the unchanged RTL and on ECO 1's patched RTL, where the
``copies`` run still passes and still fails on the release 1.0 RTL.

Mutants left
------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no check can see it
     - Proof
   * - Engine 23, top 18 (ECO 1 and 2: 19)
     - They show only for a node with two or more flipped bits, which the
       manual leaves undefined for commands
     - record 17: proved equal for every defined node; a counterexample
       only with free node words
   * - Top 90, the maintenance gate's phase compare stuck at 1
     - The maintenance bus registers then load in more cycles, but their
       sources, the update engine's ``op`` registers, change only at
       ``slot_issue`` (``top_update_engine.v``, lines 413 to 437), so every
       extra load writes the value already held. Only the clock gate's power
       changes, and the bus never changes outside the manual's window, so
       there is no window to narrow
     - no formal proof; in all eleven runs a copy of the original register
       kept beside the mutated one never differed (154,814 extra loads in
       ``fill`` alone)
   * - Top 102 (ECO 1 and 2), ``issued`` held at 1 in reset
     - ``issued`` is read only through ``eval``, which the idle state
       ignores. A command in the first cycle after ``rst_n`` and a reset in
       mid-command both leave the engine idle before ``eval`` is next used,
       so the ``resets`` run passes it because nothing observable changes
     - ``scripts/survivor_issued_proof.sh``: PDR proves that a job that is not
       idle has its operation ready whenever the window issues (52 s, clock
       gates as latched enables, every other input free), and the opposite
       assertion fails at frame 577, so the case is reached

Figures
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - All mutants
     - Control mutants
     - Survivors
   * - ``lookup_engine``
     - 29 of 30
     - 20 of 20
     - 23
   * - ``machias``
     - 29 of 30
     - 19 of 20 (102 set aside by rule)
     - 18, 90
   * - ECO 1's sources (``machias-eco1``, ``machias-eco2``)
     - 29 of 30
     - 18 of 20
     - 19, 90, 102

These are the ``--only lock,design,bench,mutants`` runs of the changed bench
before the clean ``make signoff``, which repeats them. The bench's runs took
26.2 s together run alone and up to 32.0 s beside another run, against 25.8 s
for the same runs before the change; by instruction count the new checks add
1 to 2%.

For a window slot the check confirms only that the accesses form one legal
operation, the same in all eight engines, and not that it is the operation
that the update engine should have issued. The memory access package is
repeated in each of the four memory models behind an include guard, because
the sign-off configurations list the models alone and any of them can be
compiled first.
