Hand-off views
==============

``make handoff`` and ``make final-handoff`` wrote every view of both
revisions in 70 s and 73 s, and every check of the views passed.

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - Final
   * - GDS
     - 54.6 MB
     - 58.0 MB
   * - LEF, pins
     - 217
     - 217
   * - netlist instances, without fill
     - 39,184
     - 42,361
   * - SPEF total capacitance, slow / typical / fast
     - 483.4 / 435.5 / 387.6 pF
     - 517.1 / 465.8 / 414.6 pF
   * - clock-to-output of the outputs, slow / typical / fast
     - 2.175 to 3.655 / 1.395 to 2.283 / 0.957 to 1.534 ns
     - nearest output 2.553 / 1.609 / 1.079 ns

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
sign-off command's (435.5 pF). The slow and fast SPEFs scale resistance by
1.03 and 0.97 and capacitance by 1.11 and 0.89, the kit's spread of its own
rule sets; sign-off scales capacitance only, by 1.12 and 0.88, so the two
differ slightly. The models warn that exceptions with ``-through`` or ``-to``
are left out: those are the crossing bounds, which have no port arc.
