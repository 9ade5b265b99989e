DRC with the kit's extra rules
==============================

Sign-off runs the kit's main DRC deck and leaves the extra rules out
(``decks.extra_rules = false``), because they take over an hour on this die.
The extra rules were therefore run on their own, on each revision's routed
GDS, with configurations that differ from sign-off's only in their
``[decks]`` table::

    signoff run signoff/cpri_dfr_decks.toml --only drc --out build/drc_extra_base
    signoff run signoff/cpri_dfr_final_decks.toml --only drc --out build/drc_extra_final

Both ran side by side in the background.

First run: layouts of commit e80f2a8
------------------------------------

The first run also had ``density = true``, so the kit's density rules ran
with the main deck and the extra rules. It took 69 minutes 50 seconds on
the base. The final revision's run was stopped by mistake after every deck
had written its markers and before the command wrote its verdict, so its
figures below are read from the marker files.

.. list-table::
   :header-rows: 1

   * - Deck
     - Base markers
     - Final markers
   * - main deck (front and back end, wells)
     - 0
     - 0
   * - extra rules (six parts)
     - 0
     - 0
   * - density
     - 75
     - 77

The base's verdict::

    FAIL  drc          3 of 16 items passed, 4186 s
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
        fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
        fail rule/M1Fil.h: 7 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler
             coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
        ...
        fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.'
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

.. list-table:: Density markers by rule
   :header-rows: 1

   * - Rule
     - Base
     - Final
   * - AFil.g, M1.j to M5.j, TM1.c, TM2.c (global density, one each)
     - 8
     - 8
   * - M1Fil.h (25% in every 800 um window)
     - 7
     - 10
   * - M2Fil.h
     - 24
     - 23
   * - M3Fil.h, M4Fil.h, M5Fil.h
     - 12 each
     - 12 each

No extra rule is broken, so nothing had to change in the flow for them.

Every density marker comes from the fill that the block does not carry.
The layout has filler cells but no Activ, poly or metal fill, and
TopMetal2 is the chip's layer, so the block alone cannot reach its 25%
global density. The density rules are left to the chip's fill step, which
must cover the block (integration notes, Known weaknesses). They stay an
open item, and sign-off does not run them.

Second run: closure layouts
---------------------------

The closure layouts share their tie cells on SRAM pins and build their own
scan enable tree, which changes the layout near every SRAM pin row, so the
extra rules were run again on them (commit b1ab187), this time without
density. Both passed::

    PASS  drc          3 of 3 items passed, 2982 s      (base)
    PASS  drc          3 of 3 items passed, 3090 s      (final revision)
        deck: ran 862 KLayout rules
        gds/wires: 0 shapes of the database are missing from the GDS
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - Layouts
     - Main deck and extra rules
     - Density
     - Time, base / final
   * - commit e80f2a8
     - 0 markers in both
     - 75 / 77 markers
     - 70 min / about 70 min
   * - commit b1ab187 (closure)
     - 0 markers in both
     - not run
     - 50 / 52 min

``make signoff`` does not run the extra rules. The layouts of commit
b1ab187 are the last that passed them, and a layout change calls for
another run of the two commands above.

Third run: release 1.1 layouts
------------------------------

The release 1.1 layouts move cells near every SRAM pin row (tie cells,
delay cells), so the extra rules were run again, without density, with the
same two commands, on the layouts that the clean-checkout sign-off of
commit 3f9bce3 built (design files of commit e0b4304)::

    PASS  drc          3 of 3 items passed, 2722 s      (base)
    PASS  drc          3 of 3 items passed, 2478 s      (final revision)
        deck: ran 862 KLayout rules
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - Layouts
     - Main deck and extra rules
     - Density
     - Time, base / final
   * - release 1.1 (commit e0b4304)
     - 0 markers in both
     - not run
     - 45 / 41 min

The release 1.1 layouts are now the last that passed the extra rules. Both
runs shared the machine with the sign-off of both revisions and the
hand-offs. The second clean-checkout run (commit 61936b7) rebuilt the same
layouts, with the same routed slacks and cell counts.

Release 1.2
-----------

The ECO adds cells and wires to both release 1.1 layouts, so the extra
rules were run again, without density, on the ECO 1 layouts that ``make``
builds, byte for byte those of the release's clean checkout (commit
1f04188). The base's configuration took them with
``-D build=build/eco1/flow`` and the final revision's with
``-D build=build/eco1_final/flow``::

    PASS  drc          3 of 3 items passed, 3061 s      (base ECO 1)
    PASS  drc          3 of 3 items passed, 3257 s      (final ECO 1)
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - Layouts
     - Main deck and extra rules
     - Density
     - Time, base / final
   * - release 1.2, ECO 1 (commit 1f04188)
     - 0 markers in both
     - not run
     - 51 / 54 min

Both runs shared the machine with the release runs of the ECO levels.

Release 1.3
-----------

ECO 2 adds the spare cells, revision cells and their wires, and ECO 3 moves
two nets in metal, so the extra rules were run again, without density, on
the ECO 3 layouts, whose cells and fill are ECO 2's. The layouts are those
that ``make`` builds from commit 1d07a22, byte for byte those of the
release's clean checkout (commit 5c73a32). The base's configuration took
them with ``-D build=build/eco3/flow`` and the final revision's with
``-D build=build/eco3_final/flow``::

    PASS  drc          3 of 3 items passed, 2877 s      (base ECO 3)
    PASS  drc          3 of 3 items passed, 2962 s      (final ECO 3)
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - Layouts
     - Main deck and extra rules
     - Density
     - Time, base / final
   * - release 1.3, ECO 3 (commit 1d07a22)
     - 0 markers in both (862 rules)
     - not run
     - 48 / 49 min

Both runs shared the machine with the release run of the final ECO 3
level, the clone's hand-offs and its ``make signoff``. The ECO 2 layouts
were not run on their own: their cells are those of ECO 3, and only the
two moved nets' wires differ.

Release 2.0
-----------

The long-reach derivative's layouts of commit 6171552 were run with the
kit's main deck and extra rules, without density, through configurations
of their own that differ from sign-off's in ``[decks]`` alone::

    signoff run signoff/cpri_dfr_lr_decks.toml --only drc --out build/drc_extra_lr
    signoff run signoff/cpri_dfr_final_lr_decks.toml --only drc --out build/drc_extra_final_lr

    PASS  drc          3 of 3 items passed, 3416 s      (base)
    PASS  drc          3 of 3 items passed, 3652 s      (final)
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - Layouts
     - Main deck and extra rules
     - Density
     - Time, base / final
   * - release 2.0, long-reach derivative (commit 6171552)
     - 0 markers in both (862 rules)
     - not run
     - 57 / 61 min

Both runs shared the machine with the sign-off runs of both derivative
levels and their hand-offs.
