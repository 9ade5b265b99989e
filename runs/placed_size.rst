Placed size by cause
====================

The routed layouts of commit e80f2a8 held 41,055 placed cells (base) and
44,582 (final), against the customer's estimate of about 31,500 and 34,000.
Synthesis is near the estimate, so ``make count-cells`` was written to sort
each routed layout's cells by origin. It traces the clock, ``scan_en`` and
``scan_mode`` trees from their ports, follows hold cells to the pins they
serve, and takes the other layout cells by the name prefix that each step
gives them. Its totals equal sign-off's ``placed_cells`` (fill, macros and
taps excluded; the kit has no taps). It fails when a cell fits no class,
and was seen to fail on a DEF with one buffer renamed, a missing or empty
netlist, and the other revision's netlist.

Two classes were larger than their cause
----------------------------------------

**Tie cells.** The placement hook shares tie cells up to eight loads each,
which left 1,091 on the base. The tree builder then gave every tied SRAM
pin its own tie cell again::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1960,
    moved 0, removed 0 buffers behind them.

The tied SRAM pins are the byte masks, the BIST inputs and the unused port-B
data inputs, about 2,000 pins. The hook now holds the shared tie cells and
their nets, and the tree builder leaves them::

    [WARNING RSZ-9918] 474 constant output(s), such as
    g_buf\[0\].u_buf.u_mem.u_ram_17/L_LO, hold too many pins or too much wire
    and were left so.

Detailed routing then took about 4 minutes instead of a few seconds, with a
few violations left over four more iterations around the SRAM pin rows,
and ended with none. DRC and LVS at sign-off are clean.

**The scan enable tree.** Timing-driven placement buffered ``scan_en`` into a
chain-like tree of 1,232 cells on 27 levels, 824 of them ``buf_1`` and 405
inverters in pairs, with 5.5 loads a cell. The scan stitching hook now
builds the tree itself: it groups the 6,828 enable pins eight to a buffer
along the chain order, then the buffers eight to a parent, and holds the
tree against later repair. That gives 978 buffers on five levels
(1 2 14 107 854). ``scan_en`` is held constant in both modes, so the tree
has no timing to meet, and sign-off's slew, capacitance and fanout checks
pass.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Base, e80f2a8
     - Base, closure
     - Final, e80f2a8
     - Final, closure
   * - synthesized logic and flops
     - 30,434
     - 30,388
     - 33,047
     - 33,060
   * - clock trees, ``lnk_clk`` and ``loc_clk``
     - 702 and 669
     - 662 and 689
     - 621 and 1,021
     - 618 and 703
   * - ``scan_en`` tree
     - 1,232
     - 978
     - 1,271
     - 1,031
   * - ``scan_mode`` tree
     - 16
     - 18
     - 18
     - 20
   * - hold cells, SRAM inputs and others
     - 686 and 171
     - 792 and 232
     - 722 and 168
     - 848 and 197
   * - timing-driven placement and setup repair, buffers
     - 3,417
     - 3,320
     - 3,645
     - 3,562
   * - setup repair, logic rebuilt
     - 83
     - 117
     - 237
     - 215
   * - slew, capacitance and fanout repair
     - 367
     - 391
     - 512
     - 540
   * - port buffers
     - 207
     - 211
     - 208
     - 210
   * - tie cells
     - 3,051
     - 1,076
     - 3,068
     - 1,112
   * - antenna diodes
     - 20
     - 16
     - 44
     - 38
   * - placed total
     - 41,055
     - 38,890
     - 44,582
     - 42,154

The hold cells grew by about 170 on the base, because the placement
changed; hold at the fast corner rose from +0.030 to +0.036 ns on the base.

Left for later area recovery
----------------------------

* The buffers of timing-driven placement, about 3,300 on each revision,
  placed before the tree is built on nets that later steps find long or
  heavily loaded. With +0.6 ns of setup slack many may be removable.
* The ``scan_mode`` tree is 18 buffers in a row for two sinks, a long wire
  from its port repaired for slew.
* Hold cells are chained, up to four deep, on the memories' inputs (345 of
  1,024 driven by another hold cell on the base). Slower single cells would
  serve with fewer instances.
