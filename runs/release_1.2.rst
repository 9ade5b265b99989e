Release 1.2
===========

Release 1.2 was built from a fresh clone of commit 1f04188, with
the locked files beside it for the lock check, an empty build folder and an
empty HOME. The commits after it change documents and run records only. The
steps ran in that clone, the sign-off runs one after another:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: release 1.1's two layouts, both ECOs on them, the
       sign-off command on all four levels, the project's own checks
     - SIGNOFF PASS at both ECO levels, OPEN on the placed-cell goals alone
       at the release 1.1 levels, every own check PASS
     - 100 min 43 s
   * - ``make eco1-handoff``
     - every view check PASS
     - about 4 min 50 s
   * - ``make eco1-final-handoff``
     - every view check PASS
     - about 4 min 35 s
   * - ``signoff run signoff/cpri_dfr_eco1.toml --release``
     - SIGNOFF PASS
     - 20 min 45 s
   * - ``signoff run signoff/cpri_dfr_final_eco1.toml --release``
     - SIGNOFF PASS
     - 29 min 17 s, with the extra DRC runs below beside it

The last lines of the release runs::

    PASS  goals        10 of 10 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cpri_dfr_eco1: 31 passed; not applicable: rebuilt, levels, faults
    PASS  goals        10 of 10 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cpri_dfr_final_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 is the two ECO 1 levels. The release 1.1 levels keep their open
placed-cell goals, so ``--release`` was not run on them, as for release 1.1.

Left unchecked or partly checked
--------------------------------

The release runs say what they left out, and so does this record:

* The kit's extra DRC rules are not run at a release of over 10,000 cells,
  and density is not checked: the block carries no fill. The extra rules ran on the same layouts in runs of their own (runs: DRC with the kit's extra rules).
* DRC and LVS treat the kit's SRAMs as black boxes.
* The ``rtl`` check rests 404 (base) and 484 (final) compare points on random
  cycles, as in release 1.1; ``equiv`` proves every point of the ECO's
  layout against the patched RTL's netlist.
* Four mutants of each draw survive, those of release 1.1; the survivor that
  the first ECO runs drew in the new logic is caught now (runs: ECO 1).
* Power leaves out glitch power, and the IR drop is static with ideal
  supplies at the feed points.
* The router's checker skips some LEF58_ENCLOSURE rules.
