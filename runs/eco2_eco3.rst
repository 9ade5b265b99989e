ECO 2 and ECO 3 (release 1.3)
=============================

ECO 2 adds spare cells and revision cells to the routed layouts of ECO 1,
and ECO 3 sets the revision field in metal on the routed layouts of ECO 2,
in both revisions. The scripts are in ``eco/eco2`` and ``eco/eco3``, and
every figure below comes from the working tree of commit 1d07a22 and the
sign-off runs of its layouts, at 7 threads a layout. The lock was copied
first, and ``signoff lock`` passed on its 15 files (commit dfc0523).

The test first
--------------

The bench patches of ECO 2 make every run read ``ID`` and check the whole
register against the interface specification's value for the revision under
test. ECO 2's bench expects release 1.2's value. ECO 3's bench, run on ECO
1's and on ECO 2's RTL, fails in both revisions, with the same lines on both
(base shown; the final revision reads ``cdf00203`` for ``cdf01203``)::

    ERROR at 71095.7 ns: ID reads cdf00103, expected cdf01103 with TAPS from 3 to 5
    ERROR at 171616.5 ns: read of 0000 gave cdf00103, expected cdf01103        (registers)
    BENCH FAIL 3 errors in run registers   /   BENCH FAIL 1 errors in run workload

Every bench run, and ``local_late`` and ``relock_local``, passes on ECO 2's
and ECO 3's patched RTL in both revisions, in the simulator and in the
sign-off command's bench, and the sign-off command's gate-level runs pass on
the routed netlists of all four levels (runs: Sign-off below). The mutant
check drew the same four survivors as at ECO 1 (``coef_data`` bit 61,
two never-reset flops and a window bit of the unpacker), none in the
changed logic; they stay listed in the README.

ECO 2
-----

The stage saves a database after each of its steps:

#. ECO 1's netlist stage runs again with the router's congestion report, and
   the run must give ECO 1's database byte for byte. Two gcell edges near
   (450, 940) um were still over capacity in each revision; no new cell goes
   within a gcell of them.
#. The registers of ECO 1's database, with the clock that each traces to,
   give the islands (``islands.py``). The synthesized netlist of the patched
   RTL gives the revision bits and the fan-in cones of the 32 return FIFO
   bits that read them (``revision.py``, ``cones.py``).
#. The netlist stage copies the cones into the database and takes out the
   old read logic left without a load, makes the unused cell of each pair,
   places each pair side by side at its load, builds the islands in free
   sites near their centres, taking out fill only under a new cell, ties
   every spare input, routes globally, and pads the hold ends of the change
   that the global routes' estimate puts under 0.05 ns (0 in the base, 1 in
   the final revision).
#. Detailed routing and antenna check (no fault), then fill.
#. The final report, DEF and GDS, the routed timing stage at both corners,
   and the scan chain report.

A netlist update of the layout tool was tried first. Because ECO 2 changes
no function, it kept the database's logic and brought in no revision cell,
so the stage copies the cones itself.

Two earlier layouts hung each spare flop's clock pin on a leaf of its own
clock. With the memories' leaves allowed, the base read +0.027 ns of hold
at a delay buffer's inputs and the final revision missed hold by 0.085 ns.
With them kept free, spare flops where no leaf with room lay within 50 um
got new leaf buffers (71 in the base), and the clock report failed::

    FAIL  lnk_clk_skew_slow              1.082 ns from 1.363 to 2.445 ns, limit 0.600 ns
    FAIL  loc_clk_skew_slow              0.772 ns from 2.030 to 2.802 ns, limit 0.600 ns

The earliest sinks were spare flops on the lightly loaded new leaves, and
the latest were real registers whose leaf nets the router had laid again
when a spare flop joined them. The spare flops' clock pins are now tied low
with their other inputs, so ECO 2 changes no clock net, and the clocks read
as at ECO 1. The sign-off command's constrained check passes with the same
34,516 timed endpoints.

ECO 1's two new flops of the base still hang on the inner ``lnk_clk`` net.
Moving them to the nearest leaves with room, 62 and 95 um away, made the
global routes' estimate read a hold miss of 1.69 ns, since a leaf is clocked
later than the inner net, so they stay where they are.

.. list-table:: ECO 2 against ECO 1
   :header-rows: 1

   * - Figure
     - Base ECO 1
     - Base ECO 2
     - Final ECO 1
     - Final ECO 2
   * - spare cells, tie cells
     -
     - 558, 330
     -
     - 564, 336
   * - islands (with the larger gates)
     -
     - 99 (32)
     -
     - 101 (33)
   * - cells added, goal
     -
     - 1,243, at most 1,592
     -
     - 1,249, at most 1,586
   * - start cells removed, moved, resized
     -
     - 152, 0, 0
     -
     - 153, 0, 0
   * - nets rerouted, goal
     -
     - 1,269, at most 3,184
     -
     - 1,349, at most 3,172
   * - fill cells taken out
     -
     - 1,361
     -
     - 1,375
   * - global-route overflow of the ECO
     - 9 gcell edges
     - 0
     - 15 gcell edges
     - 1 gcell edge (19 before the delay cell's pass)
   * - placed cells
     - 38,708
     - 39,799
     - 42,366
     - 43,462
   * - cell area
     - 743,184 um2
     - 757,933 um2
     - 799,637 um2
     - 814,653 um2
   * - setup slack, slow corner
     - +0.482 ns
     - +0.482 ns
     - +0.687 ns
     - +0.687 ns
   * - hold slack, fast corner
     - +0.098 ns
     - +0.099 ns
     - +0.101 ns
     - +0.101 ns
   * - power on the workload
     - 52.623 mW
     - 52.636 mW
     - 55.401 mW
     - 55.417 mW
   * - static IR drop
     - 0.051%
     - 0.051%
     - 0.080%
     - 0.080%
   * - ``lnk_clk`` insertion / skew, slow corner
     - 2.279 / 0.488 ns
     - 2.274 / 0.488 ns
     - 1.862 / 0.368 ns
     - 1.866 / 0.370 ns
   * - ``loc_clk`` insertion / skew, slow corner
     - 2.392 / 0.361 ns
     - 2.392 / 0.361 ns
     - 2.234 / 0.394 ns
     - 2.234 / 0.394 ns
   * - farthest register from a spare flop of its clock
     -
     - 175.7 um (``lnk_clk``), 164.5 um (``loc_clk``)
     -
     - 160.4 um, 170.7 um

The islands are laid out for 150 um from their centres; where the logic is
dense a spare flop lands up to about 35 um off, so the floorplan check holds
the placed reach to 200 um, which the plan's timing derivation allows.

ECO 3
-----

The stage reads the revision bits of ECO 3's synthesized netlist, moves the
load of each bit that differs from the database's to the other cell of its
pair, destroys the wires of both nets, routes them globally and in detail,
checks antennas without repair, and compares every cell's master, place and
orientation with the start, fill included. In both revisions bit 4 moved,
and all 160,266 (base) and 161,502 (final) cells stayed as they were. The
detailed router ended with no violation.

The synthesized netlists that the ECOs read differ in size more than their
RTL does: 32,556 cells at ECO 1, 33,939 at ECO 2 and 32,777 at ECO 3 in the
base, 35,627, 35,599 and 35,730 in the final revision (``synth_cells`` of
``runs/signoff.csv``), since synthesis maps the logic anew around the
changed constants. The layouts take only the revision bits and the return
FIFO's read cones from them, and ``equiv`` proves each routed layout equal
to its own netlist.

.. list-table:: ECO 3 against ECO 2
   :header-rows: 1

   * - Figure
     - Base ECO 3
     - Final ECO 3
   * - revision field (wiring)
     - 0x01 to 0x11
     - 0x02 to 0x12
   * - cells added, removed, moved, resized (goal 0 each)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted, goal
     - 2, at most 4
     - 2, at most 4
   * - layers changed
     - base layers and TopMetal1 unchanged
     - base layers and TopMetal1 unchanged
   * - setup / hold slack
     - +0.482 / +0.099 ns
     - +0.687 / +0.101 ns
   * - power
     - 52.636 mW
     - 55.417 mW

Sign-off
--------

Each level was judged on the working tree's layouts by one whole run at a
time; the ECO 2 runs are those of commits 1d07a22 and 9f25585, and the ECO
3 runs (19 min 22 s and 16 min 40 s) wrote their figures into
``runs/signoff.csv`` with ``--record`` (commit 5c73a32)::

    SIGNOFF PASS cpri_dfr_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpri_dfr_final_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpri_dfr_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cpri_dfr_final_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` items of ECO 2, from the clean-checkout run of both
revisions (the removed cells are the old read logic under ``except``)::

    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 152 changes      (final: 153)
      ports            0 changes
      pins             0 changes
      pin_order        0 changes
      outline          0 changes
      placement        0 changes
      layer/TopMetal1  0 changes
      listed           0 frozen.except names that match no change
    cells_added 1243, cells_removed 152, cells_moved 0, cells_resized 0, nets_rerouted 1269   (base)
    cells_added 1249, cells_removed 153, cells_moved 0, cells_resized 0, nets_rerouted 1349   (final)
    PASS  goals        10 of 10 items passed
      cells_added      1243 (at most 1592)     /  1249 (at most 1586)
      nets_rerouted    1269 (at most 3184)     /  1349 (at most 3172)

The ``frozen`` items and ECO figures of ECO 3, the same in both revisions;
``base_layers`` holds every cell, fill included, to the same master in the
same place::

    PASS  frozen       6 of 6 items passed
      ports            0 changes
      pins             0 changes
      pin_order        0 changes
      outline          0 changes
      base_layers      0 changes
      layer/TopMetal1  0 changes
    cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 2
    PASS  goals        11 of 11 items passed    (nets_rerouted: 2 (at most 4))

The other recorded figures of ECO 3 equal ECO 2's in every digit that
``runs/signoff.csv`` keeps: setup +0.482114 / +0.686811 ns, hold +0.099316
/ +0.101453 ns, power 52.6359 / 55.4173 mW, wire length 3.08449 / 3.33322
m (base / final), and the static drop reads 0.051% / 0.080%. ``rtl`` rests 404
(base) and 484 (final) of its compare points on 20,000 random cycles, as at
ECO 1, and ``equiv`` proves every point of each layout against its patched
RTL's netlist.

The project's checks on all four layouts, run by hand with the commands of
``make signoff`` on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Base ECO 2
     - Final ECO 2
     - Base ECO 3
     - Final ECO 3
   * - floorplan and scan check, with spare flops, reach and revision cells
     - PASS
     - PASS
     - PASS
     - PASS
   * - revision field that the wiring gives
     - 0x01
     - 0x02
     - 0x11
     - 0x12
   * - four-state reset check, RTL and synthesized netlist
     - PASS
     - PASS
     - PASS
     - PASS
   * - scan shift through all 16 chains, routed netlist
     - PASS (101 spare flops left out)
     - PASS (106)
     - PASS (101)
     - PASS (106)
   * - layout compare with release 1.0
     - PASS
     - PASS
     - PASS
     - PASS
   * - ECO 1 reset runs, ``local_late`` and ``relock_local``
     - PASS
     - PASS
     - PASS
     - PASS
   * - clock insertion and skew, both corners
     - PASS
     - PASS
     - PASS
     - PASS

The floorplan check was seen to fail on a copy of a base ECO 2 DEF in which
``spare_0_ff_lnk``'s ``RESET_B`` was cut from its tie cell::

    FAIL  spare_flops            1 spare flops against the plan (spare_0_ff_lnk: RESET_B not on a tie-high cell)

Release runs and hand-off views
-------------------------------

``signoff run --release`` passed on both ECO 3 levels (31 passed each,
``record`` among them), and ``make eco3-handoff`` and ``make
eco3-final-handoff`` passed every view check, with abstracts equal to
release 1.0's pins and outline (runs: release 1.3; hand-off views, Release
1.3). The kit's extra DRC rules ran on both ECO 3 layouts in runs of their
own (runs: DRC with the kit's extra rules).
