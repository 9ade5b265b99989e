Hand-off views
==============

``make handoff`` and ``make final-handoff`` wrote every view of both
revisions, and every check of the views passed. The figures below are from
the layouts on the 2410.5 x 1607 um outline (runs: second review).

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
   * - netlist instances, without fill
     - 41,065
     - 44,592
   * - SPEF total capacitance, slow / typical / fast
     - 492.1 / 443.3 / 394.6 pF
     - 543.9 / 490.0 / 436.1 pF
   * - clock-to-output of the outputs, slow / typical / fast
     - 2.229 to 4.342 / 1.409 to 2.631 / 0.945 to 1.699 ns
     - 2.197 to 4.005 / 1.372 to 2.466 / 0.916 to 1.635 ns

The checks were seen to fail on bad views: a LEF with the ``smp_valid`` pin
taken out gave

::

    FAIL  lef/pin_count                LEF 216, DEF 217
    FAIL  lef/pins                     direction and layers of every pin {smp_valid missing}

and a slow model with the ``smp_sof`` pin taken out gave

::

    FAIL  lib/bad_slow                 214 pins, layout 215 missing smp_sof

and the base GDS with the ``frm_strobe`` pin label taken out gave

::

    FAIL  gds/pins                     216 labels and 280 pin shapes for 217 pins

The typical-corner SPEF of the hand-off has the same total capacitance as the
sign-off command's (443.3 pF for the base, 490.0 pF for the final revision). The slow and fast SPEFs scale resistance by
1.03 and 0.97 and capacitance by 1.11 and 0.89, the kit's spread of its own
rule sets; sign-off scales capacitance only, by 1.12 and 0.88, so the two
differ slightly. The models warn that exceptions with ``-through`` or ``-to``
are left out: those are the crossing bounds, which have no port arc.
