Hand-off views
==============

``make handoff`` and ``make final-handoff`` wrote every view of both
revisions in the clean checkout of the release (runs: release 1.0), from the
closure layouts, and every check of the views passed. The base took 4 min
37 s and the final revision 4 min 13 s. Each step is a short script under
``scripts/handoff/`` and prints its progress; a failed step stops the
hand-off.

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - Final
   * - GDS
     - 57.2 MB
     - 60.4 MB
   * - LEF, pins
     - 217
     - 217
   * - LEF, inputs with gate area and pins with diffusion area
     - 97 and 131
     - 97 and 155
   * - netlist instances, without fill
     - 38,900
     - 42,164
   * - SPEF total capacitance, slow / typical / fast
     - 522.1 / 466.2 / 410.2 pF
     - 563.8 / 503.4 / 443.0 pF
   * - constraints
     - six files, function and shift at each corner
     - six files, function and shift at each corner

The SPEF capacitance equals sign-off's wire capacitance at each corner
(522.1 pF slow and 410.2 pF fast on the base), because both extract with the
same rules and scale capacitance by 1.12 and 0.88. The netlist counts the
ten macros beside the 38,890 and 42,154 placed cells.

Antenna areas
-------------

The abstract stage writes ``ANTENNAGATEAREA`` on every input and
``ANTENNADIFFAREA`` on every output and on each input with an antenna diode
on its net, under ``ANTENNAMODEL OXIDE1``. The check sums the kit's cell pin
areas on each pin's net in the routed DEF and holds every value to that sum::

    PASS  antenna/gate_area   97 of 97 pins carry ANTENNAGATEAREA equal to the DEF's, largest 1.4508 um2 on lnk_clk
    PASS  antenna/diff_area   131 of 131 pins carry ANTENNADIFFAREA equal to the DEF's, largest 2.8272 um2 on scan_out[8]
          13 pins with an antenna diode on their net: frm_strobe, lnk_data[53], lnk_kflag[0] ...   (base)
          37 pins with an antenna diode on their net: frm_strobe, lnk_data[10], lnk_data[12] ...   (final)

It was seen to fail on edited copies of a hand-off LEF: with the gate area
of ``frm_strobe`` changed from 0.1807 to 0.1907 um2 (``antenna/gate_area``),
with the diffusion area of ``smp_valid`` removed (``antenna/diff_area``),
with a model line removed (``antenna/model``) and with an area moved to
TopMetal1 (``antenna/layer``). The check confirms that each area is stated
on a layer of its own net, but does not recompute which layer the abstract
stage chose, and it parses the partial and cumulative ratio lines without
recomputing them.

Constraints
-----------

Every file read in a plain session and timed every endpoint as the
project's constraints do under the sign-off command's helper::

    cpri_dfr_func_fast.sdc: PASS
    largest difference 0.000000 ns over 34288 endpoints, 0 over 1 ps, 0 missing, 0 extra
    ...
    block constraints: PASS, 3 corners in both modes

The integration notes give the worst slack of each revision, mode and
corner. The check was seen to fail on copies of the base's fast files with
the reference register misspelt, ``scan_mode`` misspelt, the ``frm_strobe``
delays removed, ``ulk_lof`` dropped from the shift outputs, a misspelt
command and a false path from an output, and on the project's own file,
which sources the helper. The comparison failed on the base's slow file read
at the fast corner (380 endpoints up to 3.7 ps apart), on the base's file
read on the final revision (536 endpoints, up to 15.8 ps) and on a file with
fixed port delays (554 endpoints, up to 1.43 ns).

Other checks
------------

::

    PASS  lef/pin_count                LEF 217, DEF 217
    PASS  lib/fast_below_slow          118 of 118 outputs fast < typ < slow
    PASS  netlist/link                 38900 instances, all resolved
    PASS  gds/pins                     217 labels and 280 pin shapes for 217 pins

These were seen to fail earlier on a LEF without the ``smp_valid`` pin
(``lef/pin_count``, ``lef/pins``), a slow model without ``smp_sof``
(``lib/bad_slow``) and a GDS without the ``frm_strobe`` label
(``gds/pins``). The timing models warn that exceptions with ``-through`` or
``-to`` are left out: those are the crossing bounds, which have no port arc.

Release 1.1
-----------

``make handoff`` and ``make final-handoff`` wrote every view of both
revisions again from the release 1.1 layouts, in the clean checkout of
commit 3f9bce3, whose design files are those of release 1.1 (commit
e0b4304). Every check of the views passed, and so did the compare with
release 1.0: the routed layout's outline, rows, tracks, pins (715 records),
macros, blockages and grid, and the abstract's outline, pins (498 records)
and obstructions, are equal to the extracts of release 1.0 in
``runs/release_1.0``. The base took 5 min 18 s and the final revision 3 min
50 s, beside other runs.

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - Final
   * - GDS
     - 57.0 MB
     - 60.5 MB
   * - LEF, pins
     - 217
     - 217
   * - LEF, inputs with gate area and pins with diffusion area
     - 97 and 136
     - 97 and 153
   * - netlist instances, without fill
     - 38,422
     - 41,856
   * - SPEF total capacitance, slow / typical / fast
     - 519.9 / 464.2 / 408.5 pF
     - 567.9 / 507.1 / 446.2 pF
   * - constraints
     - six files, each timing every endpoint as the project's file does
       (0 slacks differ by more than 1 ps)
     - the same

The SPEF totals, summed over the files' nets, equal sign-off's wire
capacitance at each corner. The netlist counts the ten macros beside the
38,412 and 41,846 placed cells. The pins with diffusion area changed with
the port buffers and antenna diodes of the new layouts; the abstract's pin
shapes did not.

Release 1.2
-----------

``make eco1-handoff`` and ``make eco1-final-handoff`` wrote every view of
both ECO 1 revisions in the clean checkout of commit 1f04188, from the
layouts of its ``make signoff``, one after the other in about 4 min 50 s
and 4 min 35 s (from the files' times) while the release run of the base
ECO level shared the machine.
Every check of the views passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Base ECO 1
     - Final ECO 1
   * - layout compare with release 1.0: outline, pins, macros, grid
     - every record equal (715 pin records)
     - every record equal (715 pin records)
   * - abstract compare with release 1.0: outline, pins, obstructions
     - every record equal (498 pin records)
     - every record equal (498 pin records)
   * - abstract antenna areas against the layout
     - 97 gate and 136 diffusion areas equal
     - 97 gate and 153 diffusion areas equal
   * - constraints of each mode and corner against the project's
     - largest difference 0.000000 ns over 34,300 (func) and 31,300
       (shift) endpoints
     - largest difference 0.000000 ns over 35,952 (func) and 32,818
       (shift) endpoints
   * - GDS
     - 57.7 MB
     - 61.5 MB

Release 1.3
-----------

``make eco3-handoff`` and ``make eco3-final-handoff`` wrote every view of
both ECO 3 revisions in the working tree of commit 1d07a22, from the layouts
that its sign-off runs judged, while a sign-off run shared the machine, and
again in a fresh clone of commit 5c73a32 with an empty HOME (4 min 22 s and
4 min 31 s on 4 threads, a sign-off run beside them), with the same results.
Every check of the views passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Base ECO 3
     - Final ECO 3
   * - layout compare with release 1.0: outline, pins, macros, grid
     - every record equal (715 pin records)
     - every record equal (715 pin records)
   * - abstract compare with release 1.0: outline, pins, obstructions
     - every record equal (498 pin records)
     - every record equal (498 pin records)
   * - abstract antenna areas against the layout
     - 97 gate and 136 diffusion areas equal
     - 97 gate and 153 diffusion areas equal
   * - constraints of each mode and corner against the project's
     - largest difference 0.000000 ns over 34,300 (func) and 31,300
       (shift) endpoints
     - largest difference 0.000000 ns over 35,952 (func) and 32,818
       (shift) endpoints
   * - GDS
     - 58.4 MB
     - 62.2 MB

Long-reach derivative
---------------------

``make lr-handoff`` and ``make lr-final-handoff`` wrote every view of both
derivative revisions in the working tree of commit 6171552, from the
layouts that their sign-off runs judged (about 6 min each on 4 threads,
with a sign-off run beside them), into ``build/handoff/lr`` and
``build/handoff/final_lr``. Every check of the views passed. The derivative
has no earlier release, so there is no layout or abstract compare; its
constraints carry the multicycle read of the derivative's functional
constraints into every corner's file.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - abstract, antenna areas against the layout
     - 97 gate and 129 diffusion areas equal
     - 97 gate and 188 diffusion areas equal
   * - netlist against the layout
     - 40,628 instances and 176,551 fill cells
     - 43,617 instances and 173,687 fill cells
   * - timing models, three corners
     - PASS
     - PASS
   * - constraints of each mode and corner against the project's
     - PASS, 3 corners in both modes
     - PASS, 3 corners in both modes
   * - GDS extent
     - 2904 x 1936 um, 62.5 MB
     - 2904 x 1936 um, 66.9 MB
