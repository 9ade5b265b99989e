Release 1.0
===========

Release 1.0 was built from a fresh clone of commit c39ec4f, with
the locked files beside it for the lock check, an empty build folder and an
empty HOME. The commits after it change documents and run records only.
The steps ran one after another in that clone:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: both revisions to GDS, the sign-off command on each,
       the project's own checks
     - SIGNOFF PASS at both levels, every own check PASS
     - 58 min 26 s
   * - ``make handoff``
     - every view check PASS
     - 4 min 37 s
   * - ``make final-handoff``
     - every view check PASS
     - 4 min 13 s
   * - ``signoff run signoff/cpri_dfr.toml --release``
     - SIGNOFF PASS
     - 19 min 36 s
   * - ``signoff run signoff/cpri_dfr_final.toml --release``
     - SIGNOFF PASS
     - 22 min 4 s

Nothing was open: the project has no pending list. The lines of the release
runs::

    SIGNOFF PASS cpri_dfr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s         (each revision)
    PASS  goals        6 of 6 items passed, 0 s           (each revision)

The clean-checkout run is recorded in its own right (runs: clean-checkout
sign-off), and the views with their checks (runs: hand-off views).

Left unchecked or partly checked
--------------------------------

The release runs say what they left out, and so does this record:

* ``drc``: the kit's extra rules are not run at a release of over 10,000
  cells, and density was not checked. The extra rules were run on the same
  layouts apart from the release and found nothing; the density rules fail
  because the block carries no fill (runs: DRC with the kit's extra rules).
* ``drc`` and ``lvs``: the kit's SRAMs are black boxes, checked at their
  pins and for spacing and shorts to their metal only.
* ``rtl``: not a full proof. 405 (base) and 484 (final) of the compare
  points rest on 64 random runs of 20,000 cycles; the equivalence is
  compared with ``scan_en`` and ``scan_mode`` at 0, and the scan outputs are
  not compared.
* ``mutants``: four survivors in each revision, in the bridge's coefficient
  register, a synchronizer stage and the read control's ``running`` flag,
  none visible from outside the block (runs: mutants).
* ``crossings``: crossings inside the two-port memories are not seen, and
  Gray coding, pulse widths and data stability are left to the testbench.
* ``power``: the activity comes from a run without cell delays, so glitch
  power is left out.
* ``routing``: the router's own checker skips some LEF58 enclosure rules;
  the kit's DRC deck covers them.
* ``ir``: static drop with ideal supplies at the assumed feed points.

The four-state reset check, the scan shift through every chain, the clock
report, the floorplan check, the write-latency test and the revision compare
all passed in the clean-checkout run. The equivalence of the placed netlist
with the RTL is a CI step, which passed with the other six on a fresh clone
of commit de7376c with an empty HOME (7 passed, 0 failed, 6 min 14 s).
