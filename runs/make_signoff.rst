Clean-checkout sign-off
=======================

``make signoff`` ran on a fresh clone of commit 652f3fd with an empty build
folder and an empty HOME. It synthesized, laid out and sign-off checked both
revisions and ran the project's own checks, in 63 minutes on 8 threads.
Both revisions passed, and this time the ``record`` check compared the
rebuilt figures with ``runs/signoff.csv`` and found them within its 2%.

::

    SIGNOFF PASS cpri_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off command, base
     - PASS
     - 1459
   * - sign-off command, final revision
     - PASS
     - 1546
   * - four-state reset check, RTL and synthesized netlist, each revision
     - PASS
     - 1 and 1
   * - scan shift through all 16 chains, routed netlist, each revision
     - PASS
     - 3 and 4
   * - clock insertion and skew, both corners, each revision
     - PASS
     - 85 and 92
   * - floorplan and scan check, routed layout, each revision
     - PASS
     - 46 and 50
   * - write latency, K28.5 in every lane
     - PASS
     - 4
   * - revision compare, macros and supply shapes
     - PASS
     - 16
