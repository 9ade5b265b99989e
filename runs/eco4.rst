ECO 4 (release 1.4)
===================

ECO 4 shows in ``STICKY`` bit 7, ``COEF_LOST``, that a link reset may have
lost a coefficient word (interface specification, section *Coefficient word
lost in a link reset*), on spare cells of ECO 2's islands and in metal
alone, in both revisions. The RTL and bench changes are patches in
``eco/eco4``, and the scripted stage runs there on each ECO 3 routed
database. Every figure below comes from the working tree at commit feb1485
(design files of commit 8076a2c) and the sign-off runs of its layouts, at 8
threads a layout; a clean clone built the same ten earlier DEFs and both
ECO 4 DEFs byte for byte (``9205b568deeb79e1`` base, ``c6fb2c9f15feb976``
final). The lock was copied first, and ``signoff lock`` passed on its 19
files (commit d277dca).

The test first
--------------

``tests/eco4_coef_lost`` drives the ports alone and applies a link reset at
every link cycle across one and two coefficient transfers and a waiting
word, with local, both and repeated resets, power-up and clearing, and
judges ``COEF_LOST`` against the memory model inside the two coefficient
macros (runs: ECO 4, a link reset swept across a coefficient transfer). On
release 1.3's RTL it fails in both revisions, 36 cases each, only on the
bit::

    FAIL one_word +4: COEF_LOST is 0 and LOCAL_STATUS bit 18 is 1, but the reset began while a word was outstanding

The ``stale_mark`` cases force the mark at power-up, hold the local reset
past the lock with two register writes and apply a link reset 0 to 40
cycles after the local release. They were added for DR-50 and fail at 16
cycles on the third map's logic (``COEF_LOST is 1 ... expected 0``).

.. list-table::
   :header-rows: 1

   * - Design
     - Cases
     - Result
     - Time
   * - ECO 4 RTL, base / final
     - 272 / 272
     - PASS / PASS
     - 88 s / 88 s
   * - routed ECO 4 netlists, base / final (no ``stale_mark``)
     - 231 / 231
     - PASS / PASS
     - 474 s / 438 s
   * - ECO 3 RTL, base / final
     - 231 / 231
     - 36 fail / 36 fail
     - 71 s / 78 s

The sign-off bench gains the run ``coef_lost`` (base) and ``link_reset
+coef_lost`` (final, which has twelve runs already). On release 1.3's RTL it
fails with ``STICKY reads 00000000, expected 80``. Every bench run, the ECO
1 reset runs and the sign-off command's gate-level runs on the routed
netlists pass on ECO 4 in both revisions.

The fix as gates
----------------

The plan's section *ECO 4* gives the logic, the four maps that were laid out
and why three were dropped, and the gate table. The fourth map:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - spare cells taken (flops, gates)
     - 20 (2, 18)
     - 21 (2, 19)
   * - islands
     - 8, 11, 15, 19, 21, 22, 24, 39
     - 5, 12, 13, 19, 21, 23, 25
   * - pins connected, nets made, nets routed
     - 66, 20, 54
     - 68, 21, 54
   * - new wire, bounding-box estimate
     - 4.8 mm
     - 5.0 mm
   * - longest new nets
     - ``sticky[7]`` 589 um, coefficient write 467 um
     - read data bit 7 495 um, ``STICKY`` write term 447 um
   * - spare cells left
     - 538
     - 543

Each island's cells, the logic that they join and every new net's length
are in ``fix_map.tsv`` of each build folder, which ``eco/eco4/fix_map.py``
writes, and in the plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf, sinks after
     - Insertion slow / fast
   * - base ``pend`` (``spare_24_ff_lnk``)
     - ``clknet_leaf_150_lnk_clk``, 8
     - 1.989 / 0.829 ns
   * - base ``lost`` (``spare_21_ff_lnk``)
     - ``clknet_leaf_100_lnk_clk``, 8
     - 1.917 / 0.807 ns
   * - final ``pend`` (``spare_12_ff_lnk``)
     - ``clknet_leaf_219_lnk_clk``, 7
     - 1.686 / 0.722 ns
   * - final ``lost`` (``spare_13_ff_lnk``)
     - ``clknet_leaf_219_lnk_clk``, 7
     - 1.687 / 0.723 ns

The project's clock report on the routed timing's parasitics reads the
skew of ``lnk_clk`` as before in the base (0.488 ns slow, 0.262 ns fast) and
2 ps and 1 ps higher in the final revision (0.372 and 0.147 ns against
0.370 and 0.146 ns); ``loc_clk`` is unchanged.

Reset race
----------

``make eco4-reset-race`` and ``make eco4-final-reset-race`` time the link
reset's fall with OpenSTA's clear arcs enabled. The reset term holds the
mark's D input 1.38 ns (base) and 1.88 ns (final) before any other term can
change it at the slow corner, and 0.50 and 0.70 ns before at the fast
corner::

    reset race: slow corner, reset term holds D at 0.795 ns
    reset race: busy_term  earliest 2.177 ns, margin 1.382 ns
    reset race: hold_terms earliest 2.465 ns, margin 1.670 ns

The check failed, with a margin of -4.460 ns, when the reset term was taken
through a state flop instead.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ECO 3
     - Base ECO 4
     - Final ECO 3
     - Final ECO 4
   * - ``ID``
     - 0xCDF01103
     - 0xCDF02103
     - 0xCDF01203
     - 0xCDF02203
   * - setup slack, slow corner
     - +0.482 ns
     - +0.482 ns
     - +0.687 ns
     - +0.687 ns
   * - hold slack, fast corner
     - +0.099 ns
     - +0.099 ns
     - +0.101 ns
     - +0.101 ns
   * - power on the workload
     - 52.636 mW
     - 52.659 mW
     - 55.417 mW
     - 55.434 mW
   * - static IR drop
     - 0.051%
     - 0.051%
     - 0.080%
     - 0.080%
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - nets rerouted (goal)
     -
     - 63 (108)
     -
     - 62 (108)
   * - verdict
     - PASS
     - FAIL, mutants 25 of 30
     - PASS
     - PASS

Both runs passed every check but the base's mutant check (``signoff run
--record``, 945 s and 891 s). The frozen lines of both levels::

    PASS  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
          base_layers 0 changes, layer/TopMetal1 0 changes

The base's mutant check drew the four survivors of earlier releases and one
more, ``wr_dist``'s zero fill also at word 31. That mutant writes zero again
to index 0 of a basic frame that the fill at word 23 already zeroed, and no
sample can reach that index after word 22, so it changes no output; the
sign-off command's proof left it undecided. ``tests/eco4_fill_survivor``
runs every bench run on the mutant with a checker on the delay buffers'
writes: its 312 writes at word 31 leave every stored word as it was, and a
copy that starts the fill at word 24 fails the checker. The item stands in
``signoff/pending``, so the base reads SIGNOFF OPEN. The final revision's
draw has the four old survivors alone.

The kit's extra DRC rules ran on both ECO 4 layouts, with
``signoff/cpri_dfr_decks.toml`` and ``-D build=build/eco4/flow`` (and the
final revision's)::

    PASS  drc          3 of 3 items passed, 1910 s      (base ECO 4)
    PASS  drc          3 of 3 items passed, 1959 s      (final ECO 4)

``signoff run --release`` on the same layouts::

    SIGNOFF FAIL cpri_dfr_eco4 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco4: 31 passed; not applicable: rebuilt, levels, faults

The base's release run fails on the pending mutant item alone, since a
release allows nothing open (852 s and 823 s).

``make eco4-handoff`` and ``make eco4-final-handoff`` passed every view
check, with abstracts equal to release 1.0's (498 pin records), in 212 s and
261 s. The routed pictures, 1800 px wide with the spare cells taken marked
by island, are ``runs/pictures/cpri_dfr_eco4_routed.png`` and
``cpri_dfr_final_eco4_routed.png``.

Clean checkout
--------------

A fresh clone built all twelve layouts with the working tree's DEFs byte for
byte and ran ``make signoff`` whole (commit e1e2c24, 130 min): SIGNOFF OPEN
at ``cpri_dfr_eco4`` on the pending mutant item alone, SIGNOFF PASS at
``cpri_dfr_final_eco4``, and every earlier level as at release 2.0. One of
its 69 steps failed, the release 1.3 run of the coefficient-loss test, whose
stale-mark cases broke its build; after the fix (9eecde2) the step and the
other two coefficient-loss steps passed in the same clone (runs:
clean-checkout sign-off).

CI
--

``.ci/run`` on a fresh clone of commit 206fba6 with an empty HOME passed all
11 steps in 823 s, and on one of commit f0b8f78, after the floorplan check
and the tests' shared models changed, in 641 s. Its new step ``eco4_bench``
(140 s and 94 s) runs both ECO 4 levels' bench, the ECO 1 reset runs on them
and the coefficient-loss sweep with ``SHORT=1``.

Floorplan and scan check
------------------------

The check judged every spare flop as tied and unloaded, so it failed on the
two flops that ECO 4 takes and on the reach of the spare flops left free.
It now reads the fix's map (``TAKEN``): a taken flop must be clocked from
its clock, drive a load and keep its scan inputs tied, the islands' reach is
judged with every spare flop, and the free flops' reach is reported::

    PASS  spare_flops   101 spare flops, 99 with inputs and clocks tied and no load, 2 taken by the fix and clocked, off the chains
    PASS  spare_reach   farthest register from a spare flop of its clock: lnk_clk 175.7 um, loc_clk 164.5 um; 0 beyond 200.0 um
          from the spare flops left free: lnk_clk 215.2 um (u_wr_dist.last_index[4]), loc_clk 164.5 um; 3 beyond 200.0 um

The final revision's free ``lnk_clk`` flops reach 260.1 um (101 registers
beyond 200 um). With a map that names only one of the base's two flops, the
check fails on the other (``spare_24_ff_lnk: CLK not on a tie-low cell, D not
on a tie-low cell, Q has a load``); without a map, on ECO 3's layouts, it reads
as before.

Not done
--------

* Scan tests neither spare flop nor the new gates, and the return FIFO's
  bit 7 now captures a flop that is on no chain; the block has no pattern
  generation, so no patterns were made again (DR-54).
* The reset race is timed, not simulated: the simulations have no delays.
* The routed netlists were not run with the ``stale_mark`` cases, which
  force a flop by its RTL name.
