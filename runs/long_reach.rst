Long-reach derivative
=====================

Release 2.0 is the long-reach derivative, the levels ``cpri_dfr_lr`` (base)
and ``cpri_dfr_final_lr`` (final revision with the gain), laid out by
``make lr-layout`` and ``make lr-final-layout`` in ``build/lr/flow`` and
``build/lr_final/flow``. Its RTL and bench are release 1.3's with the patches
in ``lr/``, and its layout settings are ``lr/config.mk`` on the block's flow.
The figures below come from the layouts of commit 6171552 in the working
tree, judged by sign-off one level at a time; a clean checkout rebuilt the
same layouts byte for byte and passed ``make signoff-lr`` (runs:
clean-checkout sign-off).

Bench first
-----------

The derivative's bench holds the reference fill at 1008, a delay that needs
more than 512 samples of buffer, and at 16, in its ``reach`` run, which also
applies a link reset alone and a local reset alone with the fill at 1008.
On release 1.3's RTL with the derivative's bench and model, ``reach`` fails
in both revisions (9 errors each). Besides the new ``ID``, the 512-sample
buffer can't reach the fill::

    ERROR at 71095.7 ns: ID reads cdf01103, expected cdf00303 with TAPS from 3 to 5
    ERROR at 166601.6 ns: first slot read at local edge 20461 matches no step and phase of the model
    ERROR at 221616.6 ns: reference fill 496 after three moves towards 1008
    ERROR at 254429.1 ns: reference fill held at 496, expected 1008
    ERROR at 254429.1 ns: only 0 slots and 2 smp_sof checked at a fill of 1008

On the derivative's RTL every run passes, 11 in the base and 12 in the final
revision, in the sign-off bench and again in the simulator with the RTL's
assertions on (``make -C tests/lr_assertions``, 23 runs and the bad-input
run). Lines of ``reach`` in the final revision::

    reference fill held at 1008 with READ_OFFSET 1135
    fill 1008: 1008 slots and 2 smp_sof checked, read latency 10 to 10
    reference fill held at 16 with READ_OFFSET 1263
    fill 16: 1008 slots and 2 smp_sof checked, read latency 10 to 10

The bench has at most twelve runs, so ``reach`` also carries the checks of
release 1.3's ``ref_disable`` run, unchanged. The read gap assertion was
seen to fire on a copy with the prefetch left one edge late
(``tests/lr_assertions/late_prefetch.patch``), 80 times in ``link_fast``::

    ERROR: .../rtl/loc_core.sv:123: [ProcAssertFail] concurrent assertion failed  Scope: cpri_dfr_tb.dut.u_loc.g_read_gap[0].read_gap

The bench's frames are 2048 local cycles, half a buffer turn, so the first
frame point after a reset finds a fill of 496, and ``reach`` leaves out one
strobe after each reset to realign at 1008. Writing that case out showed
that the fill after a reset returns only when ``FRAME_CYCLES`` is a
multiple of 4096, which the specification now says.

Each new bench check was seen to fail on a bad input: the release 1.3 fill
thresholds in the RTL, a threshold off by one, a model that expects the
base's latency, a model that expects stale samples after a re-lock, and an
alignment one buffer turn late.

Mutants ran under the new levels with the sign-off bench: 90% over all
modules and 100% in control logic in both revisions, with three survivors
each (bit 61 of ``coef_data``, which no phase's three taps use, the
unreset first stage of buffer 3's valid synchronizer, and ``running`` in
read control without its reset), of the same kind as release 1.3's.

``READ_OFFSET`` rule
--------------------

The specification's rule for ``READ_OFFSET`` (DR-39) needs frames of whole
buffer turns, so it runs apart from the sign-off bench, in
``tests/lr_offset_rule``. Its patch adds a run to copies of both
revisions' benches, which starts the strobes ``d`` local cycles before the
write of a turn's first sample on carrier 3, writes a trial ``T``, reads
the trial fill from ``LOCAL_STATUS`` and writes ``T + 4 (f - f0)``, with
4096 added for a trial in the turn before. Each case then checks the
result against ``d + 4 f``, ``STICKY``, the fill over the next frames,
``smp_sof`` at ``READ_OFFSET`` plus the latency after each strobe, and that
the slot carrying ``smp_sof`` holds the radio frame's first sample.

.. list-table::
   :header-rows: 1

   * - Case
     - ``d``
     - Trial
     - Trial fill
     - Fill asked
     - ``READ_OFFSET``
     - ``FRAME_CYCLES``
   * - start
     - 40
     - 136
     - 24
     - 512
     - 2088
     - 8192
   * - end
     - 200
     - 4200
     - 1000
     - 16
     - 264
     - 8192
   * - before
     - 40
     - 0
     - 1014
     - 512
     - 2088 (-2008 + 4096)
     - 8192
   * - before_low
     - 1000
     - 0
     - 774
     - 16
     - 1064
     - 8192
   * - before_full
     - 3000
     - 0
     - 274
     - 1008
     - 7032 (2936 + 4096)
     - 8192
   * - first
     - -4000
     - 0
     - 1000
     - 1008
     - 32
     - 8192
   * - far
     - 61000
     - 63000
     - 500
     - 16
     - 61064
     - 65536
   * - top
     - 65400
     - 65480
     - 20
     - 16
     - 65464
     - 69632

All 16 runs passed on the derivative's RTL, eight on each revision, and the
two wrong procedures on the base failed as they must: the rule without the
added 4096 puts ``smp_sof`` one turn early, and a trial one turn after the
write puts it one turn late (``make -C tests/lr_offset_rule``, 18 of 18 in
61 s, in the working tree of commit 0594b8f). From ``before`` on the final
revision and the first wrong procedure::

    trial in the turn before: -2008 + 4096
    computed READ_OFFSET 2088 for a fill of 512, d + 4 f = 2088
    smp_sof after local edge 26677, 2102 edges after its strobe, marks sample 6144 of radio frame 1 (first 6144)
    ERROR at 371095.8 ns: smp_sof after local edge 28659 marks sample 6144, -1024 from sample 7168, the first of radio frame 1
    BENCH FAIL 4 errors in run offset_rule

The test has limits. Its clocks are 3 ppm apart, so the loop always steps
by one and the write never drifts against the strobe grid. The bench takes
``d`` from the link timing and the write latency of 7 link cycles that the
latency test measures, and software that knows the link delay only roughly
is not modelled. It uses one reference carrier, one K28.5 lane and one
seed, the wrong procedures run on the base alone, and after the step
``smp_sof`` is held to within two samples of the frame's first. The links
with no valid value are not simulated. ``make signoff-lr`` and CI run it
too, and the clean-checkout runs recorded for release 2.0 (commits 25c7df4
and 8fc2ae3) came before it.

Trial netlist and outline
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Release 1.3 base / final
   * - synthesized cells, macros included
     - 32,519
     - 35,485
     - 32,787 / 35,740
   * - registers
     - 6,548
     - 6,906
     - 6,734 / 7,092
   * - area after scan replacement, macros included
     - 2,921,223 um2
     - 2,970,428 um2
     -
   * - standard-cell area after scan replacement, ``A``
     - 0.707 mm2
     - 0.756 mm2
     -

The capture registers (256 flops) go and the wider pointers add about 70,
so the derivative has 186 fewer registers. The 54% rule with the final
revision's ``A`` of 0.756 mm2 and 2.214 mm2 of macros asks for a 5.65 mm2
die, over the lock's 5,630,000 um2, so the die is 2904 x 1936 um
(5,622,144 um2) and the final revision fills 54.3% of its core after scan
replacement (design plan, section *Long-reach derivative*).

Layout runs
-----------

Each run below was judged at placement, after the clock tree and routed.
Clock figures are the routed ones, because on this die the placement
parasitics read 0.5 to 1.0 ns more insertion than the routed layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (edges)
     - Routed setup / hold (ns)
     - Routed ``lnk_clk``, ``loc_clk`` insertion / skew (ns)
   * - base 2
     - channels 1 : 2 : 1, clock buffers 600 um apart
     - 1,063
     - +0.416 / +0.105
     - 3.008 / 0.31, 2.55 / 0.39
   * - final F3
     - channels 1 : 2 : 1, 1000 um
     - 12,438
     - -0.387 / +0.096
     - 2.50 / 0.43, 2.61 / 0.44
   * - base 8, final F4
     - channels 1 : 3 : 1
     - 1,072 / 2,908
     - -0.083 / +0.355 (setup), one TopVia1 cut fault each
     -
   * - base 9, final F5
     - south a fifth, north a quarter, 1000 um
     - 614 / 7,758
     - +0.342 / +0.094, +0.595 / +0.100
     - 3.010 / 0.40, 2.23 / 0.36 (base)
   * - base 10
     - the same at 1300 um
     - 604
     - +0.363 / +0.096
     - 2.409 / 0.392, 2.350 / 0.425
   * - base, final as committed
     - spare islands and revision pairs after detailed placement
     - 393 / 4,117 (580 and 8,341 tracks)
     - +0.505 / +0.096, +0.784 / +0.100
     - below

The first split, 1 : 2 : 1, starved the middle channel, where the unpacker
and the write distribution settle between the write stages. A north channel
of a fifth put a Metal5 pair of the channel grid into the upper
back-to-back gap, whose via to TopMetal1 at the column gap broke the
minimum-cut rule, so the north channel keeps a quarter. With buffers 600 um
apart the link clock's routed insertion reached 3.008 ns, over the 3.0 ns
limit; 1300 um takes it to 2.41 to 2.53 ns. A fence on the link logic and
a hand-built trunk for the local clock along the south edge were tried and
dropped: the placer spread the fenced registers over the whole fence (-8.95
ns placed), and the trunk left gated nets unbuilt or, with every gated net
listed, 1.2 to 2.2 ns of skew.

The final revision's global routes still overflow 4,117 edges (445 short of
tracks), at the column gap and in the middle channel, and detailed routing
clears them with no violation. About 1,500 link-side registers (the active
slot map, the shadow map, the return FIFO and the timers) are placed in the
east strip, where their loads are, so the link clock spans the die.

Worst paths of the committed layouts, routed timing of the flow::

    base  setup 0.5051 u_unpack.window_word[1]$_DFF_PP0_/Q -> u_unpack.extract_raw[35]$_DFF_PP0_/D
    base  hold  0.0961 u_ctrl.g_shadow[16].entry[4]$_DFF_PP1_/Q -> u_unpack.map_active[100]$_DFF_PP1_/D
    final setup 0.7839 u_loc.u_rd_ctrl.token_valid[1]$_DFF_PP0_/Q -> u_loc.u_rd_ctrl.rd_addr[64]$_DFFE_PP_/D
    final hold  0.1005 u_cfg.cfg_gain[16]$_DFF_P_/Q -> u_ctrl.g_gain[2].value[3]$_DFF_PP0_/SCD

Read path
---------

The design plan budgets the read from a buffer over two cycles, 6.93 ns
left for wire and the multiplexer at the slow corner. ``make lr-read-path``
and ``make lr-final-read-path`` time the paths from the buffers alone::

    base  setup 3.6767 g_buf[2].u_buf.u_mem.u_ram/B_DOUT[15] -> u_loc.g_lane[0].u_lane.operand[15]$_DFF_P_/D
    final setup 2.8953 g_buf[2].u_buf.u_mem.u_ram/B_DOUT[10] -> u_loc.g_lane[0].u_lane.operand[10]$_DFF_P_/D
    base  hold  2.4707 g_buf[1].u_buf.u_mem.u_ram/B_DOUT[31] -> u_loc.g_lane[0].u_lane.g_window[1].taps[31]$_DFF_P_/D
    final hold  2.4647

Clocks, power and grid
----------------------

The project's clock report on sign-off's parasitics (``scripts/clock_report.sh``):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Base insertion / skew (ns)
     - Final insertion / skew (ns)
   * - ``lnk_clk``, slow
     - 2.533 / 0.457
     - 2.423 / 0.479
   * - ``loc_clk``, slow
     - 2.449 / 0.489
     - 2.289 / 0.349
   * - ``lnk_clk``, fast
     - 1.101 / 0.189
     - 1.074 / 0.253
   * - ``loc_clk``, fast
     - 1.030 / 0.139
     - 1.035 / 0.148

Sign-off gives power on the workload and the static IR drop from the chip's
TopMetal2 straps (``signoff/feed_points_lr.toml``, 494 VDD and 456 VSS feed
points written from the base's routed DEF):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Release 1.3 base / final
   * - power
     - 52.178 mW
     - 55.420 mW
     - 52.636 / 55.417 mW
   * - IR drop
     - 0.057%
     - 0.064%
     - 0.051% / 0.080%
   * - placed cells, fill excluded
     - 40,618
     - 43,607
     - 39,799 / 43,462

Spare islands
-------------

The placement hook (``lr/spares.tcl``) places release 1.3's mix in islands
chosen from the placed registers with a cover of 130 um, and each revision
pair beside its loads. The floorplan and scan check measures the reach on
the routed layout against the plan's 200 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - islands, with the larger gates
     - 120 (34)
     - 127 (29)
   * - islands serving ``lnk_clk`` / ``loc_clk``
     - 61 / 59
     - 55 / 72
   * - islands by region: link, write, control, read, lanes
     - 11, 29, 20, 23, 37
     - 13, 28, 25, 20, 41
   * - spare cells, tie cells
     - 650, 394
     - 653, 410
   * - farthest register from a spare flop of its clock
     - 144.7 um (``lnk_clk``), 194.3 um (``loc_clk``)
     - 153.0 um, 135.7 um
   * - revision field in the wiring
     - 0x03
     - 0x04

At release 1.3's cover of 150 um one ``loc_clk`` register of the base lay
210.7 um from its spare flop, because the flop landed off its island's
centre in dense logic, so the cover is 130 um. Islands serve one clock
each, since a joined centre of two places could lie beyond the cover of
both.

Revision compare
----------------

``make lr-compare`` compares the two routed databases: the ten macros at the
same places and orientations, and every Metal5 and TopMetal1 supply shape
and via equal (``revision compare: PASS``). Sign-off's ``frozen`` check of
the final revision keeps the base's pins, pin order and outline.

Sign-off
--------

Both levels were judged by full sign-off runs with ``--record`` on the
layouts of commit 6171552 in the working tree, one at a time, which wrote
their figures into ``runs/signoff.csv``. An earlier full run of the base
passed every check but ``record``, which had no row yet, and ``lock``, which
had read a locked test while it was being edited.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/cpri_dfr_final_lr.toml --record``
     - SIGNOFF PASS, 30 passed, ``frozen`` 4 of 4
     - 26 min 32 s
   * - ``signoff run signoff/cpri_dfr_lr.toml --record``
     - SIGNOFF PASS, 29 passed
     - 26 min 41 s

The last lines::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpri_dfr_final_lr: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cpri_dfr_lr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks of both levels passed on the same layouts: the
floorplan and scan check (24 verdicts each, ``spare_reach`` and
``revision_cells`` among them), the clock report above, the revision
compare, and the write latency on the derivative's RTL (7 or 8 link cycles
in each lane). The kit's extra DRC rules are run apart (runs: DRC with the
kit's extra rules).

Release runs
------------

``signoff run --release`` was run on both derivative levels, one at a time,
on layouts that ``make lr-layout`` and ``make lr-final-layout`` rebuilt from
commit 8fc2ae3 in an empty build folder (8 threads, 3 min 22 s and 4 min 17
s). Their DEFs equal those of the sign-off runs above byte for byte, since
commit 8fc2ae3 has the design files of commit 6171552. A fresh clone of the
same commit was building every layout of releases 1.0 to 2.0 beside them.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``signoff run signoff/cpri_dfr_lr.toml --release``
     - SIGNOFF PASS, 30 passed, ``record`` 22 of 22, ``goals`` 6 of 6
     - 17 min 50 s
   * - ``signoff run signoff/cpri_dfr_final_lr.toml --release``
     - SIGNOFF PASS, 31 passed, ``record`` 22 of 22, ``goals`` 6 of 6
     - 18 min 56 s

The last lines::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cpri_dfr_lr: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cpri_dfr_final_lr: 31 passed; not applicable: rebuilt, levels, faults

Both runs read the figures of the run record: setup +0.505 / +0.784 ns,
hold +0.096 / +0.100 ns, power 52.178 / 55.420 mW, read latency 8 / 10
local cycles with no spread. The release runs do not run the kit's extra
DRC rules (over 10,000 cells); they were run apart on the same layouts
(runs: DRC with the kit's extra rules). Each run kept the three mutants
that survive in both revisions, none of them in the derivative's changes
(bench first, above).
