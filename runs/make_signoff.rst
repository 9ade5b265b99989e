Clean-checkout sign-off
=======================

``make signoff`` ran on a fresh clone of commit 7709036 with an empty build
folder and an empty HOME, after the second review's changes and the new
outline. It synthesized, laid out and sign-off checked both revisions and ran
the project's own checks, in 48 minutes on 8 threads. Both revisions passed,
and the ``record`` check found the rebuilt figures equal to those in
``runs/signoff.csv``, which came from the runs in the second review record.

::

    SIGNOFF PASS cpri_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final: 31 passed; not applicable: rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 336 s        (final revision)
    PASS  record       20 of 20 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off command, base
     - PASS
     - 1206
   * - sign-off command, final revision
     - PASS
     - 1179
   * - four-state reset check, RTL and synthesized netlist, each revision
     - PASS
     - 1 and 1
   * - scan shift through all 16 chains, routed netlist, each revision
     - PASS
     - 3 and 2
   * - clock insertion and skew, both corners, each revision
     - PASS
     - 80 and 85
   * - floorplan and scan check, routed layout, each revision
     - PASS
     - 37 and 40
   * - write latency, K28.5 in every lane, default and close maps
     - PASS
     - 3
   * - revision compare, macros and supply shapes
     - PASS
     - 13

.. list-table::
   :header-rows: 1

   * - Clock report, extracted, slow / fast
     - Base
     - Final
   * - ``lnk_clk`` insertion (ns)
     - 2.092 / 0.888
     - 1.938 / 0.850
   * - ``lnk_clk`` skew (ns)
     - 0.366 / 0.169
     - 0.363 / 0.177
   * - ``loc_clk`` insertion (ns)
     - 2.517 / 1.047
     - 2.483 / 1.081
   * - ``loc_clk`` skew (ns)
     - 0.360 / 0.154
     - 0.316 / 0.161

The earlier clean-checkout run, on commit 652f3fd before the second review,
passed in the same way in 63 minutes.
