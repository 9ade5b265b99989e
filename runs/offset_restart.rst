Strobe during a count
=====================

A frame strobe that is sampled while the read side counts ``READ_OFFSET``
down restarts the count, and the earlier frame point is dropped (interface
specification, section *Timing from the frame strobe*). Up to release 2.0 the
RTL broke that rule when ``READ_OFFSET`` was 0 at the new strobe: the strobe
took its frame point at once, but ``offset_busy`` stayed set, so the earlier
count ran on and the read side aligned a second time at the superseded
strobe's frame point, with a second ``STROBE_SLIP``, and kept that alignment
until the next strobe. A strobe with a value other than 0 loaded the count
and was right.

The fix clears ``offset_busy`` in the count's branch on every strobe taken
(``eco/offset_restart.patch``), in release 1.4 (ECO 4, both revisions) and in
release 2.0 (the long-reach derivative, both revisions). Releases 1.1 to 1.3
keep their RTL and layouts. Release 1.4 takes the fix in metal, on two more
spare cells of the ECO 4 stage, and release 2.0 was laid out again from its
patched RTL. Every figure below comes from the working tree at commit
5ea4843 (ECO 4 and the derivative's base) at 8 threads a layout, with the
derivative's final revision as noted under Sign-off.

The test first
--------------

The bench's ``offset_restart`` run (``eco/offset_restart_tb.patch``) brings
the read side up with ``READ_OFFSET`` 1488 and ``FRAME_CYCLES`` 8192, lets
the strobe at ``S1`` start a count towards ``P1 = S1 + 1488``, writes
``READ_OFFSET`` 0 during the count and samples a one-cycle strobe at ``S2 =
S1 + 310``. It then does the same with 200 written, and runs one frame on
time. A monitor fails the run on ``smp_sof`` at a dropped frame point, on
``smp_valid`` falling after the new frame point, and on ``STROBE_SLIP``
set again after it was cleared. ``tests/offset_restart`` runs it on each
revision's RTL with the fix and with the fix taken out::

    mended    eco4        PASS     2 s  bench PASS  restart frame points 23739 30025
    unmended  eco4        PASS     2 s  bench FAIL  S1 23429, S2 23739, P1 24917 taken
    ERROR at 202872.7 ns: smp_sof marks the dropped frame point at local edge 24917 of the strobe at 23429, whose count the strobe at 23739 restarted

.. list-table::
   :header-rows: 1

   * - Design
     - ECO 4 base
     - ECO 4 final
     - derivative base
     - derivative final
   * - RTL with the fix
     - PASS
     - PASS
     - PASS
     - PASS
   * - RTL without the fix (must fail)
     - fails at ``P1``
     - fails at ``P1``
     - fails at ``P1``
     - fails at ``P1``
   * - routed netlist
     - PASS, 4 s
     - PASS, 5 s
     - PASS, 4 s
     - PASS, 6 s

Without the fix ``smp_valid`` is 0 from the output loaded at ``P1 + 10``
(base) and ``P1 + 12`` (final), and the new first slot reads from ``P1 + 4``
with ``smp_sof``. With the fix the frame points are ``S2`` (23739) and, in
the second step, ``S2 + 200`` (30025), and nothing happens at the dropped
points. The ``strobe`` and ``offset`` runs print the same bench lines with
and without the patch on one base and one final revision. The derivative's
sign-off bench lists the run, which makes twelve. The other three levels list
twelve runs already, which is the sign-off command's limit, so there the run
stands in ``tests/offset_restart``, which CI and ``make signoff`` run, the
latter on the routed netlists too.

Not covered by the run: a strobe at the frame point's own edge and a strobe
that is ignored during a count. When the fix is taken out, the run stops at
the bench's error limit near ``P1 + 16``, before its ``STICKY`` read after
``P1``.

ECO 4 with the fix
------------------

``eco/eco4/fix_map.py`` finds the busy flag's D net and the complements of
the strobe take and of ``READ_OFFSET``'s zero test by function and puts an
OAI21 and an inverter at the flag's D pin::

  offset_busy' = offset_busy'_old & !(strobe_take & read_offset == 0)

They are placed after the coefficient mark's gates, on the spares that the
mark leaves, so the mark's cells, pins and nets are those of the earlier
map; the change list is that map's plus seven lines. The stage runs from
the ECO 3 routed database as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, mark alone
     - Base, with the fix
     - Final, mark alone
     - Final, with the fix
   * - spare cells taken, islands
     - 20, 8
     - 22, 9 (53 added)
     - 21, 7
     - 23, 8 (59 added)
   * - pins connected, nets made, nets to route
     - 66, 20, 54
     - 73, 22, 61
     - 68, 21, 54
     - 75, 23, 61
   * - new wire, bounding-box estimate
     - 4.8 mm
     - 5.2 mm
     - 5.0 mm
     - 5.6 mm
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted (goal)
     - 63 (108)
     - 71 (122)
     - 62 (108)
     - 68 (122)
   * - setup, slow / hold, fast
     - +0.482 / +0.099 ns
     - +0.482 / +0.099 ns
     - +0.687 / +0.101 ns
     - +0.687 / +0.101 ns
   * - through the new gates, setup / hold
     -
     - +3.569 / +0.373 ns
     -
     - +4.123 / +0.387 ns
   * - reset race margin, slow / fast
     - 1.382 / 0.503 ns
     - 1.395 / 0.507 ns
     - 1.880 / 0.698 ns
     - 1.880 / 0.698 ns
   * - antenna violations
     - 0
     - 0
     - 0
     - 0
   * - spare cells left
     - 538
     - 536
     - 543
     - 541

The slack through the new gates comes from ``make eco4-offset-paths`` and
``make eco4-final-offset-paths``, the reset race from ``make
eco4-reset-race`` and ``make eco4-final-reset-race``, all on the routed
timing's parasitics. The new gates' worst paths run from the old next state
(``busy``), the strobe take and the zero test to ``offset_busy``::

    gate paths: slow corner, busy     setup slack +3.569 ns at u_loc.u_rd_ctrl.offset_busy$_DFFE_PP0P_/D
    gate paths: fast corner, busy     hold slack +0.373 ns at u_loc.u_rd_ctrl.offset_busy$_DFFE_PP0P_/D

The base's reset race moved by 13 ps, because the router laid the mark's
nets again beside the new ones; the final revision's is unchanged.

Derivative laid out again
-------------------------

``make lr-layout`` and ``make lr-final-layout`` laid both revisions out from
the patched RTL with the same scripts and settings. The small change of
logic moved the whole placement, so every figure moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 2.0
     - Base, with the fix
     - Final, release 2.0
     - Final, with the fix, first layout
     - Final, with the fix, released
   * - setup, slow corner (routed timing)
     - +0.505 ns
     - +0.095 ns
     - +0.784 ns
     - +0.221 ns
     - +0.503 ns
   * - hold, fast corner (routed timing)
     - +0.096 ns
     - +0.086 ns
     - +0.100 ns
     - +0.078 ns
     - +0.096 ns
   * - read from a buffer over two cycles, setup / hold
     - +3.677 / +2.471 ns
     - +3.808 / +2.554 ns
     - +2.895 / +2.465 ns
     - +3.336 / +2.542 ns
     - +4.449 / +2.540 ns
   * - spare islands (with the larger gates)
     - 120 (34)
     - 109 (34)
     - 127 (29)
     - 130 (36)
     - 130 (36)
   * - spare cells, tie cells
     - 650, 394
     - 606, 361
     - 653, 410
     - 700, 426
     - 700, 426
   * - farthest register from a spare flop, ``lnk_clk`` / ``loc_clk``
     - 144.7 / 194.3 um
     - 139.5 / 133.1 um
     - 153.0 / 135.7 um
     - 139.7 / 139.7 um
     - 139.7 / 139.7 um
   * - detailed route violations
     - 0
     - 0
     - 0
     - 0
     - 0

The worst setup path of the new base runs from the command address to the
return FIFO (+0.095 ns), and of the final's first layout from the unpacker's
slot to its mapped index (+0.221 ns), both on the link side; neither passes
the changed logic, which is on the local side. The final's first layout
failed sign-off (below) and was laid out again at commit 12076c6; that is
the released layout, whose worst setup path runs from the unpacker's
sample valid to the write distributor's data (+0.503 ns), again on the link
side. The revision compare (``make lr-compare``) passes: both
revisions have the same macros and the same Metal5 and TopMetal1 supply
shapes. The floorplan and scan check passes on both (16 chains, revision
field 0x03 and 0x04 by tie pairs).

Sign-off
--------

``signoff run --record`` on the layouts of commit 5ea4843, one at a time:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
   * - ``cpri_dfr_eco4``
     - SIGNOFF OPEN, 29 passed, open: mutants (the pending ``tool:`` item)
     - 892 s
   * - ``cpri_dfr_final_eco4``
     - SIGNOFF PASS, 30 passed
     - 844 s
   * - ``cpri_dfr_lr``
     - SIGNOFF PASS, 29 passed (bench 16 of 16 with ``offset_restart``)
     - 709 s
   * - ``cpri_dfr_final_lr``
     - SIGNOFF FAIL, 29 passed, failed: electrical
     - 676 s

The base's mutant check drew the same five survivors as before, and the
command's proof again left the fill mutant undecided, so the pending row
stands. ECO 4 figures: setup +0.482 / +0.687 ns, hold +0.099 / +0.101 ns,
power 52.660 / 55.433 mW, IR drop 0.051% / 0.080%, ``lnk_clk`` skew 0.488 /
0.371 ns slow; frozen 6 of 6 on both. The derivative's base: setup +0.095
ns, hold +0.086 ns, 51.816 mW, IR drop 0.091%, 40,784 placed cells,
``lnk_clk`` insertion / skew 1.978 / 0.317 ns and ``loc_clk`` 2.065 / 0.383
ns slow.

The derivative's final revision failed the port rule::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: ulk_rd_ready

Port buffering had left ``ulk_rd_ready`` on an AND2 from the floorplan on.
``lr/spares.tcl`` now buffers every input port that still meets logic after
detailed placement, and holds the buffer; the base's layout is unchanged
(same DEF, ``f71893b310b097ea``), and the final's new layout
(``82cfb73974f0708a``) meets routed timing at +0.503 ns setup and +0.096 ns
hold. Its sign-off (``signoff run --record``) then failed the electrical
check on one buffer::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer12602/X 303.9 fF (at most 300)

The router's repair after detailed routing extracts nominal capacitance, and
sign-off reads the slow corner on the nominal times 1.12, so a ``buf_1``
that the repair left at about 271 fF broke the limit there. Commit 12076c6
gives the derivative a second repair after the block's, without hold
repair, on extraction rules with the capacitance times 1.12 (the route
stage writes them beside the fast corner's). On the final revision it found
three capacitance violations, resized one cell and added two buffers; the
base's layout came out the same (DEF ``f71893b310b097ea``), so its sign-off
stands. The final's layout of 12076c6 (``00a5b188beb0fe14``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only slack,electrical``
     - SIGNOFF PARTIAL, electrical 19 of 19, slack 39 of 39
   * - ``signoff run --record``
     - SIGNOFF PASS, 30 passed
   * - setup, slow / hold, fast (sign-off)
     - +0.503 / +0.096 ns
   * - read from a buffer over two cycles (``make lr-final-read-path``)
     - +4.449 / +2.540 ns
   * - power on the workload, IR drop
     - 54.444 mW, 0.079%
   * - placed cells, cell area, utilization
     - 44,288, 811,988 um2, 55.3%
   * - ``lnk_clk`` insertion / skew, slow
     - 2.354 / 0.373 ns
   * - ``loc_clk`` insertion / skew, slow
     - 2.226 / 0.348 ns
   * - global-route overflow, detailed route violations
     - 243 gcell edges, 0
   * - floorplan and scan check, revision compare
     - PASS, PASS
   * - ``make lr-final-handoff``
     - every view check PASS

The kit's extra DRC rules (``signoff run signoff/cpri_dfr_lr_decks.toml
--only drc`` and its final twin) passed on both derivative layouts, 1478 s
and 1755 s, and on both ECO 4 layouts (1689 s and 1738 s). ``make
eco4-handoff``, ``eco4-final-handoff`` and ``lr-handoff`` passed every view
check on the layouts of commit 5ea4843.

On a new build machine the layouts were rebuilt from the committed files
at 8 threads (the derivative at 7): the eight DEFs of releases 1.1 to 1.3
equal those listed in the clean-checkout sign-off record, ECO 4's DEFs are ``f5574a8170f4dd59`` (base) and ``2a582e9f2a8cdb98``
(final), the derivative base's is ``f71893b310b097ea`` as above. A second
``signoff run --record`` of ``cpri_dfr_eco4`` on that rebuild gave the same
result, SIGNOFF OPEN on the pending mutant item with the same five
survivors, and left every recorded figure of the level unchanged.

Release runs, CI and a clean checkout
-------------------------------------

``signoff run --release``, one level at a time, on the layouts above:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
   * - ``cpri_dfr_final_lr``
     - SIGNOFF PASS, 31 passed (record compared)
   * - ``cpri_dfr_lr``
     - SIGNOFF PASS, 30 passed
   * - ``cpri_dfr_final_eco4``
     - SIGNOFF PASS, 31 passed

``cpri_dfr_eco4`` was not run with ``--release``, since its pending mutant
item fails every release run. The last of these runs overlapped the first
seven minutes of the clean checkout's ``make signoff`` below.

CI from a fresh clone of commit 0a84c6f, with an empty home folder: 12 of
12 steps passed in 656 s, ``offset_restart`` among them (45 s).

A fresh clone of commit 0a84c6f with an empty build folder built all twelve
layouts (``make final final-layout eco1-layout`` ... ``lr-final-layout``, 8
threads) in 22 min 35 s, and every DEF equals the working tree's: releases
1.1 to 1.3 as listed in the clean-checkout sign-off record, ECO 4
``f5574a8170f4dd59`` and ``2a582e9f2a8cdb98``, the derivative
``f71893b310b097ea`` and ``00a5b188beb0fe14``.

``make signoff`` in that clone then passed all 74 steps in 135 min 36 s,
with SIGNOFF PASS at ``cpri_dfr_final_eco4``, ``cpri_dfr_lr`` and
``cpri_dfr_final_lr``, OPEN at ``cpri_dfr_eco4`` on the pending mutant
item, and every other level as before (runs: clean-checkout sign-off).
