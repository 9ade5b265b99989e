Sign-off of the closure layouts
===============================

Both revisions were laid out at commit b1ab187, with the shared tie cells
held and the scan enable tree built by location, and the sign-off command
ran on each in turn with ``--record``, which wrote ``runs/signoff.csv``::

    signoff run signoff/cpri_dfr.toml --record --out build/signoff_base2
    signoff run signoff/cpri_dfr_final.toml --record --out build/signoff_final2

::

    SIGNOFF PASS cpri_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpri_dfr_final: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: density was not checked
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 405 of 23350 compare points rest on 20000 random cycles   (base)
        note: not a full proof: 484 of 24424 compare points rest on 20000 random cycles   (final)

``record`` is not applicable in a run that writes the record; the
clean-checkout run compares against it (runs: clean-checkout sign-off).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup slack, slow corner
     - +0.657 ns
     - +0.610 ns
   * - hold slack, fast corner
     - +0.036 ns
     - +0.086 ns
   * - shift mode, worst path (reset input's 8.0 ns bound)
     - +1.451 ns
     - +2.224 ns
   * - placed cells
     - 38,890
     - 42,154
   * - cell area, fill and macros excluded
     - 742,708 um2
     - 794,887 um2
   * - routed utilization
     - 54.6%
     - 56.0%
   * - static IR drop, worst rail
     - 0.05%
     - 0.06%
   * - power on the workload
     - 52.5 mW
     - 55.4 mW
   * - mutants caught, all modules and control logic
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - coverage, lines and branches
     - 98.2%, 97.0%
     - 98.2%, 97.0%

The clock report on these runs' parasitics, in ns (minimum and maximum
insertion, then skew):

.. list-table::
   :header-rows: 1

   * - Revision and clock
     - Slow
     - Typical
     - Fast
   * - base ``lnk_clk``
     - 1.388 to 1.736, 0.349
     - 0.868 to 1.095, 0.227
     - 0.575 to 0.741, 0.166
   * - base ``loc_clk``
     - 2.389 to 2.760, 0.372
     - 1.489 to 1.719, 0.230
     - 0.977 to 1.140, 0.163
   * - final ``lnk_clk``
     - 1.964 to 2.294, 0.331
     - 1.234 to 1.457, 0.223
     - 0.810 to 0.987, 0.177
   * - final ``loc_clk``
     - 2.041 to 2.377, 0.336
     - 1.284 to 1.499, 0.215
     - 0.851 to 1.013, 0.161

The base's ``loc_clk`` reaches 2.760 ns at the slow corner, against the
3.0 ns limit; it was 2.517 ns on the layouts of commit e80f2a8. The tree
builder's result moves with the placement.

The compare points left to random cycles are the lanes' split multiplier
halves (``low_i``, ``low_q``, ``high_i``, ``high_q``, 397 bits on the base),
the final revision's gain products (``product_i``, ``product_q``, 80 bits),
and bit 0 of each delay buffer's local write pointer copy (8 bits). On the
same synthesized netlist of the base an earlier run left 403, so the count
moves by a few points between runs.

Locked outline
--------------

The locked limits took in the outline of RTL freeze, a goal on
``die_area_um2`` (at most 3,873,700 um2) and a goal on ``die_aspect``
(1.499 to 1.501). ``--only lock,goals`` alone cannot judge them, since the
goals need the figures of the checks that measure them::

    ERROR goals        0 of 5 items passed, 0 s
        error die_area_um2: this run measured no figure die_area_um2; it has none

With those checks added, both levels passed on the layouts of commit
e80f2a8, each into a folder of its own
(``signoff run signoff/NAME.toml --only lock,bench,placement,goals``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... die_area_um2=3.8737e+06 ... die_aspect=1.5

Every full run since, and both release runs, passed ``lock`` and ``goals``
on the closure layouts.
