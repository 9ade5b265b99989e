ECO 1: the read side keeps its timing through a link re-lock
=============================================================

Release 1.2 changes the logic of both revisions of release 1.1 by an ECO on
their routed layouts. After a link reset alone, release 1.1 sent the local
registers' reset values to the local side, which aligned on them at the first
frame point after the lock and slipped when software wrote ``READ_OFFSET``
again. In ECO 1 the local side keeps its registers and the control unit loads
its master copies from them (interface specification, section *Link reset
alone in ECO 1*). The RTL change is ``eco/eco1/rtl.patch`` (base) and
``eco/eco1/final_rtl.patch`` (final), and the bench change
``eco/eco1/tb.patch`` and ``eco/eco1/final_tb.patch``.

The test before the change
--------------------------

The ``link_reset`` run of the ECO bench now starts with a link reset in
traffic with a 2,048-cycle frame and the strobe running, a write in the
first cycle at which inputs are taken again, the re-lock, the documented
register writes with the values from before the reset, and checks of every
``smp_sof`` delay and slot, every sample against the model, the register
reads and ``STICKY``. On release 1.1's RTL it fails in both revisions, as
the specification of release 1.1 predicts:

.. code-block:: text

   ERROR at 272137.4 ns: local registers after the re-lock: 0200 reads 000000ff, not 000000df
     0201 reads 00000000, not 00000006 0202 reads 00000000, not 0000005f 0203 reads 0012c000, not 00000800
   ERROR at 274007.0 ns: smp_sof after local edge 33670 is 12 edges after the strobe at 33658 in slot 0, expected 107 in slot 0
   ERROR at 274007.0 ns: smp_valid rose after local edge 33670, which is no frame point of a strobe
   ERROR at 296616.6 ns: STICKY reads 00000018, expected 00
   BENCH FAIL 10 errors in run link_reset

The final revision fails the same way (``smp_sof`` 14 edges after the strobe
where 109 are expected, the twelve changed registers, ``STICKY`` 0x18). On
the ECO 1 RTL every run of both benches passes, in the simulator and in
Verilator, and ``link_reset`` also with seeds 2 to 7. Sign-off's ``gatesim``
check then ran every run on the patched RTL's netlist and on the ECO's
routed netlist, from random starts and from all ones, and all passed (22
items on the base, 24 on the final revision, in the clean-checkout run). Each new check was
seen to fail once on a bad input: a 2-cycle transfer bound, a late write,
and two RTL mutants that hide ``smp_sof`` or stop the re-lock.

Mutants
-------

The sign-off command's mutant check on the first whole runs of both ECO
levels drew one control mutant in the new logic that no run caught, in both
revisions: ``!fresh`` inverted in ``reload_confirm``. With it an ordinary
status never confirms the load after a link reset alone, so the control
unit starts no transfer to the local side until software writes a local
register, while the specification bounds that hold to 64 link cycles. The
bench always rewrote the registers first, which ended the hold. The
``link_reset`` run now writes one coefficient phase in use right after the
re-lock, before any register write, and checks that at least 50 of about
100 slots use the new word. With the mutant it fails in both revisions::

    ERROR at 276139.1 ns: a slot read at local edge 33921 matches no step and phase of the model
    ERROR at 279304.8 ns: only 0 slots checked on the new word of phase 0
    BENCH FAIL 3 errors in run link_reset

Neither reset run outside the bench catches it: ``local_late`` writes the
registers, and ``relock_local`` accepts either outcome between its two ends.
The other four survivors of each draw are those of release 1.1 (README,
Status).

The ECO
-------

``make eco1-layout`` and ``make eco1-final-layout`` start from release 1.1's
routed database of each revision, as ``make`` rebuilds it, and save a
database after each step:

#. ``eco_2_grt.odb``: the patched RTL's netlist, with each flop swapped for
   its scan twin and given the scan source that the database has
   (``scan_target.py``), is taken by the layout tool, which keeps every cell
   that still serves and brings the changed registers' fan-in cones. Start
   cells are held in place. The new flops go on clock and reset nets of the
   existing trees that have room, and into link chain 2 behind
   ``regs_dirty``. A start net that gains far loads keeps them behind a
   buffer, nets over the fanout limit are split, and the new gates' long
   nets get a buffer. The changed cells are placed in free sites and their
   nets routed globally.
#. ``eco_4_antenna.odb``: detailed routes, then antennas.
#. ``6_1_fill.odb`` and ``6_final.*``: start cells get their own placement
   status back, the rows are filled again, and the stock flow's final report
   and GDS merge follow. The routed timing stage then times the layout at
   both corners as sign-off extracts it.

Each ECO takes about a minute and a half on 7 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - register and port inputs that get another signal
     - 77
     - 149
   * - cells of the patch (P), gates of the new netlist among them
     - 149, 91
     - 280, 165
   * - nets whose pins change (N)
     - 263
     - 492
   * - start cells removed, left without loads
     - 14
     - 12
   * - buffers keeping start nets' wires short
     - 97
     - 182
   * - buffers for the fanout limit
     - 18
     - 47
   * - buffers driving new gates' long nets
     - 45
     - 22
   * - new scan enable leaf
     - 1
     - 1
   * - cells added (sign-off's ``cells_added``; goal 2P + N)
     - 310 (561)
     - 532 (1,052)
   * - start cells moved or resized
     - 0
     - 0
   * - nets rerouted (sign-off's ``nets_rerouted``; goal 2(N + P))
     - 514 (824)
     - 969 (1,544)
   * - detailed-route violations left
     - 0
     - 0
   * - antenna violations
     - 0
     - 0

Release 1.1 and ECO 1
---------------------

Slacks from the routed timing stage, which reads sign-off's parasitics, and
power from sign-off on the workload.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Base ECO 1
     - Final 1.1
     - Final ECO 1
   * - setup, slow corner (ns)
     - +0.482
     - +0.482
     - +0.688
     - +0.687
   * - hold, fast corner (ns)
     - +0.101
     - +0.098
     - +0.100
     - +0.101
   * - power (mW)
     - 52.541
     - 52.623
     - 55.323
     - 55.401
   * - placed cells
     - 38,412
     - 38,708
     - 41,846
     - 42,366

Runs that decided something
---------------------------

* The first layout of the base (new loads on the start nets, no buffers)
  missed setup by 0.790 ns at the slow corner on
  ``u_cfg.loop_ki[2]`` to ``u_loc.u_rd_ctrl.integral[4]``: the local
  registers' nets now also ran to the master copies at the link side. A
  buffer beside the driver for every far new load brought the worst path
  back to +0.303 ns.
* That layout failed sign-off's slew check on three pins (3.69 ns against
  2.51): a new NOR gate drove the transfer start to the hold gate and an OR
  gate 520 um apart. A buffer on each new gate's net longer than 200 um
  cured it, and setup came back to release 1.1's +0.482 ns.
* Moving the new flops' scan enable to the nearest tree net with room
  picked a net 1,100 um away, since nearly every leaf of the scan enable
  tree carries its eight loads. The new flops now get a leaf buffer of
  their own on the nearest parent net with room.
* The first target netlist without scan made the layout tool drop the scan
  enable tree and change every flop back to a plain one (7,746 cells out);
  with the database's scan flops and sources in the target, 14 cells go.
* The netlist stage stops on a net left over the fanout limit; it was seen
  to stop on ``_05177_`` with nine loads, before the split covered every
  net that the buffers touched. ``scan_target.py`` stops on a new flop with
  no chain place and ``chain_report.py`` on a chain that does not hold
  every scan flop, each seen on a damaged input.

Sign-off
--------

Both ECO levels were first judged on the working tree's layouts, one whole
run at a time (21 minutes each). The base ECO passed every check but
``record``, whose figures were then written with ``--only ... --record``;
the final revision's passed every check, its figures written by that run::

    SIGNOFF PASS cpri_dfr_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 12 changes
    PASS  goals        10 of 10 items passed
    PASS  rtl          7 of 7 items passed
        note: not a full proof: 484 of 24430 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed    (86.7% of 30, 95% of 20 in control logic)

The clean-checkout runs of the release follow in the clean-checkout
sign-off record. ``make eco1-handoff`` and ``make eco1-final-handoff``
passed every view check on the same layouts, and their layout and abstract
compares with release 1.0's passed (715 pin records, 11 macros, 15 grid
records; 498 abstract pin records).
