Hold at the fast corner
=======================

Sign-off read +0.030 ns of hold on the base at the fast corner, while the
router's repair reported +0.060 ns after it had repaired hold to its
0.05 ns margin. The five worst hold paths of each revision were timed four
ways on the layouts of commit e80f2a8, to find where the two figures part.

Each of the five worst paths ends on an SRAM input or, in the final revision,
one link data register behind its port. The memories' data inputs need
about 0.39 ns of hold at the fast corner, which the hold cells in front of
them pay.

Timing four ways
----------------

Each endpoint was timed in a session of its own at the fast corner, with the
project's functional constraints read after the parasitics, by
``scripts/routed_timing.tcl`` with ``ENDPOINTS`` set. The columns are:

* router, nominal: the router's own extraction with the nominal rules, as
  its repair sees the layout;
* router, minimum RC: the same extraction with capacitance times 0.88;
* OpenROAD, nominal: OpenROAD's extraction with the same rules;
* OpenROAD, minimum RC: OpenROAD's extraction with capacitance times 0.88,
  which is how sign-off takes the fast corner.

.. list-table:: Base, hold slack (ns)
   :header-rows: 1

   * - Endpoint
     - router, nominal
     - router, min RC
     - OpenROAD, nominal
     - OpenROAD, min RC
     - sign-off
   * - ``g_buf[0].u_buf.u_mem.u_ram/A_DIN[14]``
     - 0.0621
     - 0.0320
     - 0.0602
     - 0.0304
     - 0.0304
   * - ``u_loc.g_lane[1].u_lane.u_coef.u_ram/A_DIN[1]``
     - 0.0520
     - 0.0308
     - 0.0526
     - 0.0310
     - 0.0310
   * - ``u_loc.g_lane[1].u_lane.u_coef.u_ram/A_DIN[21]``
     - 0.0570
     - 0.0324
     - 0.0561
     - 0.0316
     - 0.0316
   * - ``u_loc.g_lane[1].u_lane.u_coef.u_ram/A_DIN[6]``
     - 0.0667
     - 0.0314
     - 0.0712
     - 0.0353
     - 0.0353
   * - ``u_loc.g_lane[1].u_lane.u_coef.u_ram/A_DIN[60]``
     - 0.0568
     - 0.0315
     - 0.0657
     - 0.0393
     - 0.0393

.. list-table:: Final revision, hold slack (ns)
   :header-rows: 1

   * - Endpoint
     - router, nominal
     - router, min RC
     - OpenROAD, nominal
     - OpenROAD, min RC
     - sign-off
   * - ``g_buf[0].u_buf.u_mem.u_ram/A_DIN[4]``
     - 0.0751
     - 0.0601
     - 0.0671
     - 0.0530
     - 0.0530
   * - ``u_lnk_in.data[59]$_DFF_PP0_/D``
     - 0.0608
     - 0.0562
     - 0.0610
     - 0.0552
     - 0.0552
   * - ``u_loc.g_lane[0].u_lane.u_coef.u_ram/A_DIN[1]``
     - 0.0712
     - 0.0610
     - 0.0668
     - 0.0570
     - 0.0570
   * - ``g_buf[5].u_buf.u_mem.u_ram/A_ADDR[2]``
     - 0.0839
     - 0.0632
     - 0.0805
     - 0.0602
     - 0.0602
   * - ``g_buf[3].u_buf.u_mem.u_ram/A_DIN[11]``
     - 0.0804
     - 0.0665
     - 0.0769
     - 0.0634
     - 0.0634

Cause
-----

The router's figure is up to 36 ps better than sign-off's for two reasons.

#. The router's repair extracts one set of parasitics with the nominal rules
   and uses it at both corners. Sign-off takes the fast corner at minimum RC,
   the nominal capacitance times 0.88, and data into the memories then
   arrives sooner. Scaling the capacitance alone moves the router's figure by
   5 to 35 ps, to within 8 ps of sign-off's on every path (second column).
#. The router's own extractor reads the long data nets into the coefficient
   memories a little differently from OpenROAD's. At the same capacitance
   scale the two part by up to 7.8 ps (``A_DIN[60]`` of lane 1).

A third difference showed up on the way. Port budgets count from the mean
clock arrival, which the constraints measure as they are read, so a session
that reads the constraints before the parasitics counts from another
register. On the final revision that put the port hold of
``u_lnk_in.data[59]`` 10 ps off sign-off's.

Fix
---

The layout now ends with a routed timing stage (``make final`` runs it
after the GDS). It extracts with OpenROAD and the kit's rules, scales the
capacitance to 1.12 at the slow and 0.88 at the fast corner, reads the
constraints after the parasitics, and times each corner in a session of its
own. On both revisions of commit e80f2a8 it read exactly sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - routed timing stage
     - sign-off
   * - base setup, slow
     - +0.6568 ns
     - +0.657 ns
   * - base hold, fast
     - +0.0304 ns
     - +0.030 ns
   * - final setup, slow
     - +0.5513 ns
     - +0.551 ns
   * - final hold, fast
     - +0.0530 ns
     - +0.053 ns

The stage fails on a negative slack. It was seen to fail with the hold
uncertainty raised from 0.05 to 0.10 ns (``hold fails at the fast corner``,
-0.0196 ns) and on a missing DEF.

The router's repair margin (``ROUTED_HOLD_MARGIN``, 0.05 ns) was kept. Hold
already meets with the specification's 50 ps hold uncertainty inside the
constraints, and a 0.15 ns margin had cost about 680 buffers earlier.

On the closure layouts, with the tie cells held and the scan enable tree
built by location, the stage and sign-off again read the same figures:
+0.6571 ns setup and +0.0360 ns hold on the base, +0.6097 ns and
+0.0861 ns on the final revision (runs: worst paths at sign-off). The
router's own figure after its repair was +0.050 ns on the base.
