Release 1.3
===========

Release 1.3 is the two ECO 3 levels, ``cpri_dfr_eco3`` and
``cpri_dfr_final_eco3``, on the ECO 2 levels below them. Its design files
are those of commit 1d07a22. The commits after it change documents and run
records, commit 5c73a32 adding the ECO 3 levels' figures to
``runs/signoff.csv``, and then the ECO pictures' shared script (commit
1cbc413, the pictures redraw byte for byte) and the Makefile's export of
``FLOW_HOME`` and ``PDK_ROOT`` (commit 3a39155), neither of which changes a
layout.

A fresh clone of commit 5c73a32, with the locked files beside it for the
lock check, an empty build folder and an empty HOME, built every layout of
releases 1.1 to 1.3 and then ran ``make signoff``, which found them current
and judged the eight levels one at a time. The release runs were made on
the working tree's layouts, whose DEFs equal the clone's byte for byte at
all eight levels (SHA-256); their GDS files hold the same records, and
differ only in the dates of the library and cell headers (a record-by-record
compare). The release runs ran while the clone was building.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make final final-layout eco1-layout eco1-final-layout eco2-layout
       eco2-final-layout eco3-layout eco3-final-layout``, in the clone
     - every DEF equal to the working tree's
     - 23 min 15 s on 8 threads, with a sign-off run beside it
   * - ``make signoff``, in the clone
     - SIGNOFF PASS at all six ECO levels, OPEN on the placed-cell goals alone at the release 1.1 levels, every own check PASS (52 steps)
     - 184 min 56 s
   * - ``make eco3-handoff``, in the clone
     - every view check PASS
     - 4 min 22 s on 4 threads
   * - ``make eco3-final-handoff``, in the clone
     - every view check PASS
     - 4 min 31 s on 4 threads
   * - ``signoff run signoff/cpri_dfr_eco3.toml --release``
     - SIGNOFF PASS
     - 20 min 10 s, with the clone's build beside it
   * - ``signoff run signoff/cpri_dfr_final_eco3.toml --release``
     - SIGNOFF PASS
     - 22 min 1 s, with the clone's hand-offs and two DRC runs beside it

The last lines of the release runs::

    PASS  goals        11 of 11 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cpri_dfr_eco3: 31 passed; not applicable: rebuilt, levels, faults
    PASS  goals        11 of 11 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS cpri_dfr_final_eco3: 31 passed; not applicable: rebuilt, levels, faults

The ECO 2 levels are not released on their own: ECO 3 is the same layout
with one net moved in each revision, and ``--release`` was run on the ECO 3
levels alone. The release 1.1 levels keep their open placed-cell goals, so
``--release`` was not run on them, as for releases 1.1 and 1.2.

Left unchecked or partly checked
--------------------------------

The release runs say what they left out, and so does this record:

* The kit's extra DRC rules are not run at a release of over 10,000 cells,
  and density is not checked. The extra rules ran on both ECO 3 layouts in
  runs of their own, with no marker (runs: DRC with the kit's extra
  rules); the ECO 2 layouts, which differ from them in two nets' wires
  alone, were not run.
* DRC and LVS treat the kit's SRAMs as black boxes.
* The ``rtl`` check rests 404 (base) and 484 (final) compare points on
  random cycles, as in releases 1.1 and 1.2; ``equiv`` proves every point of
  each layout against its patched RTL's netlist.
* Four mutants of each draw survive, those of release 1.1, none in the
  logic that ECO 2 or ECO 3 changed.
* Power leaves out glitch power, and the IR drop is static with ideal
  supplies at the feed points.
* The router's checker skips some LEF58_ENCLOSURE rules, and nets with a
  non-default rule were held to the LEF's spacing.
* The spare cells are judged as placed and tied; no fix that takes one has
  been made, so their use is planned, not shown (design plan, *Spare cells
  and revision cells*).
