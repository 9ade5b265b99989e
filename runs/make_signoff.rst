Clean-checkout sign-off
=======================

Releases 1.4 and 2.0 with the offset count's fix
-------------------------------------------------

A fresh clone of commit 0a84c6f, with an empty build folder and an empty
HOME, built all twelve layouts with ``make final final-layout eco1-layout
eco1-final-layout eco2-layout eco2-final-layout eco3-layout
eco3-final-layout eco4-layout eco4-final-layout lr-layout lr-final-layout``
on 8 threads in 22 min 35 s. Every DEF equals the working tree's byte for
byte: the eight of releases 1.1 to 1.3 those recorded under Release 2.0
below, ECO 4 ``f5574a8170f4dd59`` (base) and ``2a582e9f2a8cdb98`` (final),
the derivative ``f71893b310b097ea`` (base) and ``00a5b188beb0fe14``
(final). ``make signoff`` then found the layouts current and judged the
twelve levels one at a time in 135 min 36 s; all 74 of its steps passed
(the derivative's 14 among them)::

    SIGNOFF OPEN cpri_dfr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN cpri_dfr_final (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco1 / final_eco1 / eco2 / final_eco2 / eco3 / final_eco3: 31 passed each
    SIGNOFF OPEN cpri_dfr_eco4 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_lr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_lr: 31 passed; not applicable: rebuilt, levels, faults

Every level's record matched. The release 1.1 levels read OPEN on their
placed-cell goals and ``cpri_dfr_eco4`` on its pending mutant item, as
before. The offset count's steps passed: ``offset_restart`` (44 s),
``offset_restart_gates`` on the four routed netlists (19 s) and
``offset_paths`` (9 s). Its first seven minutes overlapped the last
``signoff run --release`` of the working tree (runs: strobe during a
count).

Release 1.4
-----------

A fresh clone of commit 55a7314, with an empty build folder and an empty
HOME, built all twelve layouts with ``make final final-layout eco1-layout
eco1-final-layout eco2-layout eco2-final-layout eco3-layout
eco3-final-layout eco4-layout eco4-final-layout lr-layout lr-final-layout``
on 8 threads in 31 min 55 s (1915 s), beside sign-off runs. Every DEF equals
the working tree's byte for byte, the ten of releases 1.0 to 2.0 those
recorded below and the two of ECO 4 ``9205b568deeb79e1`` (base) and
``c6fb2c9f15feb976`` (final). The clone was then brought to commit e1e2c24,
which adds the records, the pending row, the floorplan check of taken spares
and the tests' steps and changes no layout input, and ``make signoff`` found
the layouts current and judged the twelve levels one at a time in 130 min 1 s
(7801 s). 68 of its 69 steps passed::

    SIGNOFF OPEN cpri_dfr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN cpri_dfr_final (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco1 / final_eco1 / eco2 / final_eco2 / eco3 / final_eco3: 31 passed each
    SIGNOFF OPEN cpri_dfr_eco4 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_lr: 30 passed; SIGNOFF PASS cpri_dfr_final_lr: 31 passed

Every level's record matched (21 of 21 items, 22 of 22 for the
derivative). The frozen lines of both ECO 4 levels::

    ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
    base_layers 0 changes, layer/TopMetal1 0 changes

with 63 (base) and 62 (final) nets rerouted against the goal of 108, and 0
cells added, removed, moved and resized. ``cpri_dfr_eco4`` is open on the
mutant item of ``signoff/pending`` alone (runs: ECO 4).

.. list-table:: ECO 4 steps
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off, ECO 4 base and final
     - SIGNOFF OPEN (mutants, pending), SIGNOFF PASS
     - 501 and 518
   * - four-state check, scan shift, clocks, floorplan and scan check,
       release 1.0 compare, each revision
     - PASS
     - 0 to 38 each
   * - ECO 1 reset runs on both ECO 4 revisions
     - PASS
     - 14
   * - coefficient-loss sweep on both ECO 4 revisions' RTL
     - PASS
     - 128
   * - the same on release 1.3's RTL, expected to fail
     - FAIL, see below
     - 0
   * - the same on both routed ECO 4 netlists
     - PASS
     - 359
   * - reset race, both revisions and corners
     - PASS
     - 6
   * - zero fill at word 31 on the mutant, with the late copy failing
     - PASS
     - 19

The failed step is a fault of the test, not of the design: the stale-mark
cases added in commit 8076a2c force the ECO 4 mark by name, which release
1.3's RTL lacks, so its runs did not build and showed no failure line.
Commit 9eecde2 runs those cases on ECO 4's RTL alone. In the same clone,
brought to 9eecde2, the step and the two other coefficient-loss steps were
run again:

.. list-table::
   :header-rows: 1

   * - Step, commit 9eecde2
     - Result
     - Time (s)
   * - coefficient-loss sweep on release 1.3's RTL, expected to fail
     - PASS: both revisions fail, 36 cases each, on ``COEF_LOST`` alone
     - 96
   * - coefficient-loss sweep on both ECO 4 revisions' RTL
     - PASS, 272 cases each
     - 137
   * - the same on both routed ECO 4 netlists
     - PASS, 231 cases each
     - 383

No whole ``make signoff`` of commit 9eecde2 was run, so with the three
steps above every project check has passed on the same clone and layouts,
but not in one run.

Release 2.0
-----------

A fresh clone of commit 6171552, with an empty build folder and an empty
HOME, first built both derivative layouts with ``make lr-layout`` and
``make lr-final-layout`` on 8 threads, with a sign-off run beside them. Both
DEFs equal the working tree's byte for byte. The clone was then brought to
commit 25c7df4, which adds the run records and the derivative's figures in
``runs/signoff.csv`` and changes no design file, and ``make signoff-lr``
found the layouts current and judged the two levels one at a time, in 54
min 29 s (3269 s). Every one of its 13 steps passed::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cpri_dfr_lr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cpri_dfr_final_lr: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off, base and final
     - SIGNOFF PASS, SIGNOFF PASS
     - 1430 and 1455
   * - four-state reset check, RTL and the flow's netlist, each revision
     - PASS
     - 1 and 1
   * - scan shift through all 16 chains, routed netlist, each revision
     - PASS
     - 2 and 3
   * - clock insertion and skew, both corners, each revision
     - PASS, the figures of the run record
     - 58 and 85
   * - floorplan and scan check, routed layout, each revision
     - PASS
     - 29 and 46
   * - revision compare, macros and supply shapes
     - PASS
     - 17
   * - write latency on the derivative's RTL
     - PASS, 7 or 8 link cycles in each lane
     - 2
   * - every bench run of both revisions with the assertions on, and the
       late-prefetch copy
     - PASS, 24 runs
     - 139

``make signoff`` runs these steps as its step ``derivative`` after the
levels of releases 1.0 to 1.3.

A fresh clone of commit 8fc2ae3, which has the design files of commit
6171552, then ran ``make signoff`` whole, with the locked files beside it,
an empty build folder and an empty HOME. It first built all ten layouts
with ``make final final-layout eco1-layout eco1-final-layout eco2-layout
eco2-final-layout eco3-layout eco3-final-layout lr-layout
lr-final-layout`` (27 min 17 s on 8 threads, beside two sign-off runs),
and ``make signoff`` found them current and judged the ten levels one at a
time, in 156 min 13 s on 8 threads, with CI beside it for part of the time.
Every one of its 53 steps passed, the derivative's 13 among them::

    SIGNOFF OPEN cpri_dfr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN cpri_dfr_final (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_lr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_lr: 31 passed; not applicable: rebuilt, levels, faults
    derivative sign-off: PASS, 13 steps

Every level's ``record`` passed (21 of 21 at releases 1.1 to 1.3, 22 of
22 at the derivative), so each figure equals the one recorded at its
release. The release 1.1 levels read OPEN on their placed-cell goals
alone, as at release 1.3. The derivative's DEFs equal those of the working
tree byte for byte. The clone's DEFs, by the first 16 digits of their
SHA-256, for later rebuilds to compare with:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
   * - base, final (release 1.1)
     - ``13a442b847a93ae3``, ``5d3ed55afa54e9fc``
   * - ECO 1, base and final
     - ``edd41000a9966d76``, ``452dfe1604df57a9``
   * - ECO 2, base and final
     - ``7476c2202e633bcd``, ``549607acd69e3ab4``
   * - ECO 3, base and final
     - ``bf658ec3437a14ae``, ``dbc6787cbe5c7e6c``
   * - derivative, base and final
     - ``bfde01dfaae944ce``, ``a3647839a9278acf``

The test of the ``READ_OFFSET`` rule (``tests/lr_offset_rule``), which
``make signoff-lr`` runs from commit cff58ba on, came after this run and
passed on its own, 18 of 18 (runs: long-reach derivative).

CI from a fresh clone of commit 25c7df4, with an empty environment, passed
its ten steps in 801 s, the derivative's bench and assertion runs among them
(167 s).
CI from a fresh clone of commit cff58ba, with an empty environment and
``make signoff`` beside it, passed its ten steps in 652 s, the derivative's
bench, assertion and ``READ_OFFSET`` rule runs among them (222 s).

Release 1.3
-----------

A fresh clone of commit 5c73a32, with an empty build folder and an empty
HOME, first built every layout with ``make final final-layout eco1-layout
eco1-final-layout eco2-layout eco2-final-layout eco3-layout
eco3-final-layout`` (23 min 15 s on 8 threads, with a sign-off run beside
it). All eight DEFs equal the working tree's byte for byte (SHA-256), ECO 1
among them after its scripts took the shared procedures of ``eco/nets.tcl``.
``make signoff`` in the same clone then found them current and judged the
eight levels one at a time, in 184 minutes 56 seconds on 8 threads; the hand-offs and
CI shared the machine for part of it. Every one of the 52 steps passed::

    SIGNOFF OPEN cpri_dfr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN cpri_dfr_final (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco3: 31 passed; not applicable: rebuilt, levels, faults

The release 1.1 levels read as before, open on their placed-cell goals
alone. At every ECO level ``record`` found every figure within its
tolerance. ``frozen`` passed its seven items at ECO 1 and ECO 2, with the
removed cells listed (14 and 12 at ECO 1, 152 and 153 at ECO 2), and its
six at ECO 3, ``base_layers`` among them; the sign-off lines are quoted in
the ECO 2 and ECO 3 record.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off command, base and final revision
     - OPEN (goals only)
     - 1236 and 1251
   * - sign-off command, base and final ECO 1
     - PASS
     - 1292 and 1293
   * - sign-off command, base and final ECO 2
     - PASS
     - 1242 and 1254
   * - sign-off command, base and final ECO 3
     - PASS
     - 1226 and 1295
   * - ECO 1 reset runs, ``local_late`` and ``relock_local``, ECO 1 and
       then ECO 2 and ECO 3 RTL, both revisions
     - PASS
     - 38 and 57
   * - four-state reset check, RTL and synthesized netlist, each of eight
     - PASS
     - 0 to 1
   * - scan shift through all 16 chains, routed netlist, each of eight
     - PASS
     - 2 to 3
   * - clock insertion and skew, both corners, each of eight
     - PASS
     - 60 to 88
   * - floorplan and scan check, routed layout, each of eight, with the
       spare flops, their reach and the revision cells at ECO 2 and ECO 3
     - PASS
     - 26 to 41
   * - write latency, revision compare
     - PASS
     - 3, 12
   * - layout compare with release 1.0, each of eight
     - PASS, every record equal
     - 1 to 3

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ECO 2
     - Final ECO 2
     - Base ECO 3
     - Final ECO 3
   * - setup slack, slow corner (ns)
     - +0.482
     - +0.687
     - +0.482
     - +0.687
   * - hold slack, fast corner (ns)
     - +0.099
     - +0.101
     - +0.099
     - +0.101
   * - power on the workload (mW)
     - 52.636
     - 55.417
     - 52.636
     - 55.417
   * - cell area (um2)
     - 757,933
     - 814,653
     - 757,933
     - 814,653
   * - cells added, removed, moved, resized
     - 1,243, 152, 0, 0
     - 1,249, 153, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 1,269
     - 1,349
     - 2
     - 2

The later commits change documents, run records, the ECO pictures' shared
script (the pictures redraw byte for byte) and the Makefile's export of
``FLOW_HOME`` and ``PDK_ROOT``. CI from a fresh clone of commit 103095d,
in an environment without them and with an empty HOME, passed its nine
steps in 507 s, the bench of the four ECO 2 and ECO 3 levels among them
(138 s).

Release 1.2
-----------

``make signoff`` ran on a fresh clone of commit 1f04188 with an empty build
folder and an empty HOME. It rebuilt release 1.1's two layouts, byte for
byte the DEFs of the working tree, then both ECOs on them, again the same
DEFs, and judged the four levels one at a time, in 100 minutes 43 seconds on
8 threads, with CI beside it for 8 of them. Every one of the 27 steps
passed::

    SIGNOFF OPEN cpri_dfr (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN cpri_dfr_final (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS cpri_dfr_final_eco1: 31 passed; not applicable: rebuilt, levels, faults

The release 1.1 levels read as before, open on their placed-cell goals
alone. At both ECO levels ``record`` found every figure within its
tolerance, ``frozen`` passed its seven items with the removed gates listed,
and ``goals`` passed its ten, the ECO's four among them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off command, base and final revision
     - OPEN (goals only)
     - 1210 and 1104
   * - sign-off command, base ECO 1 and final ECO 1
     - PASS
     - 1147 and 1296
   * - ECO 1 reset runs, ``local_late`` and ``relock_local`` on both
     - PASS
     - 42
   * - four-state reset check, RTL and synthesized netlist, each of four
     - PASS
     - 1, 1, 1, 0
   * - scan shift through all 16 chains, routed netlist, each of four
     - PASS
     - 3, 3, 4, 2
   * - clock insertion and skew, both corners, each of four
     - PASS
     - 73, 76, 74, 81
   * - floorplan and scan check, routed layout, each of four
     - PASS
     - 27, 32, 37, 43
   * - write latency, revision compare
     - PASS
     - 3, 12
   * - layout compare with release 1.0, each of four
     - PASS, every record equal
     - 2, 2, 3, 2

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ECO 1
     - Final ECO 1
   * - placed cells
     - 38,708
     - 42,366
   * - setup slack, slow corner (ns)
     - +0.482
     - +0.687
   * - hold slack, fast corner (ns)
     - +0.098
     - +0.101
   * - power on the workload (mW)
     - 52.623
     - 55.401
   * - static IR drop, worse rail
     - 0.051%
     - 0.080%
   * - ``lnk_clk`` insertion / skew, slow corner (ns)
     - 2.279 / 0.488
     - 1.862 / 0.368
   * - ``loc_clk`` insertion / skew, slow corner (ns)
     - 2.392 / 0.361
     - 2.234 / 0.394
   * - ``lnk_clk`` insertion / skew, fast corner (ns)
     - 0.992 / 0.262
     - 0.793 / 0.144
   * - ``loc_clk`` insertion / skew, fast corner (ns)
     - 0.993 / 0.168
     - 0.969 / 0.153
   * - cells added, removed, moved, resized
     - 310, 14, 0, 0
     - 532, 12, 0, 0
   * - nets rerouted
     - 514
     - 969
   * - mutants caught, all and control logic
     - 86.7%, 100%
     - 86.7%, 100%

CI on a fresh clone of the same commit passed its eight steps in 476 s, the
ECO benches and reset runs among them (97 s).

``signoff run --release`` then passed on both ECO levels in the same clone,
in 20 min 45 s and 29 min 17 s, and ``make eco1-handoff`` and ``make
eco1-final-handoff`` passed every view check there (runs: release 1.2).

Release 1.1
-----------

``make signoff`` ran on fresh clones with an empty build folder and an empty
HOME, on a new machine whose build cache was empty, twice.

The first run, of commit 3f9bce3, rebuilt both revisions to the same
layouts as run F of the area recovery (38,412 and 41,846 placed cells,
routed timing +0.4820 / +0.1006 ns and +0.6882 / +0.0999 ns), in 53 minutes
7 seconds on 8 threads with other runs beside it. Every project check
passed, and every sign-off check but two: the placed-cell goals, which are
on the pending list, and ``record``, because ``runs/signoff.csv`` still held
figures of an earlier layout::

    FAIL  record       19 of 21 items passed                (base)
        fail excepted_endpoints: 7370, recorded as 7372 (within 0.02)
        fail setup_slack_ns: 0.482, recorded as 0.71652 (within 0.163)
    FAIL  record       20 of 21 items passed                (final revision)
        fail excepted_endpoints: 7894, recorded as 7896 (within 0.02)

The figures were then recorded from the same layouts with
``signoff run ... --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc --record``
for each revision, and committed (commit 61936b7). The second run, of that
commit, is the release's:

It rebuilt the same layouts again (the same cell counts and routed slacks)
and passed in 47 minutes 18 seconds on 8 threads. Both revisions read
SIGNOFF OPEN with only the placed-cell goals open, ``record`` found every
figure within its tolerance of the committed ``runs/signoff.csv``, and every
project step passed::

    SIGNOFF OPEN cpri_dfr: 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN cpri_dfr_final: 30 passed; open: goals; not applicable: rebuilt, levels, faults
    OPEN  goals        6 of 7 items passed          (each revision)
        fail placed_cells: 38412 (at most 35500) [open: ...]
        fail placed_cells: 41846 (at most 38800) [open: ...]
    PASS  record       21 of 21 items passed        (each revision)
    PASS  frozen       4 of 4 items passed          (final revision)
    PASS  drc          3 of 3 items passed
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - sign-off command, base
     - OPEN (goals only)
     - 1072
   * - sign-off command, final revision
     - OPEN (goals only)
     - 1132
   * - four-state reset check, RTL and synthesized netlist, each revision
     - PASS
     - 1 and 1
   * - scan shift through all 16 chains, routed netlist, each revision
     - PASS
     - 1 and 1
   * - clock insertion and skew, both corners, each revision
     - PASS
     - 47 and 52
   * - floorplan and scan check, routed layout, each revision
     - PASS
     - 21 and 23
   * - write latency, K28.5 in every lane, default and close maps
     - PASS
     - 1
   * - revision compare, macros and supply shapes
     - PASS
     - 9
   * - layout compare with release 1.0, each revision
     - PASS, every record equal
     - 1 and 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - placed cells
     - 38,412
     - 41,846
   * - setup slack, slow corner (ns)
     - +0.482
     - +0.688
   * - hold slack, fast corner (ns)
     - +0.101
     - +0.100
   * - power on the workload (mW)
     - 52.541
     - 55.323
   * - static IR drop, worse rail
     - 0.051%
     - 0.080%
   * - ``lnk_clk`` insertion / skew, slow corner (ns)
     - 2.264 / 0.487
     - 1.843 / 0.355
   * - ``loc_clk`` insertion / skew, slow corner (ns)
     - 2.377 / 0.350
     - 2.227 / 0.392
   * - ``lnk_clk`` insertion / skew, fast corner (ns)
     - 0.986 / 0.262
     - 0.787 / 0.142
   * - ``loc_clk`` insertion / skew, fast corner (ns)
     - 0.989 / 0.166
     - 0.966 / 0.152

A third run, of commit 0b1a435, which adds ``make scan-enable-report`` and
gives the clock report and that report one script for reading a corner's
views, rebuilt the same layouts and gave the same verdicts, the same
project steps passing and the same clock figures, in 45 minutes 8 seconds.
CI on a fresh clone of that commit passed its seven steps in 255 s.

Because the goals are open, ``signoff run --release`` was not run for
release 1.1. The hand-off views and the kit's extra DRC rules were run on
the first run's layouts, which are the same (runs: hand-off views, DRC with
the kit's extra rules).

Release 1.0
-----------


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
