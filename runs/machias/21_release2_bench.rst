Testbench for release 2.0
=========================

The top-level testbench and its reference model were brought to the release
2.0 interface manual without reading the RTL. The model now carries the header
code (26 data bits, five check bits and an overall parity bit), each engine's
flipped header and node bits, and the read-back rule: engine 0's answer unless
a deciding word fails there, engine 1's otherwise, and the outcome of the
manual's table when both fail. The memory models record every row written and
read, with an unknown-bits flag, and can read any row back by instance path,
so the bench checks the sweep and the eight copies of a header directly.

Checks that every run now makes:

- the sweep writes row r of every memory of every engine in cycle r (the last
  write of the row, since row 0 is also written while the reset pipeline
  holds it), headers and fully specified rows as zero, node rows as the
  default node and wildcarded rows as two empty words, each a codeword;
- no row is read before it was written or with unknown bits;
- a key or probe reads every bank of its leaf when the header's syndrome is
  not zero, and otherwise the banks whose raw slot is valid with its
  signature;
- engine counts and flags for corrected and uncorrectable headers,
  ``REFUSED_DELETES`` and top flag bits 4 and 5 follow the model.

The ``copies`` run keeps its cases of unequal copies, now made by
uncorrectable headers and words, and its cases of release 1.2's header bits
(V1) are replaced by the ``header`` run. The ``ecc`` run finds where a split's
``ECC_INJECT`` landed by reading the node row and headers back, and expects
the delete that meets an uncorrectable entry to be refused (``ERROR_FLAGS``
0x30, ``REFUSED_DELETES`` 1).

New runs
--------

The sign-off takes at most twelve runs, so the run list of ``designs/machias.json``
carries the two new tests as the second test of two runs
(``+test=copies +then=header``, ``+test=review +then=readback``), each after a
reset of ``clk``'s domain. The simulator's list runs them alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Cycles
   * - ``header``
     - X3 (one entry after reset, engine 5's header flipped, banks 1 to 3 read
       at rows that only the sweep wrote, results and counts unchanged); one
       flipped header bit in engine 0 in two leaves under traffic, removed from
       all eight copies by the next insert; two flipped bits in engine 0's
       header and node row with an insert and a delete through each, carried
       out from engine 1 (bit 5); the same in engine 1 alone (no flag);
       upsets between an insert's or delete's probe and its header write;
       two flipped bits in engine 0's header after a split's node write;
       ``ECC_INJECT`` on a delete's header write, one bit (positions 7 and 40)
       and two bits (then an insert and a delete of the leaf refused)
     - 10,919
   * - ``readback``
     - a header and a wildcarded word failing in engines 0 and 1 (insert and
       delete refused, counts unchanged, a wildcarded insert past the word);
       X1 (delete beside the injected slot, later wildcarded and fully
       specified inserts walking to W, no flag); X2 (wildcarded X granted on
       pipe 4, its consume delete and Y's at a higher leaf run, X never
       matches again, ``ENTRIES_WC`` keeps X's count; fully specified leaf whose
       header fails in both, written empty, ``ENTRIES_FS`` unchanged); the split
       steps of the read-back table (header failing after the probe: refused
       with no write; after the node write: old header not written, retried
       insert refused); ``rst_n`` in mid-split and an insert in the first
       ``cmd_ready`` cycle, on an empty table
     - 10,962

On release 1.2
--------------

Every run was made with the new bench on the RTL of commit f856849 (release
1.2 with ECO 1's withdraw). All fourteen fail, most lines on the header code
and the sweep, which release 2.0 changed::

    ERROR cycle 303: engine 0: sweep of fully specified bank 0 row 0: not written
    ERROR cycle 406: engine 0, key 0a220000c6330002420013c411 of slot 402: fully specified bank 1 not read, header 00000010 selects 1111

Lines of the new cases (``+error_limit`` raised so that all are printed)::

    header:   ERROR cycle 427: sweep rows: pipe 5 got miss id 0 action 0, expected id 11 action 17
    header:   ERROR cycle 1513: engine 0 single flips, cleared valid bit: pipe 0 got miss id 0 action 0, expected id 20 action 32
    header:   ERROR cycle 1523: engine 0 single flips, valid bit set over a deleted entry: pipe 0 got hit id 22 action 34, expected id 0 action 0
    header:   ERROR cycle 3235: leaf 130 after a delete from engine 1: engine 0 holds header 00080275 of leaf 130, not a codeword
    header:   ERROR cycle 3881: node 9 after an insert and a delete from engine 1: pipe 1 got miss id 0 action 0, expected id 34 action 52
    header:   ERROR cycle 10346: node 0 ECC_INJECT after a header write = 43143 (0000a887), expected 0
    readback: ERROR cycle 716: node 0 REFUSED_INSERTS after the header failed in engines 0 and 1 = 0 (00000000), expected 1
    readback: ERROR cycle 877: node 0 ENTRIES_FS after refused commands = 2 (00000002), expected 1
    readback: ERROR cycle 4606: double grant: consume-once id 90 action 144 hit on pipe 4 (key accepted in cycle 3743) and pipe 4 (cycle 4597)
    readback: ERROR cycle 5635: split round 0: write of node memory row 5 in cycle 5457 after the header failed in engines 0 and 1
    readback: ERROR cycle 7060: split round 1, refused key: pipe 0 got hit id 114 action 270, expected id 0 action 0

The X1 case and the first command after a reset pass on release 1.2 but for
the header's check bits, as expected of cases that guard against a
regression. The upsets between a probe and its write fail there only on the
check bits, because release 1.2 also writes the header from the probe's answer.

On release 2.0
--------------

All fourteen tests pass in the simulator on the RTL of commit dbc2357 and of
commit 7e581ec, and on 7e581ec in Verilator as the sign-off builds it (its
twelve runs with ``+then``, and ``header`` and ``readback`` alone). The split's ``ECC_INJECT`` in
the ``ecc`` run lands in the node row in both, because a split that copies
nothing writes no sibling header.

Run times on 15 shared cores (load 3 to 6), in seconds: the simulator two runs
at a time with two threads each, including about 2 s of compilation, and
Verilator's built bench one run at a time. Release 1.2's columns are its own
bench on its own RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles, 1.2
     - Cycles, 2.0
     - Simulator, 1.2
     - Simulator, 2.0
     - Verilator, 2.0
   * - workload
     - 9,115
     - 9,200
     - 4.1
     - 3.5
     - 1.2
   * - consume
     - 16,728
     - 16,839
     - 5.6
     - 4.5
     - 2.0
   * - splits
     - 20,631
     - 20,716
     - 5.5
     - 4.6
     - 2.9
   * - fill
     - 163,578
     - 163,658
     - 19.1
     - 20.5
     - 19.0 to 26.4
   * - resets
     - 6,015
     - 6,164
     - 2.6
     - 3.1
     - 1.1
   * - ring
     - 21,386
     - 21,624
     - 3.8
     - 4.8
     - 2.0
   * - ecc
     - 47,658
     - 47,756
     - 7.1
     - 7.2
     - 6.0
   * - latency
     - 3,337
     - 3,337
     - 2.6
     - 2.9
     - 0.6
   * - xcheck
     - 980
     - 981
     - 2.5
     - 2.4
     - 0.2
   * - review (+ readback)
     - 23,055
     - 23,904 (34,796)
     - 4.3
     - 4.5
     - 5.3
   * - tie
     - 39,168
     - 39,329
     - 6.0
     - 7.1
     - 4.4
   * - copies (+ header)
     - 39,837
     - 36,847 (47,730)
     - 7.1
     - 6.1
     - 6.7
   * - header alone
     - -
     - 10,919
     - -
     - 3.6
     - 1.8
   * - readback alone
     - -
     - 10,962
     - -
     - 2.9
     - 1.6

Verilator's twelve sign-off runs took 59 s together on the busy machine, over
the 40 s that the sign-off advises, most of it ``fill``. Run in pairs with the
old bench on release 1.2, ``fill`` took 19.0 to 21.5 s against 16.0 to 18.8 s,
so the new checks and the larger RTL cost up to about a fifth there. The two
new tests add about 3.4 s.

Open points
-----------

- The manual does not give the flip of a header's overall parity bit alone
  (zero syndrome, odd parity): whether it counts as corrected. No run makes it.
- ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` are taken to count lookups only,
  as the manual says, and not the probes and reads of commands; the ``ecc``
  run keeps its allowance for engine 0. Release 2.0 agrees.
- When engine 0's answer fails, bit 5 is expected even when engine 1's fails
  too, as the order of the manual's sentences gives (``ERROR_FLAGS`` 0x30 for a
  refusal, 0x24 for a wildcarded slot failing in both). Release 2.0 agrees.
- After consume deletes that read a wildcarded word failing in engines 0 and 1
  the bench expects bit 2 (an uncorrectable slot returned to engine 0) and no
  refusal, and does not check bit 5, since the manual says that such a step
  needs no answer. Release 2.0 sets both (0x24).
- The signature bits of an empty header slot are not given, so header copies
  are compared on valid bits, the signatures of valid slots, the code and
  their equality across the eight engines.
- The interface manual does not say which cut a split takes. The runs that
  split give the model the specification's rule (the lowest key position at
  which an entry differs from the new key).
- The manual leaves open an insert whose key and ID equal an expectation that
  is uncorrectable in engine 0 only, or in both read-back engines: its probe
  finds nothing without failing, so by the read-back rules a second copy is
  stored, against "changes nothing". No run makes it.
- By the manual a delete that misses, walking to leaf W of X1 where a slot
  fails in engines 0 and 1, is refused. The ``readback`` run checks only that
  inserts walking to W are carried out.
- The engine's sign-off (``designs/lookup_engine.json``) still lists the twelve
  runs without ``+then``.
- In Verilator a function call inside an assignment pattern yields 0. The new
  runs fill their keys one by one, and ``review``'s reinsert case does so now;
  calls of ``miss_key()`` in patterns of other runs still give key 0 there,
  which misses as intended.
