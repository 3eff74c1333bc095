Release runs on the clean build
===============================

The clone of commit 7dee00f that ran the clean ``make signoff`` (record Clean
sign-off from one make) ran ``make signoff SIGNOFF_FLAGS=--release`` next, on
the same layouts. Nothing was rebuilt, since no input had changed, so both
whole runs judged the release bars on the layouts that the clean run signed
off. Both end in SIGNOFF PASS with the release bars, and the project's checks
gave the same results as before, with ``consume-tie`` open.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - engine-build, top-build
     - pass, nothing to redo
     - 0, 0
   * - engine (whole sign-off run with the release bars)
     - pass
     - 1,099
   * - top (whole sign-off run with the release bars)
     - pass
     - 2,555
   * - the project's checks
     - 11 pass, ``consume-tie`` open
     - 1 to 83 each

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lookup_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS machias: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports give ``release`` as true, and every figure equals that of the
clean run. The release bars bind coverage and mutants to the design's own
bench, which gives 100% of lines, 99.3% of branches and 28 of 30 mutants in
the engine, and 99.0%, 98.2% and 29 of 30 at the top.

Release 1.0 is not made, although the command's release bars pass. The
requirement's same-cycle tie beyond two consume-once offers is open in
``signoff/pending`` (``consume-tie``, design review T1), and a release needs
nothing open.
