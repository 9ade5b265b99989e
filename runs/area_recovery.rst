Area recovery for release 1.1
=============================

Release 1.0 (commit c39ec4f) placed 38,890 cells on the base and 42,154 on
the final revision. Release 1.1 was to bring them under 35,500 and 38,800
without changing the RTL, the outline, the pins, the macro placement or the
grid. The layouts of commit e0b4304 place 38,412 and 41,846 cells. Both goals
are missed, and they stay open in ``signoff/pending``. The fanout limit of
the library, the buffer that sign-off asks for at each port and the
memories' hold times already need more cells than the goals allow, as the
last section shows.

Every figure below comes from ``make count-cells`` and ``make buffer-nets``
on the routed layouts, and slacks from the flow's routed timing stage, which
reads sign-off's parasitics. Most runs were judged at global route, and each
is a row in the runs table.

Cells by class
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Base 1.0
     - Base 1.1
     - Final 1.0
     - Final 1.1
     - What the cells serve
   * - synthesized logic and flops
     - 30,388
     - 30,351
     - 33,060
     - 33,020
     - the RTL, unchanged
   * - clock trees, ``lnk_clk`` and ``loc_clk``
     - 662 and 689
     - 627 and 667
     - 618 and 703
     - 658 and 696
     - leaves of at most 8 sinks, the fanout limit, under each clock gate
   * - ``scan_en`` tree
     - 978
     - 978
     - 1,031
     - 1,031
     - 6,828 (7,193) enable pins at 8 loads a buffer, the least the fanout
       limit allows; slew 1.37 (1.60) ns of 2.51, delay 3.2 (3.0) ns of 40
   * - ``scan_mode`` tree
     - 18
     - 1
     - 20
     - 3
     - the two reset bypass muxes
   * - hold cells, memory inputs
     - 792
     - 774
     - 848
     - 774
     - about 0.34 ns of hold at the memories' inputs at the fast corner
   * - hold cells, other endpoints
     - 232
     - 230
     - 197
     - 253
     - input ports and short register paths
   * - placement and setup repair, buffers
     - 3,320
     - 3,267
     - 3,562
     - 3,596
     - fanout, slew and capacitance of long or wide nets, and timing
   * - setup repair, logic rebuilt
     - 117
     - 122
     - 215
     - 296
     - setup paths
   * - slew, capacitance and fanout repair
     - 391
     - 390
     - 540
     - 471
     - nets that break a limit after placement
   * - port buffers
     - 211
     - 209
     - 210
     - 209
     - one at each switching port, which sign-off asks for
   * - tie cells
     - 1,076
     - 775
     - 1,112
     - 803
     - 6,192 (6,416) tied pins at 8 loads a tie, the least possible
   * - antenna diodes
     - 16
     - 21
     - 38
     - 36
     - antenna repair after routing
   * - placed total
     - 38,890
     - 38,412
     - 42,154
     - 41,846
     -
   * - cell area (um2)
     - 742,708
     - 740,262
     - 794,887
     - 794,918
     -

Hold now takes fewer cells at each end, and sits higher at the fast corner
(+0.101 ns on the base and +0.100 ns on the final revision in the routed
timing stage, against +0.036 and +0.086 ns at release 1.0). Setup is
+0.482 and +0.688 ns.

What was changed
----------------

**Tie cells.** The placement hook shared ties within 40 um bins, so 476 of
them drove fewer than eight pins. It now splits all tied pins of each
polarity into compact groups of exactly eight, cutting the set in two along
its longer side at a multiple of eight, and puts one tie at each group's
median. The base has 4,394 tie-high pins (3,734 reset pins of flops without a
reset, and the memories' byte masks and delay pins) and 1,798 tie-low pins
(the memories' unused inputs), so 550 and 225 ties are the least the fanout
limit allows. The layout has exactly 775.

**The scan_en tree** was sized by its slew and the shift period, read by
``make scan-enable-report`` on sign-off's slow-corner parasitics of the
clean-checkout run (commit 61936b7). On the base it drives 6,828 scan
enable pins through 978 buffers on five levels, 7.97 loads a net. The worst
slew at an enable pin is 1.370 ns against the library's limit of 2.507 ns,
and the latest enable arrives 3.154 ns after the port, against the 40 ns
shift period (final revision: 7,193 pins, 1,031 buffers, 1.600 ns and
3.015 ns). Slew and period would let each buffer drive more pins, but the
library's fanout limit of 8, which sign-off's electrical check holds every
net to, does not: 854 leaf buffers are the fewest for 6,828 pins, and the
tree above them adds 124. The tree was already at that bound, and was left
as it is.

**The scan_mode tree.** Repair had chained 12 to 18 buffers on the long wire
from the ``scan_mode`` pin to the two reset bypass muxes, to shield their
select inputs from neighbouring wires. No limit asks for that, and the pin is
static in use. The scan control tree builder now gives the net one buffer
and holds it.

**Hold.** The router's repair after routing extracted one model for both
corners, so it read fast-corner hold on nominal capacitance, up to 36 ps
better than sign-off (runs: hold at the fast corner). A second hold pass now
extracts with a copy of the rules whose capacitance is scaled to the fast
corner's 0.88, written by ``scripts/scale_rc_rules.py``. On the base that
extraction's total capacitance is 411.5712 pF, against 411.5715 pF in
sign-off's scaled SPEF. The pass pads only ends under its margin of 0.11 ns,
and pads with delay cells alone. The repair after the tree also pads with
delay cells alone, after setup is repaired. Before, it stacked ``buf_1``
cells behind the delay cells, up to five deep. The margin covers the port
paths, which the router still reads 14 ps better than sign-off, because it
counts their budgets from another register.

The base's hold cells now end on 728 pins. 465 take one cell, 228 take two
and 35 take three. A memory data input needs about 0.34 ns of
hold at the fast corner with sharp edges, and the slowest delay cell
(``dlygate4sd3_1``) gives 0.24 to 0.38 ns there, by slew and load, so an
input that needs more than that gets two.

**Power.** Delay cells draw more internal power than the ``buf_1`` cells
they replace, and with them alone the base drew 52.561 mW on the workload,
over release 1.0's 52.545 mW. After hold repair, the repair after the tree
now gives the spare setup slack back, downsizing cells off the critical
paths. That takes the base to 52.541 mW, its cell area to 740,262 um2 and
its setup slack from +0.717 to +0.482 ns, and it removes 133 cells.

**Clock trees** were left as they were. The tree builder reports that the
leaves are bound by the fanout limit of 8 (LPN-0154), and each clock gate
(95 on the base) needs leaves of its own. The trees hold 1,294 and 1,354
buffers, against 1,351 and 1,321 at release 1.0, only because the
placement under them moved. Insertion and skew stay within 3.0 and 0.6 ns
at every corner (clock report of the clean-checkout sign-off): at the slow
corner the base reads 2.264 and 2.377 ns of insertion and 0.487 and 0.350 ns
of skew on ``lnk_clk`` and ``loc_clk``, and the final revision 1.843 and
2.227 ns, and 0.355 and 0.392 ns. The base's ``lnk_clk`` skew rose from
0.349 ns at release 1.0 and is the figure nearest its limit.

Attempts that did not pay
-------------------------

All were judged on the base at global route against run e2 (ties changed
only), which placed 38,298 cells there with +0.659 ns of setup.

1. **Buffers of placement and repair.** ``make buffer-nets`` traced the
   3,320 buffers of release 1.0 to the nets they sit on. Most serve fanout
   and slew: the two reset trees (2,340 and 758 loads), the coefficient
   registers that drive the lanes' multipliers, ``window_clear`` (515 loads),
   one buffer on each of the 149 read data nets, whose memory output may
   drive only 0.064 pF (about 340 um of wire) and whose nets are 1.4 mm long
   on average, and one on each of the 72 coefficient memory outputs.
   Placement that keeps none of its own buffers (e1) left the limits to the
   repair after placement, which inserted 3,018 buffers in 1,740 nets: 38,950
   cells. Placement without timing (e3) kept synthesis's 653 buffers: 38,976
   cells and +0.335 ns. The router's settings that give spare slack for area
   or leave out its crosstalk cures (e6, e7) gave 38,857 and 38,860 cells.
   Denser placement, 0.75 and 0.85 against 0.62, for shorter wires (e12,
   e13) gave 38,452 and 38,413 cells with more overflow. Synthesis at high
   effort took 422 cells out of the netlist, but the layout needed more
   buffers for it: 39,046 placed cells after routing (e14).
2. **Hold cells by useful skew.** Letting the tree builder spend up to
   0.25 ns of skew (e8) took about 300 hold cells off the memories' inputs,
   but skew at the slow corner rose to 0.529 ns, and with the other changes
   in place the routed base placed 38,789 cells, against 38,639 without it
   (runs A and B). It was not kept. A lower hold margin after the tree (D,
   0.03 ns against 0.1) left more to the repair after routing, which needed
   more cells: 38,766.
3. **Hold cells of one kind.** Padding with delay cells alone (E) took 131
   hold cells off the base and kept setup at +0.717 ns, but raised power
   (above). It was kept, with the power recovery after it (F). The routed
   repair's own recovery of area from slack (P) gained too little and took
   itself back.

What limits the goal
--------------------

A lower bound for the base, from the figures above: 30,351 synthesized cells,
975 for the ``scan_en`` tree, 775 ties, 209 port buffers, about 970 clock
buffers (844 leaves of 8 sinks and their parents), one hold cell on each of
the 728 ends that need one, and the 2,362 buffers that ``make buffer-nets``
estimates the other nets need for fanout and length alone. That is about
36,400 cells, 900 over the goal of 35,500, before any buffer that timing
needs. The same sum for the final revision is about 39,300 against 38,800.
The goals could be met only with fewer or narrower fanouts in the RTL, or
with flops without reset in the library, which IHP SG13G2 does not have.

What was not done
-----------------

* Useful skew was not kept, and no hand-built clock tree was tried again.
  Either would need the skew limit of 0.6 ns checked again at every corner.
* The buffers that timing needs above the estimate (about 1,650 on the base)
  were not removed net by net. The attempts above show that the placer and
  repair put back as many as were taken out.
