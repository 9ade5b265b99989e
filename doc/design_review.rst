Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it. Each finding below is a failing case they worked through, the change made
to the plan, and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - All eight buffers read in the slot's first cycle while each lane serves
       one carrier per cycle: latency 7 to 10 cycles (base) and 9 to 12
       (final), against "constant and at most 10".
     - serious
     - Buffers ``k`` and ``k + 4`` are read in cycle ``k`` of the slot from the
       same address.
     - Every bench run prints ``read_latency_cycles`` and fails on any spread;
       the goals hold the maximum to 10 and the spread to 0.
   * - DR-2
     - A read step of 0 or 1 only: with the link 10 ppm fast a half-full
       buffer overruns in about 0.8 s.
     - serious
     - Step of 0, 1 or 2; a step of 2 reads each buffer a second time in the
       cycle before its own, and the window shifts by two.
     - Bench runs ``link_fast`` and ``link_slow`` (link clock 1000 ppm fast and
       slow), checked sample by sample; 10 steps of 2 and 10 of 0.
   * - DR-3
     - SRAM setup figures were hold times: ``ADDR`` and ``DIN`` hold 0.85 and
       1.03 ns slow, 0.34 and 0.40 ns fast; a register at the pin misses hold
       on about 580 inputs.
     - serious
     - Memory table corrected, channels sized for about 1,100 delay cells,
       hold repaired at both corners with the macros' own views.
     - Placed and routed hold at both corners in the sign-off slack check,
       recorded in runs/.
   * - DR-4
     - Byte rotation ahead of the unpacker cost a cycle with K28.5 in lane 3,
       so the write path took 8 cycles and a repeater stage 9.
     - minor
     - No rotation; the K28.5 lane is part of the unpacker's bit offset.
     - Write-latency test with K28.5 in each of the eight lanes.
   * - DR-5
     - At re-lock the write address restarted, several Gray bits changed at
       once, and the read side replayed stale samples with ``smp_valid`` high.
     - serious
     - Write-valid flag crosses beside the pointer; read control freezes,
       holds ``smp_valid`` low and aligns again at the next frame point.
     - Bench runs ``loss_of_frame`` and ``link_reset``, with a K28.5 in the
       first cycle after the reset ends.
   * - DR-6
     - A disabled reference carrier stopped its pointer and its 9-bit fill
       wrapped, so the shared phase swept.
     - serious
     - Pointers advance with the frame position whatever the enable; pointers
       and fill are 10 bits.
     - Bench run ``ref_disable``.
   * - DR-7
     - A local reset alone lost the local configuration, and a reset during a
       coefficient write could move the memory's address in its hold window.
     - serious
     - Master copies resent after the local reset, ``smp_valid`` low until
       then, sticky status bit, synchronous reset on registers at SRAM pins.
     - Bench run ``local_reset``, in traffic and during a coefficient load, with
       an access in the first cycle after the reset ends.
   * - DR-8
     - With ``ulk_rd_ready`` low there was no storage for read returns, so
       reads were lost or the handshake blocked.
     - serious
     - Four-entry return FIFO; a read that finds it full is dropped and
       counted.
     - Bench run ``registers``: six reads with ready low, order, drop count and
       stable valid and data.
   * - DR-9
     - Stitching by location could end a chain on a synchronizer's first
       stage; a slot map rewritten in traffic passes through illegal maps.
     - minor
     - No chain ends on a first stage; the slot map is double-buffered and
       swapped at a basic frame boundary.
     - Bench run ``map_swap``; the crossings check after stitching (sign-off
       ``crossings``, 6 of 6).
   * - DR-10
     - ``TAPS`` was chosen on the synthesized count, but placement adds tie
       cells, hold cells and clock buffers worth more than one tap.
     - serious
     - Tie cells shared; ``TAPS`` set on the placed count.
     - Synthesis and placement cell counts in runs/.
   * - DR-11
     - The local clock's insertion delay could exceed 3.0 ns with the branches
       left to the tree builder (2.7 to 3.3 ns estimated).
     - serious
     - Trunk and branches built by hand with ``sg13g2_buf_16`` were tried and
       missed both limits, because the tree builder did not balance the taps.
       The tree builder alone, bounded to 0.3 ns of skew with clusters of
       eight, gave 2.65 ns at most and is used (runs: clock trunk trial).
     - The insertion and skew script at both corners after the tree and after
       routing.
   * - DR-12
     - The base's utilization reads 52.6% rather than 50% when counted as the
       sign-off command counts it.
     - minor
     - The plan states the definition and the base's expected figure.
     - The utilization figure of both revisions' floorplans.
   * - DR-13
     - The provisional die gave 55.0% for the final revision, not 54%.
     - minor
     - Die derived from the 3.70 mm2 core plus margins; 54% is the synthesized
       figure, the routed one is reported beside it.
     - The utilization figure of both revisions, synthesized and routed.

Second review
-------------

A second reading of the plan against the requirements worked five more cases
through it. Each is listed with its outcome on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - The K28.5 lane moves every slot's end by up to 7 bytes. Two slots of
       one carrier that complete in different cycles with K28.5 in lane 0 can
       complete in one cycle after a relock in another lane. The buffer has
       one write port, so one sample was dropped in every basic frame.
     - serious
     - Each carrier's write stage has a one-sample wait register. A waiting
       sample is written one cycle later (8 link cycles, the limit). A map
       with no two slots of one carrier in one cycle in lane 0 loses nothing
       in any lane.
     - Bench run ``map_swap`` (lane-shifted close map checked sample by
       sample, over-full map sets ``MAP_CONFLICT``); write-latency test with
       a close map in all eight lanes.
   * - DR-15
     - A carrier that software leaves out of the slot map kept its old 512
       samples, which were read out again every 16.7 us as valid samples.
     - serious
     - Every address of a basic frame that no sample wrote is written with 0
       after the frame's samples. A link reset returns the map to the
       default, which names every carrier, so nothing is stale there.
     - Bench run ``map_swap`` (removed carrier gives 0); bench run
       ``link_reset`` (only new samples after the reset).
   * - DR-16
     - The loop's target fill was not stated. A fixed target such as half
       the buffer would pull the delay away from ``READ_OFFSET``.
     - minor
     - Already specified as the fill at alignment, kept until the next
       alignment. The plan now says so in the read control section too.
     - Bench run ``offset`` (fill held at three offsets over a long run with
       the link clock off frequency).
   * - DR-17
     - The local reset asserts asynchronously, so a coefficient write in
       progress can land at a mixed address and damage a phase that the
       control unit cannot send again.
     - serious
     - Read control keeps a mask of the phases written since the last local
       reset and aligns only when all 64 are written (``LOCAL_STATUS`` bit
       18). Coefficients are reloaded after every local reset.
     - Bench run ``local_reset`` (no alignment until the full reload, then
       samples checked against the new words).
   * - DR-18
     - The hand-built trunks' taps would differ by about 0.8 ns, more than
       the 0.6 ns skew limit, with no step to balance them.
     - serious
     - Already handled: the hand-built trunk was dropped (DR-11) and the tree
       builder builds the whole tree of each clock, macro clock pins
       included.
     - The insertion and skew script at both corners after routing
       (``make signoff``), and the sign-off command's clock tree check.

Review of release 1.0
---------------------

A review of the release 1.0 records found two faults in them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-19
     - The worst-paths record said that every functional setup path misses
       the limit by more than 0.6 ns, while the paths meet it with that much
       slack.
     - minor
     - The sentence now says that they meet it.
     - The worst-paths record's table of setup slacks, from the sign-off
       reports.
   * - DR-20
     - The layout picture was 480 by 330 pixels, too small to read placement
       or routing.
     - minor
     - ``make pictures`` draws each revision's routed layout and a placement
       density map, 1,800 pixels wide, into ``runs/pictures``, and the
       README shows the base's.
     - The committed pictures of the release 1.1 layouts.

Review of ECO 1
---------------

The ECO 1 change was read by a reviewer who got only the interface
specification, the integration notes' reset section and the RTL patches of
both revisions, and who worked each reset case through cycle by cycle with
the clocks 1000 ppm apart. The writer of the re-lock test, who had no part in
the RTL, added three findings on the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-21
     - Both resets, with the local reset held past the lock (power-up with
       a late radio PLL): the load waited for a status, so local registers
       written in that time were overwritten by the local reset values when
       the local side came out, and the read side aligned on
       ``READ_OFFSET`` 0.
     - serious
     - A local-register write ends a pending load without loading, because
       a write can only come after the lock and the master copies then hold
       what the local side must get. The specification says so.
     - Test ``local_late`` of the ECO reset runs (``tests/eco1_resets``) on
       both ECO revisions; it fails on the RTL without the fix.
   * - DR-22
     - A local reset during the re-lock after the control unit had taken a
       status sets ``LOCAL_RESET_SEEN``, which the specification's "outcome
       of both resets together" denied.
     - minor
     - The specification says when it is set, which also tells software to
       reload the coefficients.
     - Test ``relock_local`` of the ECO reset runs, with the local reset
       starting 0 to 80 link cycles after the link reset: delays up to 26
       give both resets' outcome, later ones keep the values and set
       ``LOCAL_RESET_SEEN``, and reads match what the read side uses at
       every delay.
   * - DR-23
     - The integration notes still gave release 1.1's re-lock sequence and
       its slip.
     - minor
     - The notes give the ECO 1 behaviour and sequence beside release
       1.1's.
     - The ``link_reset`` run follows that sequence.
   * - DR-24
     - A coefficient word that the local side had not taken, or one
       waiting behind it, is lost in a link reset, and the load mask does
       not show it (as in release 1.1).
     - minor
     - Releases 1.2 and 1.3: the specification and the notes tell you to
       write those phases again. Release 1.4 (ECO 4) shows such a reset in
       ``STICKY`` bit 7, ``COEF_LOST``, on spare cells in metal alone.
     - ``tests/eco4_coef_lost``, which sweeps a link reset over every link
       cycle of a transfer from the ports and judges the bit against the
       coefficient memories (it fails on release 1.3), and the bench run
       ``coef_lost`` (base) and ``link_reset +coef_lost`` (final).
   * - DR-25
     - With the strobe stopped, ``smp_valid`` stays 0 after the re-lock
       until the next strobe (as in release 1.1), which the specification
       did not say.
     - minor
     - The specification says so.
     - The second phase of the ``link_reset`` run, which stops the strobe.
   * - DR-26
     - The master copies now load the local registers straight across the
       clock boundary, which no crossing entry named.
     - minor
     - A qualified crossing entry in each ECO configuration gives the
       reason: no transfer to the local side starts while the load is due.
       The paths are bounded by the 8 ns limit between the clocks.
     - The sign-off command's crossings and constrained checks on both ECO
       layouts.
   * - DR-27
     - Release 1.1's text named only a ``READ_OFFSET`` write as the cause of
       the slip; with a ``FRAME_CYCLES`` other than the reset value the read
       side slips at the first strobe after the lock even without a write,
       and sets ``STROBE_MISSING`` too.
     - minor
     - The release 1.1 paragraph of the specification says so.
     - The ``link_reset`` run of the ECO bench on release 1.1's RTL, which
       fails with ``STICKY`` reading 0x18.
   * - DR-28
     - The specification did not say how the final revision's ``GAIN``
       registers cross to the local side.
     - minor
     - The local registers' section says that they travel in the same
       transfer as the five others.
     - The ``gain`` and ``link_reset`` runs of the final revision.

Review of release 1.3
---------------------

The spare cells and revision cells were read by a reviewer who got only the
interface specification, the plan's section on spare cells and revision
cells, and the RTL and bench patches of ECO 2 and ECO 3, and who worked
through the tied pins and scan shift, a tie cell at the fanout limit,
equivalence and LVS, the rtl and four-state checks, the revision cells
through synthesis and the netlist update, and the reach of a metal-only
change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-29
     - The ``keep`` attributes hold only in synthesis. In the layout a
       later tie repair or buffer removal could delete the unused cell of a
       pair, merge a revision net into a shared tie net, or split it.
     - serious
     - The floorplan and scan check judges the revision cells on every
       layout that has them: eight pairs of one tie-high and one tie-low
       cell side by side, exactly one cell of each pair with loads, at most
       eight loads, and it prints the field that the wiring gives. The
       ECOs run no tie repair. The cells are not under ``dont_touch`` in
       the database.
     - ``revision_cells`` of the floorplan check on both ECO 2 and ECO 3
       layouts (0x01 / 0x02, then 0x11 / 0x12).
   * - DR-30
     - Nothing showed that ECO 3 changed only wires and vias: antenna
       repair adds diodes and a refill can move fill.
     - serious
     - ECO 3 runs no antenna repair, fill or repair step, fails on any
       antenna fault, and compares every cell's master, place and
       orientation, fill included, before and after.
     - The ECO 3 stage's own comparison, and sign-off's ``frozen`` check with
       ``base_layers`` kept against ECO 2's DEF, on both revisions.
   * - DR-31
     - Software written to release 1.2's text (revision 1 or 2 in
       ``ID[15:8]``) would misread 0x11 and 0x12.
     - serious
     - The specification tells software to take the register map and the
       behaviour from ``ID[3:0]`` alone, says that ``[7:4]`` changes no
       register and restarts at 0 after a base-layer change, and the
       register table gives the reset value by revision.
     - Specification only; the bench checks the whole ``ID`` value of each
       revision.
   * - DR-32
     - A spare flop taken into a fix is unreset and on no chain, so it is an
       X source in capture and itself untested; a metal-only change can't
       reach ``scan_en``.
     - minor
     - Left as planned: spare flops stay off the chains so that the chains
       and their test are those of ECO 1. The integration notes tell you to
       wire the clock pin and ``RESET_B`` in a fix and to allow for the flop
       in the test patterns.
     - Not tested; listed as a weakness.
   * - DR-33
     - A spare flop on a leaf that also clocks a memory, or a new leaf above
       one, delays that memory's clock and takes hold time at its inputs.
     - minor
     - The spare flops' clock pins are tied, so ECO 2 changes no clock net.
       Two earlier layouts hung them on leaves: with memory leaves allowed
       the base read +0.027 ns of hold at a delay buffer's inputs, and
       without them the clock skew at the slow corner rose to 1.08 ns, over
       the 0.6 ns limit.
     - The routed timing stage, sign-off and the clock report at both
       corners.
   * - DR-34
     - Every spare tie cell may carry eight pins, so a fix that needs a new
       constant can find no room on it.
     - note
     - Left as is: a fix that cuts a spare's tie frees a pin on that tie.
     - The fanout limit check of sign-off.
   * - DR-35
     - The copied cones add loads to shared sources such as ``cmd_addr``,
       which can break the fanout limit or timing.
     - minor
     - New loads of a net over the limit go behind buffers, with old loads
       too where the old ones alone fill the net, and the ECO stage fails
       on any net over eight loads.
     - The ECO 2 stage's fanout check, and sign-off's electrical, timing
       and ``equiv`` checks against the patched netlist.
   * - DR-36
     - The reach was measured from island centres on the start database;
       placed islands can land off their centre where the logic is dense.
     - minor
     - The floorplan check measures the reach from every register to the
       nearest placed spare flop of its clock on the routed layout, and
       the plan bounds it at 200 um.
     - ``spare_reach`` of the floorplan check on both ECO 2 and ECO 3
       layouts.
   * - DR-37
     - The bench reads ``ID`` once per run and accepts ``TAPS`` from 3 to 5,
       and only bit 4 is ever moved.
     - minor
     - Left as is; the rtl check compares every bit of the read logic with
       the patched RTL, and the floorplan check reads the field from the
       wiring.
     - Listed as a weakness.
   * - DR-38
     - Test patterns that read ``ID`` change with every metal-only change.
     - note
     - The integration notes say so.
     - Not tested.

Review of release 2.0
---------------------

The long-reach derivative's plan section and patches were reviewed the same
way, by a reader who got only the interface specification, the plan's
section *Long-reach derivative* and the derivative's RTL and bench patches.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - The steps for ``READ_OFFSET`` took the fill at the frame point for the
       samples written since the radio frame's first sample. Every turn of
       the buffer starts at address 0 (basic frames 0 and 128), so this
       holds only within 1024 samples of that sample. With the first sample
       written 40 local cycles after the strobe, a trial of 0 reads 1014 and
       the steps give -2008 for a fill of 512, where 2088 is right. A trial
       4096 to 8192 cycles after that sample gives 6184, the fill asked for,
       and ``smp_sof`` 1024 samples (33.3 us) late.
     - moderate
     - The specification states the rule as a frame point 16 to 1008 samples
       after that write, ``READ_OFFSET = d + 4 f``. It limits the steps to a
       trial in the same 1024 samples, adds 4096 to a result from the turn
       before, and gives the links that have no valid value (first sample
       more than 4032 local cycles before the strobe or 65,471 after it).
       The integration notes point to it.
     - ``make -C tests/lr_offset_rule``: the rule applied from a trial on
       frames of two to seventeen buffer turns, eight cases on each revision
       (the example above among them, fills of 16, 512 and 1008, a trial
       in the turn before), every one at ``d + 4 f`` with the fill and
       ``smp_sof``'s sample checked. The rule without the added 4096, and
       a trial one turn late, fail the ``smp_sof`` check.
   * - DR-40
     - The new concurrent assertions (``read_gap`` in ``loc_core``,
       ``step_ahead`` in ``rd_ctrl``) are not guarded against synthesis, and
       plain Yosys front ends stop on them.
     - moderate
     - Rejected and left as is. The project's synthesis reads the
       assertions and drops them, sign-off's design and mutant checks read
       the RTL without assertions and passed on both derivative levels, and
       sign-off's rules forbid an ``ifdef`` on a tool in the RTL.
     - The synthesis of both revisions, and sign-off's ``design``,
       ``mutants`` and ``gatesim`` checks.
   * - DR-41
     - The plan said that the edge between two reads of a buffer is never a
       read. Reads of killed slots still reach the memories, so after a slip
       a killed slot's read at ``P + 3 + k`` and the new first slot's read at
       ``P + 4 + k`` are consecutive.
     - minor
     - Harmless, because killed slots load nothing (``window_en`` is gated by
       ``live``). The plan now states the rule that matters, that no register
       takes a buffer's data one edge after a read of that buffer, and the
       constraints' comment says the same.
     - The ``read_gap`` assertion in every bench run in the simulator, the
       ``strobe`` and ``offset`` runs included, which slip.
   * - DR-42
     - The ``READ_OFFSET`` steps named only ``STROBE_SLIP``. For a larger
       offset the flywheel takes the old frame point first and sets
       ``STROBE_MISSING`` as well.
     - minor
     - The specification says so.
     - Bench run ``offset``.
   * - DR-43
     - The ``rd_ctrl`` comment on the look-ahead to a step of 2 put buffers 0
       and 4 up to a millimetre away, where the route is about 2 mm.
     - minor
     - Comment corrected in the RTL patches, with no change to the logic.
     - The routed timing report of ``rd_en[0]`` and ``rd_en[4]``.
   * - DR-44
     - The plan's table of clock to ``B_DOUT`` mixed arcs. Its slow rows gave
       the rise arc only (7.408 to 7.714 ns for the 1024x32, 6.555 to 6.864
       ns for the 512x32), while its fast rows ran from the fall minimum to
       the rise maximum (2.684 to 2.842 ns). The slow fall arcs start at
       7.298 and 6.446 ns.
     - minor
     - Rows labelled late arc and early arc, with both arcs at both corners
       from the kit's Liberty. The conclusions are unchanged.
     - Plan only. The figures are those of the macros' slow and fast
       Liberty views.
   * - DR-45
     - The derivative's constraints source the sign-off helper by an absolute
       path, with a comment that gives no timing reason.
     - minor
     - Kept, because synthesis opens only the folders of files sourced by a
       literal path, and the line lets it read the helper that the block's
       constraints source. The comment now says so.
     - The synthesis log, which no longer warns about unread constraints.
   * - DR-46
     - No bench run applied a reset at the derivative's new fills.
     - minor
     - The ``reach`` run also applies a link reset alone and a local reset
       alone with the fill held at 1008, and checks the samples after each.
     - Bench run ``reach``.
   * - DR-47
     - The patches do not show where the prefetch at ``R - 2`` takes its
       address, so they do not prove that it reads the skipped sample.
     - note
     - Left as is. Each buffer's address copy counts up by one at the
       prefetch and again at the main read, as in the block, and only the
       prefetch's enable moved.
     - The step-2 sample checks of the ``link_fast``, ``strobe`` and
       ``offset`` runs, in which the model checks every step-2 sample.
   * - DR-48
     - The patches do not prove that the ``step_ahead`` assertion holds
       after a slip.
     - note
     - Left as is.
     - Every bench run in the simulator with the assertions on. It never
       fired.

Review of release 1.4
---------------------

ECO 4 was read by a reviewer who got only the interface specification's
sections on the coefficients, the link reset in ECO 1 and the lost
coefficient word, the re-lock sequence of the integration notes, the plan's
section *ECO 4* and the RTL patches, and who worked through a link reset in
each state of the transfer, a local reset during it, both resets, power-up,
scan shift, false indications in normal runs and the unused spares' tied
inputs. The last three rows came from writing the coefficient-loss test from
the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-49
     - The link reset is asserted asynchronously. The mark's D input was
       held first by the bridge's state and then, in the reset, by the
       missing status; the two come from different flops on different
       paths, so D could dip for up to about 1 ns, and a clock edge in the
       dip dropped the mark, so a lost word went unshown.
     - serious
     - The reset itself holds the mark, entering the OAI21 next to the flop
       from the active-high root of the link reset tree, which lies on the
       reset path of every register that the mark reads.
     - ``make eco4-reset-race`` and ``make eco4-final-reset-race``: the reset
       term is first by 1.40 / 1.88 ns (slow) and 0.51 / 0.70 ns (fast).
       The check fails with the reset term taken through a state flop.
   * - DR-50
     - A mark that power-up left at random outlived a first status that
       follows a local reset when a transfer was under way at that status,
       so a link reset in the next 11 link cycles set ``COEF_LOST`` with no
       coefficient written.
     - minor
     - The mark drops at a first status that follows a local reset, and the
       bridge's state holds the mark only after the first status.
     - The ``stale_mark`` cases of ``tests/eco4_coef_lost`` (the mark forced
       at power-up, the local reset held past the lock with two register
       writes, a link reset 0 to 40 cycles after the local release). They
       fail at 16 cycles with the third map's logic.
   * - DR-51
     - The specification put the local-reset exception on the status
       reaching the control unit, not leaving the local side, and said that
       a loss stays shown however often the link drops, which a local reset
       in one of the re-locks ends.
     - minor
     - The specification gives the rule as the first status after the link
       reset being the first since a local reset, lists the orders of
       resets that lead to it, and says that ``LOCAL_STATUS`` bit 18 shows
       every such case.
     - The ``local_during_relock``, ``local_at_release``, ``both_resets``,
       ``local_after_set`` and ``second_reset`` cases of
       ``tests/eco4_coef_lost``.
   * - DR-52
     - The re-lock sequence said that ``COEF_LOST`` at 0 means that no word
       was lost, which is false after any local reset in the re-lock.
     - minor
     - The sequence reads ``LOCAL_STATUS`` bit 18 first and writes all 64
       phases when it is 0.
     - The ``both_resets`` and ``local_at_release`` cases, which read bit 18
       at 0 with ``COEF_LOST`` at 0.
   * - DR-53
     - A ``COEF_HI`` packet not executed before the link drops is lost
       without the bit, and the texts read as covering software's last
       writes.
     - minor
     - The specification and the sequence say that only executed writes
       count, and tell you to send again every write sent after the last
       read whose return arrived.
     - The sweeps' offsets before the execution, at which the word is lost
       and the bit must stay 0.
   * - DR-54
     - The multiplexer puts ``sticky[7]``, which is on no chain, onto bit 7
       of the scanned return FIFO, so earlier test patterns no longer hold,
       and scan tests none of the new cells.
     - minor
     - The plan says so, and that patterns must be made again for each
       ECO 4 netlist with both flops unknown (as DR-38). The block has no
       pattern generation, so none were made.
     - The scan shift run on both ECO 4 layouts, which shows the chains
       unchanged. Pattern generation is open.
   * - DR-55
     - The plan named no equivalence check of the ECO netlists against the
       patched RTL, on which the state encoding, the D pins' next state and
       the loads of read data bit 7 rest.
     - note
     - The sign-off command's equiv and rtl checks compare each routed
       ECO 4 netlist with the patched RTL.
     - SIGNOFF at ``cpri_dfr_eco4`` and ``cpri_dfr_final_eco4`` (equiv and
       rtl).
   * - DR-56
     - The slack table left out the crossing from ``fresh`` into the two
       flops, the ``STICKY`` write path to the mark and recovery and removal
       at the new reset pin.
     - note
     - Rows added from the routed layouts.
     - The plan's slack table and the sign-off command's slack check.
   * - DR-57
     - The specification did not say what a link reset that begins shortly
       after a local reset does: the first status after it is still the
       first since the local reset, so the bit stays 0.
     - minor
     - The specification lists this order of resets.
     - The waiting-word sweep of ``tests/eco4_coef_lost``, which moves the
       link reset from 4 cycles before the local release to 40 after it.
   * - DR-58
     - The specification gave about 20 link cycles for a word outstanding;
       the test measured 11.
     - note
     - Corrected to 11.
     - The one-word sweeps.
   * - DR-59
     - ``COEF_LO`` was said to be held until the matching ``COEF_HI``; any
       ``COEF_HI`` takes it.
     - note
     - The register table says so.
     - The two-word sweeps, which rely on it.
