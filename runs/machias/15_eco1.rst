ECO 1: doubled-grant check
==========================

Design review U3 showed that engines whose copies of the table differ (an
upset header valid bit, or an uncorrectable word in one copy) offer unequal
lists, for which the arbiter's counts can grant one consume-once slot to two
pipes. ECO 1 compares the registered grants by address in cycle 8 and turns
the higher pipe's result into a miss in cycle 9 (interface manual, When the
copies differ; specification, Doubled grants). It is a change of the top's
logic alone, made on the released routed top by ``flow/machias/eco1.tcl``; the
RTL and bench changes are the patches in ``eco/``.

Bench
-----

The run ``copies`` upsets one engine's SRAM models from the bench. On the
release 1.0 RTL (``make eco1-catch``) it fails with 28 errors, five of them
double grants, the first being:

::

    ERROR cycle 2569: double grant: consume-once id 502 action 258 hit on pipe 2 (key accepted in cycle 2560) and pipe 5 (cycle 2560)
    ERROR cycle 3337: double grant: consume-once id 522 action 290 hit on pipe 1 (key accepted in cycle 3328) and pipe 4 (cycle 3328)
    ERROR cycle 4969: double grant: consume-once id 542 action 322 hit on pipe 4 (key accepted in cycle 4960) and pipe 6 (cycle 4960)
    BENCH FAIL 28 errors

On the ECO's RTL all twelve runs pass, in the simulator (``make eco1-sim``) and
in the sign-off command's bench, whose runs took 27.0 s together in the whole
run below. The first form of the review case V1 (a removed entry returning
after engine 0's valid bit is set) failed at signature 5 with 26 errors,
because a delete clears the slot's signature with its valid bit. The manual was
wrong there, not the design; it now says so, and the check expects the entry
back only at signature 0.

Layout
------

The first layout placed the compare logic in fill gaps beside its inputs, in
the spine centre that carries the buses of all eight engines. Global routing
left an overflow of 3,617 and detailed routing ended with 6,500 to 8,000
violations. The compare moved to spine rows east of the arbiter, where the
release left most tracks free, and the signal wires on M1 and M2 under each
new cell are routed again; routing then closed with no violation.

Timing then missed by 550 ps on the consume counts, whose path ran from the
mark registers through the compare to the register block at the west end of
the spine and a population count. The RTL was changed twice: the grants and
refusals are registered beside the register block, and the withdraw bits
come from the withdraw registers a cycle later (-61 ps, then met). Rerouting
the nets under new cells had also moved clock wires, which added 53 ps to the
launch of paths in the arbiter: clock nets now keep their wires, and each
clock leaf takes at most four new registers. Repair adds and sizes only new
cells; released cells are held by dont_touch.

.. list-table::
   :header-rows: 1

   * - Top, worst slack (ps)
     - Release 1.0
     - After insertion
     - ECO 1 final
   * - Setup at SS, in the flow
     - +0.89
     - -484.0
     - +1.25
   * - Hold at FF, in the flow
     - +9.30
     - +7.45
     - +7.45
   * - Setup at SS, mark registers to mark and grant registers
     - +60.96
     - +51.44
     - +51.16
   * - Setup / hold, whole sign-off run
     - +7.3 / +8.2
     - -
     - +7.6 / +7.3
   * - Flat timing, setup at SS / hold at FF
     - +0.9 / +9.3
     - -
     - +1.3 / +7.4

The change added 1,168 cells (49 of them registers) and removed 127 cells of
the old count logic; 33 released cells were shifted by a site or a row when
repair made room for its buffers. The command counted 7,898 nets rerouted,
the router's DRC is 0, and the die, pins and abstract are unchanged
(``make eco1-pins``: 1,418 pins). The whole run ``signoff run
signoff/machias_eco1.toml`` at commit 32f0d07 ended in ``SIGNOFF PASS
machias-eco1`` with 30 checks passed, equivalence to the patched synthesis
among them, and [frozen] with the listed exceptions.

Not checked: the 49 new registers are on no scan chain, so scan covers
neither the compare nor the counts' new registers.
