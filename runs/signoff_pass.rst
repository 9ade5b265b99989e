Sign-off of both revisions
==========================

With the crossings listed, the base passed the whole sign-off command, and
the final revision, laid out with the base's floorplan, grid and flow
settings, passed it too, including the frozen check against the base's
routed layout. Both runs covered the ``func`` and ``shift`` modes at the
slow, typical and fast corners.

::

    SIGNOFF PASS cpri_dfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpri_dfr_final: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       4 of 4 items passed, 385 s        (final revision)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - setup, ``func``, slow / typical / fast (ns)
     - 0.651 / 3.098 / 3.392
     - 0.590 / 3.223 / 3.446
   * - hold, ``func``, slow / typical / fast (ns)
     - 0.217 / 0.141 / 0.084
     - 0.195 / 0.135 / 0.082
   * - setup, ``shift``, slow (ns)
     - 1.411
     - 1.351
   * - clock skew and port skew at the registers (ns)
     - 0.160, 0.078
     - 0.182, 0.067
   * - clock slew at typical (ps)
     - 53
     - 54
   * - placed cells, utilization
     - 39,174, 54.8%
     - 42,351, 56.2%
   * - power on the workload, IR drop
     - 51.3 mW, 0.05%
     - 53.4 mW, 0.09%
   * - read latency, spread
     - 8, 0
     - 10, 0
   * - mutants caught, all / control
     - 26 of 30, 19 of 20
     - as base, survivors listed in the run's notes

The project's own checks passed on both routed layouts: the four-state
reset check on RTL and the synthesized netlist, scan shift through all
sixteen chains (417 or 418 link flops and 390 or 391 local flops a chain in
the base), the floorplan and scan check, the revision compare (ten macros
and every Metal5 and TopMetal1 supply shape equal) and the clock report:

.. list-table::
   :header-rows: 1

   * - Clock report, slow corner, extracted
     - Base
     - Final
   * - ``lnk_clk`` insertion, skew (ns)
     - 1.953, 0.336
     - 2.209, 0.324
   * - ``loc_clk`` insertion, skew (ns)
     - 2.063, 0.318
     - 2.473, 0.347

After the tree and before routing, on placement parasitics, the base read
2.277 and 2.504 ns of insertion with 0.407 and 0.401 ns of skew.

Not run or not judged: the kit's extra DRC rules and density, the insides of
the kit's SRAMs, and a full proof of 404 (base) and 484 (final) of the
``rtl`` check's compare points, which rest on 20,000 random cycles.
