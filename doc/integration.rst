Integration notes
=================

``cpri_dfr`` is one flat hard block of 2410.5 x 1607 um in IHP SG13G2. It takes
the CPRI downlink from the SerDes on its west edge, returns register reads to
the uplink framer on its north edge and hands time-aligned samples to the
up-converter on its east edge. The frame strobe, the local clock and the test
controls enter on the south edge. Functions, registers and the rules of each
port are in the interface specification. This page covers what you need to
place the block in the chip, time it and test it.

Ports
-----

West and east pins are on Metal3, north and south pins on Metal2. Positions
are die coordinates of the block, and each group is spread evenly over its
range in the order listed.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Position (um, approximate)
     - Clock
   * - ``lnk_clk``
     - west
     - y 1571
     -
   * - ``lnk_rst_n``
     - west
     - y 1552
     - asynchronous
   * - ``lnk_data[0:63]``, then ``lnk_kflag[0:7]``
     - west
     - y 488 to 1434
     - ``lnk_clk``
   * - ``scan_in[k]``, ``scan_out[k]`` for k 0 to 6, in pairs
     - west
     - y 140 to 409
     - ``lnk_clk``
   * - ``ulk_rd_data[0:31]``, ``ulk_rd_valid``, ``ulk_rd_ready``,
       ``ulk_hf_strobe``, ``ulk_lof``
     - north
     - x 55 to 395
     - ``lnk_clk``
   * - ``smp_valid``, ``smp_sof``, ``smp_slot``, ``smp_i0``, ``smp_q0``,
       ``smp_i1``, ``smp_q1``
     - east
     - y 603 to 1003
     - ``loc_clk``
   * - ``loc_clk``
     - south
     - x 35
     -
   * - ``loc_rst_n``
     - south
     - x 55
     - asynchronous
   * - ``scan_en``, ``scan_mode``, then ``scan_in[k]``, ``scan_out[k]`` for k 7
       to 15, in pairs
     - south
     - x 535 to 1021
     - ``loc_clk`` (chains)
   * - ``frm_strobe``
     - south
     - x 2165
     - ``loc_clk``

Clocks and resets
-----------------

``lnk_clk`` is the SerDes recovered clock and ``loc_clk`` the radio PLL's
clock, both 122.88 MHz and asynchronous to each other. Inside the block each
clock reaches its registers and macro clock pins with an insertion delay of
at most 3.0 ns and a skew of at most 0.6 ns, at both corners. You balance the
neighbours' clocks against that insertion delay.

Each reset is active low, asserts asynchronously and is released inside the
block on the second edge of its own clock. While ``scan_mode`` is 1 the reset
ports reach the flops directly. Either reset can be applied alone, and the
other domain carries on. The interface specification (section *Resets of one
domain*) gives the full rules.

.. list-table::
   :header-rows: 1

   * - Reset
     - What you see
   * - ``lnk_rst_n`` alone
     - ``ulk_lof`` is 1 and ``ulk_rd_valid`` is 0, link registers and the
       slot maps return to their reset values, and ``smp_valid`` falls
       because every write-valid flag drops. Samples return at the first
       frame point after the link has locked again.
   * - ``loc_rst_n`` alone
     - ``smp_valid`` is 0 and the loop is cleared. The link side carries on,
       sends every local register again when the reset ends and sets
       ``LOCAL_RESET_SEEN``. Samples return at the next frame point after
       all 64 coefficient phases have been written again, so the software
       must reload the coefficients after every local reset, as after
       power-up (``LOCAL_STATUS`` bit 18 shows when the load is complete).

Timing at the ports
-------------------

The port delays below are the specification's. They are counted from the
mean clock arrival at the block's own port registers, so the time left inside
the block does not depend on its insertion delay. Every input is driven by
``sg13g2_buf_4`` and every output drives 30 fF. The left-over figure is the
period less the outside delay and the 0.25 ns setup uncertainty, and it must
hold the path inside the block with its register setup and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside delay (ns)
     - Left inside (ns)
   * - ``lnk_data``, ``lnk_kflag``
     - west
     - input 2.9
     - 4.99
   * - ``ulk_rd_ready``, ``ulk_hf_strobe``
     - north
     - input 3.3
     - 4.59
   * - ``ulk_rd_data``, ``ulk_rd_valid``, ``ulk_lof``
     - north
     - output 3.7
     - 4.19
   * - ``smp_*``
     - east
     - output 4.1
     - 3.79
   * - ``frm_strobe``
     - south
     - input 3.3
     - 4.59
   * - ``scan_*``, and every port in ``shift``
     - any
     - 40% of the period
     - 60% of the period less 0.25

Hold is checked with 0 ns of outside delay and 50 ps of uncertainty. The
reset ports are not budgeted. Their delay into the block is bounded to 8.0 ns
and their removal is not timed, so you must release each reset long enough
before traffic for its synchronizer to settle.

Constraints
-----------

The block is timed in two modes, function and scan shift. The flow and
sign-off read ``constraints/cpri_dfr_func.sdc`` and
``constraints/cpri_dfr_shift.sdc``. Their port budgets count from the mean
clock arrival at the registers, which the sign-off command's helper measures
on the layout, so these files do not read without it.

You time the block with the hand-off constraints instead, which read in any
plain timing session. ``make handoff`` and ``make final-handoff`` write them
into each revision's views, from that revision's own netlist and SPEF, one
file for each mode and corner. You load each corner's Liberty, parasitics and
constraints together.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty of cells and memories
     - Parasitics
     - Constraints
   * - slow
     - ``slow_1p08V_125C``
     - ``cpri_dfr_slow.spef``
     - ``cpri_dfr_func_slow.sdc``, ``cpri_dfr_shift_slow.sdc``
   * - typical
     - ``typ_1p20V_25C``
     - ``cpri_dfr_typ.spef``
     - ``cpri_dfr_func_typ.sdc``, ``cpri_dfr_shift_typ.sdc``
   * - fast
     - ``fast_1p32V_m40C`` (memories ``fast_1p32V_m55C``)
     - ``cpri_dfr_fast.spef``
     - ``cpri_dfr_func_fast.sdc``, ``cpri_dfr_shift_fast.sdc``

Each SPEF holds the parasitics that sign-off timed with. Capacitance is
extracted with the flow's rules and scaled by 1.12 at the slow corner and by
0.88 at the fast corner, and resistance is nominal. On these files the
project's constraints give the sign-off slacks of both revisions within
0.001 ps, for example setup +0.657 ns at the slow corner and hold +0.030 ns
at the fast corner on the base.

A hand-off file keeps the project's clocks, uncertainty, derates, drivers,
loads, case analysis and exceptions, each exception with its reason, and the
port budgets as typed (input 2.9 ns on ``lnk_data``, for example). It always
propagates the clocks. Every port delay names, with ``-reference_pin``, the
clock pin of the register whose arrival is nearest the mean of its clock at
that corner. This is the register that sign-off counts from, and your timer
adds its early arrival to ``-min`` and its late arrival to ``-max``. A comment
in the file gives the mean and the register's arrivals.

Use the file of the corner that you time. The register nearest the mean is a
different one at each corner, and no single register comes within 1 ps of the
mean at all three (the best one for ``loc_clk`` on the base is 2.1 ps off at
the typical corner). Read at the fast corner, the base's slow file misjudges
380 endpoints by up to 3.7 ps. The two revisions have clock trees of their
own, so each has its own files.

``constraints/handoff/generate.tcl`` writes the files. It reads the project's
file with the helper in OpenROAD, with the kit's LEF views loaded, because
only there does the helper leave the memories out of the mean, as it does at
sign-off. The hand-off then checks every file on the netlist, SPEF and
Liberty of its corner and stops when one fails. First,
``scripts/handoff_check_sdc.tcl`` reads the file in a plain session and fails
when:

* the file does not read, or sources another file,
* an object matches nothing, or any other warning is given while the file is
  read,
* an input port starts no timed setup path, or an output port ends no timed
  setup or hold path, unless the file makes the port a clock source or holds
  it by case analysis (a supply port, where the netlist has one, must be held
  that way too),
* ``check_setup`` finds an unconstrained endpoint.

The reset ports count as timed through their ``set_max_delay``. Hold is not
asked of inputs, because the reset ports are left out of hold on purpose.
Then ``constraints/handoff/compare.tcl`` times every endpoint under the file,
also in a plain session, and compares each setup, hold, recovery and removal
slack with that of the project's file under the helper. It fails when any of
them differs by more than 1 ps, or when one file times an endpoint that the
other does not.

Both revisions pass in both modes at every corner. No slack differs, so each
worst slack below is that of the project's file and of the hand-off file
alike.

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - Corner
     - Slacks compared
     - Worst setup (ns)
     - Worst hold (ns)
   * - base
     - function
     - slow
     - 34,288
     - 0.6568
     - 0.1921
   * - base
     - function
     - typical
     - 34,288
     - 2.9131
     - 0.0911
   * - base
     - function
     - fast
     - 34,288
     - 3.4365
     - 0.0304
   * - base
     - shift
     - slow
     - 31,290
     - 2.1049
     - 0.1921
   * - base
     - shift
     - typical
     - 31,290
     - 4.4282
     - 0.0911
   * - base
     - shift
     - fast
     - 31,290
     - 5.7195
     - 0.0305
   * - final
     - function
     - slow
     - 35,940
     - 0.5513
     - 0.1386
   * - final
     - function
     - typical
     - 35,940
     - 2.9961
     - 0.0893
   * - final
     - function
     - fast
     - 35,940
     - 3.4701
     - 0.0530
   * - final
     - shift
     - slow
     - 32,808
     - 1.1891
     - 0.1386
   * - final
     - shift
     - typical
     - 32,808
     - 3.8715
     - 0.0893
   * - final
     - shift
     - fast
     - 32,808
     - 5.3714
     - 0.0531

To check a file yourself, give the corner's Liberty files in ``LINK_LIBS``:

.. code-block:: sh

   LINK_LIBS="$FAST_LIBS" NETLIST=cpri_dfr.v SPEF=cpri_dfr_fast.spef \
     SDC=cpri_dfr_func_fast.sdc DESIGN_NAME=cpri_dfr \
     sta -no_splash -threads 1 -exit scripts/handoff_check_sdc.tcl

Each kind of fault was seen to fail the check once, on a copy of a hand-off
file of the base read at the fast corner, and the comparison was seen to fail
on files of the wrong corner, the wrong revision and fixed port delays:

.. list-table::
   :header-rows: 1

   * - File
     - Failed lines
   * - ``scan_mode`` misspelt in its ``set_case_analysis``
     - ``sdc/objects``, port ``scan_mdoe`` not found
   * - reference register of ``lnk_clk`` misspelt
     - ``sdc/reads``, pin not found
   * - both delays of ``frm_strobe`` removed
     - ``ports/inputs`` (``frm_strobe``) and ``endpoints``
       (``u_loc.u_rd_ctrl.strobe_q``)
   * - ``ulk_lof`` left out of the uplink outputs, in ``shift``
     - ``ports/outputs`` (``ulk_lof`` for setup and hold) and ``endpoints``
   * - ``set_max_delay`` misspelt
     - ``sdc/reads``, invalid command name
   * - a false path from the output ``smp_valid``
     - ``sdc/warnings``, not a valid start point
   * - the project's own ``cpri_dfr_func.sdc``
     - ``sdc/stands_alone`` and ``sdc/reads``, sources the helper
   * - the base's slow file compared at the fast corner
     - 380 slacks differ, by up to 3.7 ps
   * - the base's slow file compared on the final revision
     - 536 slacks differ, by up to 15.8 ps
   * - port delays with the slow arrival added as fixed numbers, compared at
       the fast corner
     - 554 slacks differ, by up to 1.43 ns (output hold on ``ulk_*`` reads
       -1.08 ns)

Power
-----

The block has no ring. Its supply pins are the VDD and VSS stripes on
TopMetal1, 4.0 um wide, running north to south over the whole core with one
pair every 75.6 um, the first offset 20 um from the core edge. Signals use
Metal1 to Metal5, so TopMetal2 over the block is free for the chip's
straps.

You feed the block where your TopMetal2 straps cross its TopMetal1 stripes.
The block's static IR drop, at most 3% of the supply per rail, is computed
with the feed at those crossings. It is the block's share only, so the drop
in your own TopMetal2 and above must come out of the chip's budget on top of
it.

Scan
----

Every flop is a scan flop on one of sixteen chains. The chains never cross a
clock domain, and no chain starts or ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Pins
   * - 0 to 6
     - ``lnk_clk``
     - ``scan_in[0:6]``, ``scan_out[0:6]``, west edge
   * - 7 to 15
     - ``loc_clk``
     - ``scan_in[7:15]``, ``scan_out[7:15]``, south edge

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - function
     - 0
     - 0
     - 122.88 MHz
   * - shift
     - 1
     - 1
     - both at 25 MHz from the tester

In shift, ``scan_en`` also opens every clock gate and ``scan_mode`` passes
the reset ports straight to the flops. Both must be 0 in function. There is
no clock mux in the block, so your tester drives ``lnk_clk`` and ``loc_clk``
at their ports.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from the routed
databases. The base and final revisions have the same outline, pins, macro
placement and grid, so one floorplan serves both.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/handoff/base/`` and ``build/handoff/final/``
   * - layout
     - ``cpri_dfr.gds``
   * - abstract
     - ``cpri_dfr.lef``
   * - timing models, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
     - ``cpri_dfr_slow.lib``, ``cpri_dfr_typ.lib``, ``cpri_dfr_fast.lib``
   * - netlist, without fill cells
     - ``cpri_dfr.v``
   * - parasitics per corner
     - ``cpri_dfr_slow.spef``, ``cpri_dfr_typ.spef``, ``cpri_dfr_fast.spef``
   * - constraints, function and shift
     - ``cpri_dfr_func.sdc``, ``cpri_dfr_shift.sdc``
   * - checksums and origin of each file
     - ``manifest.txt``

``make handoff`` writes the base's views and ``make final-handoff`` the final
revision's. Each timing model is written in a session with only its corner
loaded, so the fast model carries the fast clock-to-output. The ten SRAM
macros come from the PDK, and their GDS is merged into the block's. The
constraint files are the hand-off files described under Constraints, which
read without the sign-off command's helper.

Antennas
--------

The abstract gives your router and antenna checker the block's side of every
signal pin's net, in the same form as the kit's cell and SRAM views. An input
pin gives the gate area that its net reaches inside the block
(``ANTENNAGATEAREA``, under ``ANTENNAMODEL OXIDE1``, the kit's only model).
An output pin gives the diffusion area of its driver (``ANTENNADIFFAREA``).
Where an antenna diode (``sg13g2_antennanp``) sits on a pin's net, its
diffusion area is included in that pin's ``ANTENNADIFFAREA``, on inputs as
well. Each pin also gives the metal and cut areas of its net inside the block
and the largest ratios reached there (``ANTENNAPARTIAL*`` and
``ANTENNAMAX*CAR``), so that your checker can add your wiring to them. Every
area is stated on one of the routing layers that the pin's net uses inside
the block.

``make handoff`` and ``make final-handoff`` check the gate and diffusion areas
against the routed DEF. For each pin they add up the gate areas of the cell
input pins on its net and the diffusion areas of its driver and diodes, as the
kit's cell views give them. The hand-off stops when a pin lacks an area that
the DEF calls for, when an area differs from the sum by more than
0.000001 um\ :sup:`2`, when an area names a layer that its net does not
use, or when a gate area does not follow ``ANTENNAMODEL OXIDE1``.

Latency
-------

The write latency is 7 link cycles in both revisions and in every K28.5 lane.
It counts from the ``lnk_clk`` edge that samples a sample's last byte at
``lnk_data`` to the write edge of its delay buffer.

The read latency ``L`` is 8 local cycles in the base revision and 10 in the
final revision, the same for every carrier. A sample that is read from its
buffer at edge ``R`` is on the ``smp_*`` ports in the cycle after edge
``R + L``. Register ``ID`` tells you which revision you have, in bits
[15:8] (1 base, 2 final). For example, after an alignment at frame point
``P`` the first samples of the frame, marked by ``smp_sof``, are read at
``P + 4`` and so appear after edge ``P + 12`` in the base revision and after
``P + 14`` in the final revision.

Between the two, a sample waits in its delay buffer. That wait is not fixed,
because it follows the two clocks. You set it with ``READ_OFFSET``, and the
reference fill in ``LOCAL_STATUS[9:0]`` shows it in samples of 32.55 ns
(one sample period at 30.72 Msps). The testbench prints the read latency of
every carrier in each run as ``FIGURE read_latency_cycles``.
