Clean-checkout sign-off
=======================

``make signoff`` ran on a fresh clone of commit c39ec4f with an empty build
folder and an empty HOME, after the closure changes (held tie cells, the
scan enable tree built by location, the routed timing stage and the final
revision laid out on the base's floorplan database). It synthesized, laid
out and sign-off checked both revisions and ran the project's own checks, in
58 minutes 26 seconds on 8 threads while other runs shared the machine. Both
revisions passed, and the ``record`` check found the rebuilt figures equal to
those of ``runs/signoff.csv`` (runs: sign-off of the closure layouts).

::

    SIGNOFF PASS cpri_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 423 s        (final revision)
    PASS  record       21 of 21 items passed, 0 s        (each revision)
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off command, base
     - PASS
     - 1281
   * - sign-off command, final revision
     - PASS
     - 1352
   * - four-state reset check, RTL and synthesized netlist, each revision
     - PASS
     - 1 and 0
   * - scan shift through all 16 chains, routed netlist, each revision
     - PASS
     - 3 and 3
   * - clock insertion and skew, both corners, each revision
     - PASS
     - 85 and 83
   * - floorplan and scan check, routed layout, each revision
     - PASS
     - 40 and 42
   * - write latency, K28.5 in every lane, default and close maps
     - PASS
     - 3
   * - revision compare, macros and supply shapes
     - PASS
     - 21

.. list-table::
   :header-rows: 1

   * - Clock report, extracted, slow / fast
     - Base
     - Final
   * - ``lnk_clk`` insertion (ns)
     - 1.736 / 0.741
     - 2.294 / 0.987
   * - ``lnk_clk`` skew (ns)
     - 0.349 / 0.166
     - 0.331 / 0.177
   * - ``loc_clk`` insertion (ns)
     - 2.760 / 1.140
     - 2.377 / 1.013
   * - ``loc_clk`` skew (ns)
     - 0.372 / 0.163
     - 0.336 / 0.161

The commits after c39ec4f change documents and run records only, so its
design files are those of the release.

Earlier clean-checkout runs passed in the same way: commit 7709036 after the
second review in 48 minutes, and commit 652f3fd before it in 63 minutes.
