CPRI IQ deframer design plan
============================

``cpri_dfr`` terminates the chip's only CPRI downlink at line rate option 7
(7864.32 Mbit/s). The SerDes decodes the link into 64 bits and eight
K-character flags per cycle of the 122.88 MHz recovered clock ``lnk_clk``. The
block finds the hyperframe, decodes configuration packets from the
vendor-specific control words, unpacks and decompresses the IQ samples of
eight antenna-carriers, holds each carrier in a two-port delay buffer and
reads them out on the radio PLL's ``loc_clk`` through a three-tap resampler
that follows the link's rate. The up-converter receives two complex samples
per local cycle, aligned to the 10 ms frame strobe. The ports and registers
are specified in the interface specification. Release 2.0, the long-reach
derivative with 1024-sample delay buffers, is planned in section
*Long-reach derivative*, and the figures elsewhere in this plan are the
block's.

Link format
-----------

Byte ``i`` of ``lnk_data`` is lane ``i``, and lane 0 comes first in time, so
the byte stream numbers byte ``8t + i`` for lane ``i`` of link cycle ``t``. A
hyperframe starts at a byte that holds K28.5 (0xBC with its K flag). The
lane of that byte is the K28.5 lane ``L``. Basic frame ``X`` (0 to 255) of the
hyperframe starts 256 X bytes after it, and a basic frame is 256 bytes, or
32 link cycles. Bytes 0 to 15 of a basic frame are its control word, and
bytes 16 to 255 are its IQ area.

Within a basic frame, bit ``p`` is bit ``p mod 8`` of byte ``p div 8``. A
field of ``w`` bits at bit ``p`` takes bits ``p`` to ``p + w - 1``, with bit
``p`` as its least significant bit.

Containers and slot map
^^^^^^^^^^^^^^^^^^^^^^^

Each carrier's container per basic frame is a 4-bit exponent and eight complex
samples of two 9-bit two's complement mantissas.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits of the basic frame
   * - exponent of carrier ``c``
     - ``128 + 4c`` to ``131 + 4c``
   * - sample slot ``k`` (0 to 63)
     - ``160 + 18k`` to ``177 + 18k``; bits [8:0] I, bits [17:9] Q
   * - unused
     - 1312 to 2047

The slot map gives each sample slot a carrier and an index (0 to 7) in that
carrier's container. The decompressed sample is the mantissa shifted left by
the exponent, with exponents above 7 taken as 7, which always fits 16 bits.
The sample is written to its carrier's buffer at address ``8 (X mod 64) +
index``. A radio frame holds 150 x 256 x 8 = 307,200 samples per carrier, a
whole number of 512-sample buffer turns, so its first sample lands on address
0. A sample completes in the link cycle that delivers its last bit; with the
K28.5 lane included that is cycle ``(L + (177 + 18k) div 8) div 8`` of the
basic frame. Up to four slots complete in one cycle, and slots complete in
cycles 2 to 21.

The K28.5 lane moves every slot's end by up to 7 bytes, so two slots of one
carrier that end in different cycles in one lane can end in the same cycle in
another. Each buffer has one write port, so each carrier's write stage has a
one-sample wait register. In every cycle it writes the waiting sample if
there is one, and otherwise the new sample of the lowest slot. The next
sample of that carrier waits, and any further one is dropped and sets
``MAP_CONFLICT``. A run of ``n`` cycles in any lane spans at most ``n + 1``
cycles of lane 0, so a map in which no two slots of one carrier complete in
the same cycle with K28.5 in lane 0 never loses a sample in any lane. A
sample that waits is written one link cycle later than the others.

Each write stage also notes which of the eight addresses of the current basic
frame received a sample. After every sample of the frame has been written,
address ``8 (X mod 64) + i`` of every buffer that received no sample of index
``i`` is written with 0, with the timing of a slot that completes in cycle
``23 + i``. A carrier that the active map leaves out, or an index that it
leaves out, therefore reads 0 once the read side reaches that basic frame,
and never replays old samples. The write is 7 samples or less behind the
write pointer, so it lands before any read while the fill is normal. Nothing
is written while the aligner is not locked.

The unpacker works from an active copy of the slot map. A swap request is
tagged with the basic frame in which it is first seen, and the shadow map is
copied into the active map at word 2 of a later basic frame, which is the
first word of its IQ area. The copy only happens while the aligner is locked.

Configuration packets
^^^^^^^^^^^^^^^^^^^^^

The control word of basic frame ``X`` belongs to subchannel ``X mod 64``.
Subchannels 16 to 63 are vendor-specific here (no Ethernet channel), so 192
control words per hyperframe can each carry one packet in their first nine
bytes. Multi-byte fields are sent most significant byte first.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - type: 0x00 none, 0x01 write, 0x02 read
   * - 1 to 2
     - address
   * - 3 to 6
     - data (ignored for a read)
   * - 7 to 8
     - CRC-16 of bytes 0 to 6
   * - 9 to 15
     - ignored

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, bits
taken most significant first, no final inversion (its check value for the
ASCII string 123456789 is 0x29B1). A packet of type 0 is ignored without a
CRC check. Any other packet with a CRC mismatch is discarded and counted in
``CRC_ERRORS``. A packet with a good CRC and a type other than 1 or 2 is
discarded and counted in ``BAD_PACKETS``. Packets are only taken while the
aligner is locked.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - link input
     - ``lnk_in``
     - link
     - registers ``lnk_data`` and ``lnk_kflag`` at the west edge
   * - hyperframe aligner
     - ``hf_align``
     - link
     - finds the K28.5 lane, counts basic frames and hyperframes, runs the
       synchronisation state machine, drives ``ulk_lof``
   * - control and timing
     - ``ctrl_timing``
     - link
     - packets, CRC, register file, master copies, return FIFO, timestamps
   * - configuration bridge
     - ``cfg_bridge``
     - both
     - sends local registers and coefficient words to the local domain, and
       local status back
   * - unpacker and decompressor
     - ``unpack``
     - link
     - two-word window, slot map, up to four samples per cycle, decompression
   * - write distribution
     - ``wr_dist``
     - link
     - carries each sample with its carrier and address to its buffer
   * - delay buffer (8)
     - ``dly_buf``
     - both
     - write stage, 512x32 two-port memory, Gray write pointer and
       write-valid flag with their synchronizers
   * - read control
     - ``rd_ctrl``
     - local
     - frame point, fill, loop filter, phase accumulator, read addresses
   * - interpolator lane (2)
     - ``interp_lane``
     - local
     - coefficient memory, windows, ``TAPS`` x 2 multipliers, rounding
   * - output
     - ``smp_out``
     - local
     - east-edge output registers

Hyperframe aligner
^^^^^^^^^^^^^^^^^^

The aligner has three states. In ``HUNT`` it takes the first K28.5 it sees
(the lowest lane if several arrive in one cycle) as a hyperframe start, sets
its counters there and moves to ``VERIFY``. In ``VERIFY`` the next hyperframe
start is expected exactly 65,536 bytes later in the same lane. K28.5 there
moves it to ``LOCKED``, and anything else sends it back to ``HUNT``. In
``LOCKED`` a missing K28.5 at an expected start is a miss, and two misses in a
row are a loss of frame, which returns to ``HUNT`` and sets ``LOF_SEEN``.
K28.5 anywhere else is ignored. ``ulk_lof`` is 1 outside ``LOCKED``. The
counters keep running through ``VERIFY`` and ``LOCKED``; the hyperframe number
counts 0 to 149 from the first start.

In ``VERIFY`` a K28.5 away from the expected position is ignored. In the
cycle in which ``VERIFY`` fails or ``LOCKED`` loses the frame no new K28.5 is
taken, and the hunt starts in the next cycle.

Write pointer and write-valid flag
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each buffer's write stage keeps a 10-bit write pointer, which is the frame
position: 8 (X mod 128) plus the number of whole four-cycle groups of the
basic frame that have passed. It advances by one every four link cycles,
whether or not the carrier is enabled, and runs at most 8 samples ahead of or
behind the data written. It crosses to ``loc_clk`` as Gray code through
two-flop synchronizers. The write-valid flag is 1 while the aligner is
locked; it drops at loss of frame and during a link reset. Because the
counters are set at the entry to ``VERIFY`` and the flag rises a hyperframe
later, the pointer never jumps while the flag is 1.

Samples are written only while the aligner is locked, so nothing is written
during ``VERIFY``, but the pointer keeps running. The pointer is computed
once, from the same stage as the samples, and the top fans it out with the
flag to all eight write stages. The flag falls at least 2 link cycles before
the pointer can jump. On the local side both are registered once more after
the Gray-to-binary conversion.

Write path
^^^^^^^^^^

A sample takes 7 link cycles from the edge that samples its last byte at
``lnk_data`` to the write edge of its buffer, in every K28.5 lane, and a
sample that waits for its carrier's write port takes 8.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - input register, holding the sample's last byte
   * - E1
     - two-word window, exponents and the active map
   * - E2
     - extraction of up to four slots, by a table on K28.5 lane and word
   * - E3
     - map lookup of carrier and index
   * - E4
     - decompression
   * - E5
     - distribution to the buffers, through each carrier's wait register
   * - E6
     - write-stage registers at the macro pins
   * - E7
     - memory write edge

Configuration bridge
^^^^^^^^^^^^^^^^^^^^

The five local registers cross as one transfer of 56 bits, with one dirty
bit. Any write to a local register marks it dirty, and the next transfer
carries all five from the master copies. Coefficient words have a transfer of
their own, which goes ahead of the registers. One coefficient word can wait
behind the one in flight.

Each side waits 7 cycles after its own reset ends before its first request.
The held data registers have no reset. If a link reset arrives during a
coefficient write, the local side still completes the write but sends no
acknowledge.

The local side sets its configuration valid on the valid transfer, but only
if a register transfer has arrived since its last reset. A link reset does
not clear configuration valid. After a reset of either domain the
control unit sends every local register and then the valid transfer.

Status returns over the same kind of handshake. Each status transfer carries
configuration valid, the fill overflow and underflow levels seen since the
previous transfer, and toggles for slip and missing strobe, which the link
side compares with the last status it took. The first status after a reset
of either domain only sets the reference toggles. After a local reset that
first status also sets ``LOCAL_RESET_SEEN``.

In the ECO 1 revisions of release 1.2 a link reset alone sends nothing.
Two new flops on ``lnk_clk`` hold the load as due and note that one load
was made. While the load is due the control unit starts no transfer, and
each status taken once the link side has warmed up loads the master copies
from the local registers, which cross as quasi-static data. The next status
that is not the first since a local reset confirms the load; a write to a
local register ends it without a load. If the confirming status shows no
valid configuration, the registers and the valid transfer are sent. The
patch adds a two-way selection in front of each master copy bit and a term
to each master copy's clock-gate enable, and leaves the local side as it
was.

Read control
^^^^^^^^^^^^

Read control takes frame points as the interface specification describes.
While running, it keeps a 10-bit read pointer ``r`` (the newest sample read)
and computes once per slot the reference fill ``f = (w - r) mod 1024`` from the
reference carrier's synchronized write pointer ``w``. With ``e = f - target``
as a signed number, the loop filter and the phase accumulator are as below.
The target is the fill at the moment of alignment, kept until the next
alignment. The loop therefore holds the delay that ``READ_OFFSET`` set, and
never pulls the fill towards a fixed level such as half the buffer::

    integral  = integral + e * 2^KI                    (saturating, 26 bits signed)
    increment = clamp(2^24 + integral + e * 2^KP, 0, 2^25 - 1)
    sum       = phase + increment                      (phase is 24 bits)
    step      = sum >> 24                              (0, 1 or 2)
    phase     = sum mod 2^24
    r         = r + step

The coefficient phase is the top 6 bits of ``phase``. The integral is cleared
by a local reset and kept through a freeze and an alignment. A fill from 8 to
504 is normal; 505 to 767 sets ``FILL_OVERFLOW`` and 768 to 1023 or 0 to 7
sets ``FILL_UNDERFLOW``. Choose ``READ_OFFSET`` so that the fill at the frame
point lies between 16 and 496.

Read control freezes the loop and holds ``smp_valid`` at 0 while the
reference carrier's write-valid flag is 0, and after a local reset until the
configuration is valid and every coefficient phase has been written, then
aligns at the next frame point.

The loop is spread over the four cycles of a slot. It computes the fill and
the error in the first, the integral in the second and the increment in the
third. In the fourth it adds the phase and updates the step and the read
pointer.
The reset value of ``LOOP_GAIN`` (``KP`` 12, ``KI`` 3) gives a damping ratio
of about 0.18. After an alignment the integral rings for about 100,000 local
cycles while the fill stays within 2 of its target. Near the phase wrap,
jitter of the fill can make the steps alternate between 0 and 2. This is
harmless and the outputs stay correct.

A step of 0 still reads each buffer, at the same address, and the windows do
not shift. For a step of 2 the skipped sample is read in the cycle just
before the main read (``R - 1``), which is idle for that buffer, and the
window shifts twice. There is no separate prefetch register. Reads of slots
that a slip or a freeze cancels still reach the memories, and only their
valid marks are cancelled.

Interpolator lane
^^^^^^^^^^^^^^^^^

A sample read at edge ``R`` passes these stages. In the final revision two
gain stages follow the shift and saturate stage, and the output register is
loaded at ``R + 10`` (``LATENCY`` 10 in ``loc_core``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - R
     - buffer read
   * - R + 1
     - capture register beside the macro
   * - R + 2
     - window shift and operand select
   * - R + 3
     - partial products of each 8-bit half of the sample and the 12-bit
       coefficient
   * - R + 4
     - 28-bit products
   * - R + 5
     - tap sum in two groups, with the rounding constant 512
   * - R + 6
     - final add
   * - R + 7
     - shift and saturation to 16 bits
   * - R + 8
     - output register

A lane reads its coefficient memory once per slot. The address is presented
at the slot's first read edge ``R0``, the memory is clocked at ``R0 + 1``, and
the coefficient register is loaded at ``R0 + 2`` and used up to ``R0 + 5``.
A coefficient write takes one of the other three cycles of the slot.

The local reset asserts asynchronously, so the registers that choose between
a coefficient read and a write can see it at different times near a clock
edge. A write in progress can then land at a mixture of its own address and
the read address, and damage a phase that nothing sends again. The memories
have no copy elsewhere, so read control keeps a mask of the 64 phases that
have been written since the last local reset, and aligns only once every
phase has been written. After power-up and after every local reset the
coefficients must therefore be loaded in full before samples flow, and a
damaged phase is always written again first. The mask shows in
``LOCAL_STATUS``.

Latency
-------

From the link input register to the buffer write takes 7 link cycles in
every K28.5 lane, and 8 for a sample that waits for its carrier's write port
(the limit is 8). From the buffer read to the sample
output takes 8 local cycles in the base revision and 10 in the final
revision, the same for every carrier.

Size
----

``TAPS`` sets most of the size, so it was chosen on the placed cell count,
which is what the customer counts. Placement adds tie cells and repair
buffers that synthesis does not report. The whole RTL was synthesized and
placed with four taps and with three on the same floorplan (runs: taps
trial). Clock trees and hold repair are in neither count.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``TAPS`` 4
     - ``TAPS`` 3
   * - synthesized cells, macros included
     - 35,514
     - 30,191
   * - synthesized registers
     - 7,051
     - 6,431
   * - placed cells, macros and fill excluded
     - 40,385
     - 34,731
   * - utilization after placement
     - 55.7%
     - 53%

Three taps come nearest the planned 31,500 placed cells, so ``TAPS`` is 3. A
tap costs about 5,300 synthesized cells, because it also carries a 32-bit
window register per carrier and its share of the adder tree. The placed
count is still about 3,200 over the plan, and the clock tree and hold repair
will add to it. A coefficient word uses ``TAPS`` x 12 = 36 of its 64 bits.

Placed size by origin
^^^^^^^^^^^^^^^^^^^^^

The customer's estimate of about 31,500 placed cells for the base and 34,000
for the final revision matches the synthesized netlists (32,339 and 35,283
cells with the macros). The layout adds cells that synthesis does not make,
and the routed count is what sign-off reports. ``make count-cells`` sorts
every placed cell of each routed layout into one class (fill and macros
excluded), and fails on a cell that fits no class.

.. list-table:: Placed cells by origin (runs: area recovery)
   :header-rows: 1

   * - Class
     - Base
     - Final
   * - synthesized logic and flops
     - 30,351
     - 33,020
   * - of which scan flops swapped in
     - 6,732
     - 7,090
   * - clock tree, ``lnk_clk``
     - 627
     - 658
   * - clock tree, ``loc_clk``
     - 667
     - 696
   * - ``scan_en`` tree
     - 978
     - 1,031
   * - ``scan_mode`` tree
     - 1
     - 3
   * - hold cells at SRAM inputs
     - 774
     - 774
   * - hold cells at other endpoints
     - 230
     - 253
   * - placement and setup repair, buffers
     - 3,267
     - 3,596
   * - setup repair, logic rebuilt
     - 122
     - 296
   * - slew, capacitance and fanout repair
     - 390
     - 471
   * - port buffers
     - 209
     - 209
   * - tie cells
     - 775
     - 803
   * - antenna diodes
     - 21
     - 36
   * - placed total
     - 38,412
     - 41,846

Each layout class has its cause. The two clock trees take about 1,300
buffers for 6,750 registers, with leaves of up to eight registers as the
kit's fanout limit allows. The scan enable tree drives 6,828 pins, eight to
a buffer, on five levels, the least the fanout limit allows. The memories'
data and address inputs need about 0.34 ns of hold at the fast corner, which
the hold cells pay, one or two delay cells an input. The kit's flops all have
a reset pin, so every flop without a reset ties its pin high, and the tie
cells serve exactly eight pins each, the least count possible. Placement and
repair buffer long and heavily loaded nets, such as the two reset trees, the
coefficient registers into the lanes' multipliers and the memories' read
data, whose outputs may drive only 0.064 pF.

The plan's placed size is therefore corrected to the measured 38,412 cells
for the base and 41,846 for the final revision, about 6,900 and 7,800 over
the customer's estimate. Release 1.1 took 478 and 308 cells off the
release 1.0 layouts by sharing tie cells at the fanout limit, giving
``scan_mode`` one buffer, padding hold with delay cells alone and giving
spare setup slack back for power. The fanout
limit, the port buffers and the memories' hold times leave at least about
36,400 and 39,300 cells on this RTL, so the goals of 35,500 and 38,800 are
not met (runs: area recovery).

Floorplan
---------

Outline
^^^^^^^

The outline is derived from the final revision, because both revisions share
it. It was first fixed at RTL freeze from the final revision's netlist at 54%
utilization, and derived again from the measured areas when the second
design review added the wait registers, the zero fill and the coefficient
load mask.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - delay buffer macro, 8 placed
     - 685.49 x 219.77 um, 1.205 mm2 in all
   * - coefficient memory, 2 placed
     - 784.48 x 64.36 um, 0.101 mm2 in all
   * - standard cells of the final revision after scan replacement
     - 0.720 mm2
   * - core at 54%
     - (0.720 + 1.306) / 0.54 = 3.752 mm2
   * - die at 3:2 with about 15.5 um between die and core
     - 2410.5 x 1607 um
   * - core as set, 4957 sites of 0.48 um by 417 rows of 3.78 um
     - 2379.36 x 1576.26 um (3.750 mm2), from (15.36, 15.12)

Utilization is the standard-cell area plus the macro area over the core
area, counted on the synthesized netlist after scan replacement, as the
floorplan command and the sign-off command count it. Scan replacement swaps
each flop for its scan twin (48.99 to 63.50 um2). The macros alone fill
34.8% of the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - cells, macros included
     - 32,339
     - 35,283
   * - standard-cell area as synthesized (um2)
     - 574,477
     - 617,157
   * - added by scan replacement (um2)
     - 97,716
     - 102,913
   * - total counted by the floorplan (um2)
     - 1,978,373
     - 2,026,249
   * - utilization of the 3.750 mm2 core
     - 52.8%
     - 54.0%

At exactly 54% the final revision needs 2,026,249 / 0.54 = 3,752,313 um2 of
core. At 3:2 with margins of about 15 um, whole sites and rows give a core
of 4957 sites by 417 rows (3,750,470 um2), on which the final revision reads
54.0% and the base 52.8%. The first outline, 2394 x 1596 um, read 53.8% for
the final revision before the review changes and 54.8% after them. Tree,
hold and repair cells put the routed figure higher, and the sign-off report
gives it.

Bands
^^^^^

The buffers stand in two columns and four rows. Rows are paired back to back
with a 30 um gap, so every pin edge faces a channel. The core height less
four buffer rows and two gaps leaves 637.18 um of channel, which is divided
170 : 270 : 170 among the south, middle and north channels. The middle
channel is widest because it serves the pin edges of four buffers. Each row
is then snapped to the cell rows, and the upper row of each pair to the next
track, so the gaps come out at 30.13 um. All coordinates below are die
coordinates.

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - south channel
     - 15.12 to 192.78
     - pins of buffers 6 and 7, coefficient memory 1 at the core edge under
       the east column (mirrored, pins up)
   * - row 4
     - 192.78 to 412.55
     - buffers 6 and 7, R0, pins down
   * - gap
     - 412.55 to 442.68
     - kept free of logic
   * - row 3
     - 442.68 to 662.45
     - buffers 4 and 5, MX, pins up
   * - middle channel
     - 662.45 to 945.00
     - pins of buffers 2 to 5
   * - row 2
     - 945.00 to 1164.77
     - buffers 2 and 3, R0, pins down
   * - gap
     - 1164.77 to 1194.90
     - kept free of logic
   * - row 1
     - 1194.90 to 1414.67
     - buffers 0 and 1, MX, pins up
   * - north channel
     - 1414.67 to 1591.38
     - pins of buffers 0 and 1, coefficient memory 0 at the core edge over
       the east column (R0, pins down)

The coefficient memories narrow the outer channels to about 112 um under and
over the east column.

.. list-table::
   :header-rows: 1

   * - Strip
     - x (um)
     - Contents
   * - west strip
     - 15.36 to 435.36
     - link input, aligner, control and timing, unpacker
   * - west column
     - 435.36 to 1120.85
     - buffers 0, 2, 4 and 6
   * - column gap
     - 1120.85 to 1151.04
     - kept free of logic, clock wires only
   * - east column
     - 1151.04 to 1836.53
     - buffers 1, 3, 5 and 7, coefficient memories
   * - east strip
     - 1836.53 to 2394.72
     - read control, lane 0 (north half), lane 1 (south half), output
       registers at the middle of the east edge

Each buffer's write stage and capture registers sit along its own pin edge.
Lane 0 takes buffers 0 to 3 and lane 1 buffers 4 to 7, so each lane's read
data leaves through the channels beside it.

Every macro has a 10 um halo. Placement blockages cover both back-to-back
gaps across the two columns and the column gap from row 4 to row 1. The
channels keep room for about 1,100 hold delay cells, because about 580 macro
inputs (54 per buffer, 73 per coefficient memory) need one or two each at
both corners. The memories' ``ADDR`` and ``DIN`` hold times are 0.85 and
1.03 ns at the slow corner and 0.34 and 0.40 ns at the fast corner.

Read margin
^^^^^^^^^^^

Read data goes straight from the macro pin into a capture register within
about 50 um of it. That register's clock must not arrive before the
macro's.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.138
   * - setup uncertainty
     - -0.25
   * - clock to ``B_DOUT``, 6.62 with 5% OCV
     - -6.95
   * - capture register setup
     - -0.32
   * - margin
     - 0.62

Final revision
^^^^^^^^^^^^^^

The final revision is laid out on the base's floorplan database
(``2_floorplan.odb``), so nothing of the floorplan is derived again. Its
floorplan stage (``eco/final/floorplan.tcl``) reads the outline, the rows as
cut around the macros, the tracks, the pins, the macro placement with halos
and blockages, and the grid with its supply connection rules from that
database. The kit needs no tap cells, so there are none to copy. The patched
netlist first gets the base's tie cells, setup repair on ideal wires and
scan replacement, so the scan flops are in place before the grid comes in,
as in the base. The stage stops if a pin or macro is left unplaced or a
supply net has no wires. From placement on, the final revision runs the
base's stages and settings unchanged, and a change of the base's floorplan
database lays it out again.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Enters at
     - Function
     - Scan shift
   * - ``lnk_clk``
     - SerDes
     - west edge, north end
     - 8.138 ns
     - 40 ns, from the tester
   * - ``loc_clk``
     - radio PLL
     - south edge, west end
     - 8.138 ns
     - 40 ns, from the tester

Both clocks have 0.25 ns setup and 50 ps hold uncertainty and 5% OCV. In
``shift`` the tester drives both clock ports at 25 MHz, so no clock mux
enters the functional tree.

Clock trees
^^^^^^^^^^^

The local clock enters far from most of its loads, which sit near the east
edge, and its tree must pass macros whose pins all face one side. The tree
builder builds both trees from the ports with clusters of at most 8 sinks,
because the kit's fanout limit of 8 binds the clock too, buffers about 600
um apart, ``sg13g2_buf_16`` at the root and a skew bound of 0.3 ns. The
macros' clock pins are sinks like the registers.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - ``lnk_clk``
     - ``loc_clk``
     - Limit
   * - insertion delay after the tree, placement parasitics (ns)
     - 2.277
     - 2.504
     - 3.0
   * - insertion delay after routing, extracted (ns)
     - 1.953
     - 2.063
     - 3.0
   * - skew after routing, macro clock pins included (ns)
     - 0.336
     - 0.318
     - 0.6

The first plan built the trunk and branches by hand through the channels and
gaps, because an estimate put the local clock at 2.7 to 3.3 ns with the
branches left to the tree builder. That trunk was built and measured against
the tree builder alone. Its taps arrived early, but the tree builder then
built each tap net on its own without balancing the taps or the gated nets,
so it missed both limits (3.18 ns and 1.48 ns of skew on ``loc_clk``) while
the tree builder alone met them (runs: clock trunk trial). The project's own
script measures insertion and skew at both corners, after the tree and after
routing.

Crossings
^^^^^^^^^

Every crossing has ``set_max_delay 8.0 -ignore_clock_latency`` and a hold
false path, in both directions and in both modes. The clocks are never put
in asynchronous groups, so the bound is checked. Whole clocks are named,
because the flat layout keeps no module pins and every crossing takes the
same bound. The reset ports have the same 8.0 ns bound and a hold false path.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - write pointer, 10 bits, per buffer
     - ``lnk_clk``
     - ``loc_clk``
     - Gray code, two-flop synchronizer
   * - write-valid flag, per buffer
     - ``lnk_clk``
     - ``loc_clk``
     - two-flop synchronizer
   * - configuration request, with held data
     - ``lnk_clk``
     - ``loc_clk``
     - two-flop synchronizer
   * - configuration acknowledge
     - ``loc_clk``
     - ``lnk_clk``
     - two-flop synchronizer
   * - status request, with held data
     - ``loc_clk``
     - ``lnk_clk``
     - two-flop synchronizer
   * - status acknowledge
     - ``lnk_clk``
     - ``loc_clk``
     - two-flop synchronizer

Resets
^^^^^^

Each domain has its own two-flop reset synchronizer (``rst_sync``), which
asserts at once and releases on the second edge of its own clock. While
``scan_mode`` is 1 it passes the reset port straight through. Registers that
drive SRAM address and control pins take their reset synchronously, so a
reset never moves those pins near a clock edge.

Clock gates
^^^^^^^^^^^

Clock gates are ``sg13g2_slgcp_1`` behind the ``clk_gate`` wrapper, with the
test pin on ``scan_en``. Synthesis keeps them and infers no others.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated registers
   * - control and timing
     - 73
     - slot-map shadow entries (64), master copies of the local registers
       (5), packet capture (3), held ``COEF_LO`` (1)
   * - configuration bridge
     - 5
     - waiting coefficient word, held transfer data, local registers and
       coefficient word on the local side, status
   * - delay buffer write stage
     - 8
     - write address and data
   * - interpolator lane
     - 8
     - one window per carrier
   * - unpacker
     - 1
     - active slot map

The gates of the write stage and of the active slot map are held open during
a link reset, so that the registers behind them take their reset. The memory enable register runs on
the ungated clock, because a gated enable would keep its last 1 and write the
same word again.

Power
-----

The grid has no ring, because TopMetal2 belongs to the chip.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (um)
     - Pitch (um)
   * - Metal1
     - follow-pin rails on every cell row
     - 0.44
     - 3.78
   * - Metal5
     - horizontal stripes over each macro, crossing its Metal4 supply pins
     - 3.0
     - 15.0
   * - Metal5
     - horizontal VDD and VSS pairs over the whole core, each centred on a
       rail of its own net
     - 2.0
     - 151.2
   * - TopMetal1
     - vertical VDD and VSS stripes over the whole core, offset 20 um, which
       are the block's supply pins
     - 4.0
     - 75.6

The rails are joined straight to TopMetal1 by via stacks. The sparse Metal5
pairs stand in a grid of their own and sit on rails of their own net, because
a Metal5 stripe of the core grid over the rails cut the rails under it off
from their vias. The Metal5 pitch over the macros, 15 um, puts at least one
stripe on every macro supply pin, the shortest being the 18.9 um
``VDDARRAY!`` pin of the coefficient memory. Each macro's Metal5 stripes
join TopMetal1 where they cross it.

Static IR drop is held to 3% of the supply on each of VDD and VSS. The grid
is fed where the chip's TopMetal2 straps will cross the TopMetal1 stripes.
The straps are taken as horizontal, one per net every 150 um (VDD at y = 90 +
150k um, VSS at y = 165 + 150k um), which is twice the TopMetal1 pitch, so
between two straps no point of a stripe lies more than 75 um from a feed
point. At the south edge the VSS stripes run about 150 um past their first
feed point. That gives 341 feed points on VDD and 320 on VSS, which
``scripts/feed_points.py`` writes from the routed DEF for the sign-off
command. The static drop on the workload is 0.05% (runs: base routed), so
the chip can space its straps much further apart before the block's share
of the drop limit is reached.

A check after the grid is built stops the flow if any shape,
macro pins included, is cut off from it.

Test
----

Every flop is a scan flop. The flops are swapped for their scan twins after
the floorplan, with the scan enable on ``scan_en``, and the chains are
stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Pins
   * - 0 to 6
     - ``lnk_clk``
     - ``scan_in`` and ``scan_out`` on the west edge, south of the link data
   * - 7 to 15
     - ``loc_clk``
     - ``scan_in`` and ``scan_out`` on the south edge, under the west column

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Effect
   * - ``func``
     - 0
     - 0
     - synchronized resets, every flop on its functional input
   * - ``shift``
     - 1
     - 1
     - reset ports straight to the flops, every flop on its scan input, clock
       gates open

Each chain stays inside one domain, and the sixteen chains are split between
the domains roughly in proportion to their flops. Within a domain the flops
are ordered along a Hilbert curve over the core and cut into chains of
nearly equal length, each starting at the end nearer its ``scan_in`` pin.
A synchronizer's first stage is kept next to the flop it feeds and never
starts or ends a chain, so the chains add no new load to a first stage. The
scan ports are timed at 40% of their clock period in both modes.

Spare cells and revision cells
------------------------------

Release 1.3 adds spare cells and revision cells to both revisions in ECO 2,
the last change of the base layers. After it, a fault can be fixed by a
change of the metal and via layers alone, which keeps the transistor masks.
ECO 3 uses that path once, to set the revision field of ``ID``.

Mix
^^^

The spares are the cells that the fixes of this logic would need: an
inverter, NAND2 and NOR2 gates for polarity and enables, AOI21 and OAI21
gates for the read multiplexers and the control logic, an XOR2 for the
counters, CRC and adders, a MUX2 for a bypass, a strong buffer
(``sg13g2_buf_8``) for a new long net, and a scan flop with reset
(``sg13g2_sdfrbpq_1``) of each clock for a missing pipeline stage or state
bit.

.. list-table::
   :header-rows: 1

   * - Island
     - Cells
   * - every island
     - one spare flop of each clock that it serves, ``sg13g2_inv_1``,
       ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
   * - larger island
     - also ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
       ``sg13g2_mux2_1``, ``sg13g2_buf_8``

Reach
^^^^^

A fix that takes a spare adds a wire from the logic to the island and one
back. At the slow corner the kit's wire has about 0.17 fF and 2.1 ohm per
micron, so 150 um adds 26 fF, and a minimum-size gate then takes about
0.1 ns more than on a short net; the wire's own RC delay is under 5 ps. A
round trip of 150 um each way costs about 0.25 ns, 3% of the 8.138 ns
period, which most paths of the block can pay. At 200 um the round trip
costs about 0.33 ns, and at 300 um about 0.5 ns, more than the base
revision's worst setup slack of 0.48 ns. The islands are therefore laid out
so that every register lies within 150 um (Manhattan, cell centre to cell
centre) of an island's centre with a spare flop of its own clock and the
small gates, and the placed spare flops, which can land off the centre where
the logic is dense, must lie within 200 um of every register of their clock.
The larger gates and the strong buffer are fewer and reach every register
within 300 um, where a fix has the timing to pay for the longer wire.

Placement
^^^^^^^^^

The islands follow the registers, so they lie where the logic of each unit
lies. For each clock, the register centres of the start database are
covered by the fewest island places that put every register within the
reach less 10 um, which leaves room for the island's own cells, chosen
greedily on a 10 um grid. Places of the two clocks within 40 um of each
other make one island with a flop of each clock. The larger gates go on the
fewest of these islands that reach every register within 290 um. Each
island is counted to the unit whose registers it serves the largest share
of, so the west islands belong to the link input and aligner even where the
unpacker has more registers nearby.

Each cell goes into the free sites nearest to its island's centre, in rows
of the start database: fill counts as free and is taken out only under the
new cell, and the sites under a placement blockage and within a gcell of
any gcell edge that ECO 1's global route left over capacity are not used.
No start cell moves.

Ties, clocks and scan
^^^^^^^^^^^^^^^^^^^^^

Every spare input is tied: the logic inputs and the flops' ``CLK``, ``D``,
``SCD`` and ``SCE`` to ``sg13g2_tielo`` cells, and ``RESET_B`` to an ``sg13g2_tiehi``, each
tie cell with eight pins at most, the fanout limit. Outputs are left
unconnected. The spare flops are on no scan chain, so the chains, their
lengths and the scan shift are those of ECO 1.

A spare flop's clock pin is tied low too. A leaf costs load and skew: a
first ECO 2 layout hung each spare flop on the nearest leaf of its clock with
room under the fanout limit, or on a new leaf buffer where none lay within
50 um, and the clock skew at the slow corner rose to 1.08 ns on ``lnk_clk``
and 0.77 ns on ``loc_clk``, over the 0.6 ns limit, because the new leaves
were lightly loaded and the router laid the joined leaves' nets again. A tied
clock pin leaves no unconstrained endpoint, because every input of the flop
is a constant and it has no timing check; the sign-off command's constrained
check passed on such a layout with the same 34,516 timed endpoints. Each
island sits where the registers of its clock lie, and its flop's name gives
the clock, so a fix that takes the flop wires its clock pin to the nearest
leaf of that clock, which costs that leaf one pin.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A metal-only change takes a spare by cutting its tie connections and wiring
its pins, and its output, to the logic on the metal and via layers. It can
swap a cell's inputs, clock a spare flop from a nearby leaf of its clock,
and join or split nets. It can't add a cell, resize one, move one, or add an
antenna diode, so antenna faults of a change must be mended by routing (a
jump to a higher layer close to the gate), and it can't balance the clock of
a spare flop that it takes beyond the leaf's own skew. A fix beyond the
reach costs more than 0.25 ns of a path's slack.

Revision cells
^^^^^^^^^^^^^^

Each bit of the revision field, ``ID[15:8]``, is driven by one cell of a
pair, a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` placed side by side at the
logic that reads the bit. The pairs are the module ``rev_cells`` in the
control unit, a wrapper like those of the memories and clock gates, with a
parameter that picks the cell of each bit. The cells, their nets and the
unused cell of each pair carry ``keep``, so synthesis neither folds the
value into the read logic nor drops a cell. Any bit can then be set to
either value by moving its net from one cell of the pair to the other. The
values of every revision are in the interface specification, section
Revision field.

ECO 2 keeps release 1.2's value, so its function equals ECO 1's. Because of
that, a netlist update would keep the database's logic, where the value is
folded into the read multiplexer. ECO 2 therefore copies the synthesized
netlist's fan-in cones of the registers that read the revision cells (the
32 bits [15:8] of the return FIFO's four entries) into the database, and
takes out the old logic that no longer has a load. ECO 3 then sets bit 4
in both revisions by moving one net.

ECO 4
-----

ECO 4 (release 1.4) is the first change of function in metal alone. It adds
``STICKY`` bit 7, ``COEF_LOST`` (interface specification, section
*Coefficient word lost in a link reset*), on spare cells of ECO 2's islands,
and sets the revision field to 0x21 (base) and 0x22 (final) by moving bits 4
and 5 between the cells of their pairs. On two more spares it mends read
control's offset count, so that every strobe taken ends a count that is
running (interface specification, section *Timing from the frame strobe*).

Logic
^^^^^

Two link-side flops carry the fix. ``coef_pend`` marks a coefficient word
that is waiting or in transfer, and it has no reset, so that the mark
survives a link reset. ``sticky[7]`` is the register bit, reset by the link
reset like the other sticky bits::

  coef_pend' = coef_write | coef_pend & (state' != IDLE & status_seen | coef_waiting | !status_seen & !resend
                                         | sticky[7] & !(write_sticky & cmd_data[7]) | !lnk_rst_n)
  sticky'[7] = coef_pend & status_take & !fresh & !status_seen | sticky[7] & !(write_sticky & cmd_data[7])
  read_data[7] = (cmd_addr == STICKY) ? sticky[7] : read_data_old[7]

``state'`` is the bridge's next state (``IDLE`` is 0), taken at the D pins of
``cfg_state``, so that the mark drops in the cycle in which the acknowledge
is taken and no false mark follows it. ``resend`` is the first status after
a local reset (``status_take & fresh``). The mark holds:

* through the reset, because the reset itself holds it (``!lnk_rst_n``) and
  the reset reaches the mark's gates before it clears the registers that
  the other terms read (below);
* from the end of the reset until the first status after it
  (``status_seen`` is 0). If that status is the first since a local reset,
  the mark drops, because every phase must then be written again; this also
  drops a mark that power-up left at random. The bridge's state holds the
  mark only once that status has been taken, so a transfer under way at it
  can't keep a stale mark. Otherwise the status sets ``COEF_LOST``;
* while ``COEF_LOST`` stays set, so that a second link reset before you
  clear the bit sets it again. The term drops in the cycle of the clearing
  write, so a link reset after it sets nothing.

The multiplexer on read data bit 7 needs no other term, because the old read
logic gives 0 on that bit at the ``STICKY`` address.

In the offset count, a strobe taken with ``READ_OFFSET`` at 0 has its frame
point at once, but before the mend it left ``offset_busy`` set, so a count
that was running went on and took the superseded strobe's frame point too.
Two gates clear the flag in that cycle, at its D pin, from the complements
of the strobe take and of the zero test that the netlist already has::

  offset_busy' = offset_busy'_old & !(strobe_take & read_offset == 0)

The RTL clears the flag in the count's branch (``~offset_hit &
~strobe_take``), which is the same function, because a strobe taken with a
value other than 0 loads the count in the branch before it.

Four maps were laid out. The first put ``state' != IDLE`` through a NOR2 at
the state logic and three more gates on the west side, about 550 um away. At
the slow corner the path from ``coef_waiting`` through the state logic to
``coef_pend`` missed setup by 0.025 ns on the base, because the state's next
value already arrives 7.2 ns after the edge and the spare flop hung on a
clock gate's early leaf. The second let the next state enter the last two
gates, an OAI21 and the NAND2 at the flop, and met timing, but the review
found that an asynchronous reset could drop the mark (DR-49) and that a mark
left at random at power-up could outlive the first status (DR-50). The third
added the reset term and a first-status term, but still let a transfer under
way at the first status hold a stale mark, which the ``stale_mark`` cases of
the coefficient-loss test show. The fourth, below, lets the next state hold
the mark only after the first status, takes the reset from the active-high
root of the link reset tree into the OAI21 at the flop, clocks the spare
flops from leaves of flops only, and moves gates to free spares while the
new wire, with the nets from the next state weighted four times, gets
shorter.

.. list-table::
   :header-rows: 1

   * - Gates
     - Cells
     - Function
   * - ``first_wait``, ``pend_idle``
     - NOR2, NOR2
     - ``!coef_waiting & !(!status_seen & !resend)``
   * - ``lost_held_n``, ``pend_kept``
     - NAND2, NAND2
     - hold terms but the state and the reset
   * - ``pend_rest_n``
     - AOI21
     - ``!(coef_write | coef_pend & pend_kept)``
   * - ``idle_next``, ``seen_n``, ``busy_seen``
     - NOR2, INV, NOR2
     - ``state' != IDLE & status_seen``
   * - ``pend_busy_n``, ``pend_next``
     - OAI21, NAND2
     - ``coef_pend'``, the reset entering the OAI21
   * - ``take_n``, ``take_kept``
     - INV, NOR2
     - ``status_take & !fresh``
   * - ``lost_set_n``, ``lost_set``
     - NAND2, NOR2
     - ``coef_pend & status_take & !fresh & !status_seen``
   * - ``lost_keep_n``, ``lost_next_n``, ``lost_next``
     - NAND2, AOI21, INV
     - ``sticky'[7]``
   * - ``read_7``
     - MUX2
     - ``read_data[7]``
   * - ``pend``, ``lost``
     - spare flops of ``lnk_clk``
     - ``coef_pend``, ``sticky[7]``
   * - ``busy_kept_n``, ``busy_kept``
     - OAI21, INV
     - ``offset_busy'``

The base takes these 20 gates and two flops. The final revision adds an
inverter, because its synthesis left only the complement of the ``STICKY``
write strobe.

Map
^^^

``eco/eco4/fix_map.py`` finds every net that the fix reads by its function
over the registers that the RTL names (the state's D pins, the clock gate's
enable, the strobes of the status transfer and of the ``STICKY`` write, the
address decode, read data bit 7 as the one net that feeds bit 7 of all four
return FIFO entries), takes the copy nearest the gate with room under the
fanout limit of eight, and puts each gate on the free spare of its kind
nearest the mean of its pins, sweeping until no gate moves. It then moves
gates to free spares, or swaps two of one kind, while the new wire gets
shorter. Each flop takes the nearest ``lnk_clk`` leaf that drives flops
alone and has room. The offset count's two gates are placed afterwards in
the same way, on the spares that the mark leaves free, so that the mark
keeps the map that was timed. The islands below are those of the ECO's
layouts (runs: ECO 4; strobe during a count).

.. list-table:: Base revision, 22 spare cells in 9 islands
   :header-rows: 1

   * - Island
     - Cells taken
     - Logic joined
   * - 8
     - NAND2 ``lost_keep_n``
     - ``STICKY`` write strobe, ``cmd_data[7]``
   * - 11
     - MUX2 ``read_7``
     - read data bit 7 ahead of the return FIFO
   * - 15
     - AOI21 ``lost_next_n``, NAND2 ``lost_held_n``, NOR2 ``lost_set``
     - ``status_seen``
   * - 19
     - INV ``take_n``, NAND2 ``lost_set_n``, NOR2 ``take_kept``
     - status transfer strobe, first status after a local reset
   * - 21
     - flop ``lost``, INV ``lost_next``, NAND2 ``pend_kept``, NOR2 ``pend_idle``
     - ``coef_waiting``
   * - 22
     - INV ``seen_n``, NOR2 ``first_wait``
     - ``status_seen``, first status after a local reset
   * - 24
     - flop ``pend``, AOI21 ``pend_rest_n``, NAND2 ``pend_next``, NOR2 ``busy_seen``, OAI21 ``pend_busy_n``
     - coefficient write strobe, link reset tree
   * - 39
     - NOR2 ``idle_next``
     - ``cfg_state`` next value
   * - 53
     - OAI21 ``busy_kept_n``, INV ``busy_kept``
     - read control's strobe take, ``READ_OFFSET`` zero test, ``offset_busy``

.. list-table:: Final revision, 23 spare cells in 8 islands
   :header-rows: 1

   * - Island
     - Cells taken
     - Logic joined
   * - 5
     - INV ``write_sticky_inverted``, NAND2 ``lost_keep_n``
     - ``STICKY`` write strobe, ``cmd_data[7]``
   * - 12
     - flop ``pend``, AOI21 ``pend_rest_n``, MUX2 ``read_7``, NAND2 ``pend_next``, NOR2 ``busy_seen``, OAI21 ``pend_busy_n``
     - coefficient write strobe, read data bit 7
   * - 13
     - flop ``lost``, INV ``lost_next``, NAND2 ``pend_kept``, NOR2 ``pend_idle``
     - ``coef_waiting``
   * - 19
     - INV ``seen_n``, NAND2 ``lost_held_n``, NOR2 ``idle_next``
     - ``cfg_state`` next value, ``status_seen``
   * - 21
     - NOR2 ``lost_set``
     - ``status_seen``
   * - 23
     - AOI21 ``lost_next_n``, INV ``take_n``, NAND2 ``lost_set_n``, NOR2 ``take_kept``
     - status transfer strobe, first status after a local reset
   * - 25
     - NOR2 ``first_wait``
     - ``status_seen``, first status after a local reset
   * - 59
     - OAI21 ``busy_kept_n``, INV ``busy_kept``
     - read control's strobe take, ``READ_OFFSET`` zero test, ``offset_busy``

The new wires add 5.2 mm (base) and 5.6 mm (final) in all, each net
estimated by its pins' bounding box, of which the offset count's gates take
0.4 and 0.6 mm. The longest are ``sticky[7]`` to its
loads (589 um base), the multiplexer's output to the return FIFO
(495 um final), the coefficient write strobe (467 um base), the cleared
``STICKY`` write term (447 um final) and the bridge's idle next state to
``busy_seen`` (403 um base). The link reset root lies 327 um (base) and
200 um (final) from its OAI21. All of them lie on paths with more than
0.6 ns of slack.

Slack
^^^^^

Before the layout, each path through the new logic was estimated from the
reach figures above at 2 ns or more of setup slack at the slow corner,
since each gate joins logic that settles early in the cycle, except the path
through the state's next value, which arrives 7.2 ns after the edge on the
base and leaves about 0.8 ns for two gates and their wires. The routed
layouts give (worst path through any gate of the class, the crossing from
``fresh`` against its 8 ns limit):

.. list-table::
   :header-rows: 1

   * - Path through the new logic
     - Setup, slow, base / final
     - Hold, fast, base / final
   * - ``cfg_state`` next value to ``coef_pend``
     - +0.693 / +3.262 ns
     - +0.558 / +0.473 ns
   * - status transfer strobe to ``coef_pend``
     - +3.800 / +1.866 ns
     - +0.484 / +0.608 ns
   * - status transfer strobe to ``sticky[7]``
     - +3.759 / +1.890 ns
     - +0.331 / +0.581 ns
   * - ``STICKY`` write and ``cmd_data[7]`` to both flops
     - +2.591 / +2.677 ns
     - +0.592 / +0.934 ns
   * - ``sticky[7]`` and the address to the return FIFO
     - +1.788 / +2.134 ns
     - +0.563 / +0.602 ns
   * - ``fresh`` (local side) to both flops, 8 ns limit
     - +4.622 / +3.778 ns
     -
   * - link reset to ``sticky[7]``, recovery / removal
     - +5.095 / +4.766 ns
     - +0.826 / +0.944 ns
   * - strobe take, ``READ_OFFSET`` and the old next state to
       ``offset_busy``
     - +3.569 / +4.123 ns
     - +0.373 / +0.387 ns

The rows of the mark come from the layouts of the mark alone (runs: ECO 4).
With the offset count's gates routed as well, the path through the state's
next value reads +0.692 / +3.251 ns setup and +0.558 / +0.474 ns hold, within
0.011 ns of them, and the offset count's row comes from ``make
eco4-offset-paths`` and ``make eco4-final-offset-paths`` (runs: strobe during
a count). The worst setup path of each revision is the one of ECO 3 (+0.482
ns base, +0.687 ns final), and the worst hold path too.

The reset is asserted asynchronously, so the mark's D input must not dip
while the reset clears the registers that it reads. The reset term enters
the OAI21 next to the flop, from the active-high net of the link reset tree
that lies on the reset path of every register that the mark reads (the
scan-mode multiplexer's output), so it holds D before any of them can change
it. ``make eco4-reset-race`` and ``make eco4-final-reset-race`` time it with
OpenSTA's clear arcs enabled, from the reset synchronizer's output, on the
routed parasitics, and fail if the reset term is not first:

.. list-table::
   :header-rows: 1

   * - Reset fall reaches
     - Slow, base / final
     - Fast, base / final
   * - ``pend_busy_n`` low through the reset term, latest
     - 0.799 / 0.601 ns
     - 0.321 / 0.236 ns
   * - the state term at the OAI21, earliest
     - 2.194 / 2.481 ns
     - 0.828 / 0.934 ns
   * - the other hold terms at the NAND2, earliest
     - 2.484 / 3.243 ns
     - 0.927 / 1.213 ns

The reset term wins by 1.40 ns (base) and 1.88 ns (final) at the slow
corner and by 0.51 ns and 0.70 ns at the fast corner. The check failed, as
it must, when the reset term was taken through a state flop instead. A
``COEF_HI`` executed in the cycle in which the reset begins may or may not
leave its word and its mark, as any register write then.

Clocks, resets and scan
^^^^^^^^^^^^^^^^^^^^^^^

Each spare flop's clock pin is moved from its tie to the nearest
``lnk_clk`` leaf that drives flops alone and has room, which then drives one
sink more. Leaves that drive a clock gate are left alone: an earlier map
hung a flop on the leaf of the waiting word's clock gate, which delayed that
gate's clock and cut the hold slack of the paths into the waiting word to
+0.065 ns.

.. list-table::
   :header-rows: 1

   * - Flop
     - Base leaf, sinks after
     - Final leaf, sinks after
   * - ``pend``
     - ``clknet_leaf_150_lnk_clk``, 8
     - ``clknet_leaf_219_lnk_clk``, 7
   * - ``lost``
     - ``clknet_leaf_100_lnk_clk``, 8
     - ``clknet_leaf_219_lnk_clk``, 7

The skew of ``lnk_clk`` is expected to stay near that of ECO 3, since each
flop joins a leaf that already clocks flops; the sign-off command's clock
check and the project's clock report give the figures (runs: ECO 4).
``pend`` keeps ``RESET_B`` on its tie-high cell, since the mark must survive
the link reset. ``lost`` takes ``RESET_B`` from the nearest net of the link
reset tree that serves the sticky bits and has room for one load. Both flops
keep ``SCE`` and ``SCD`` tied low and stay off the scan chains, so the chains
and the scan shift are those of ECO 1. Scan then tests neither flop nor the
18 (base) or 19 (final) gates, whose faults are seen only by function, and
the return FIFO's bit 7 now captures ``sticky[7]``, which is not on a chain,
whenever the scanned address decodes ``STICKY``: test patterns must be made
again for each ECO 4 netlist with both flops unknown (DR-38).

Antennas and inventory
^^^^^^^^^^^^^^^^^^^^^^

The ECO routes only the nets that it changed and then runs the antenna
check. A violation stops the stage, since a diode is a base-layer cell; the
fix would then be a jump to a higher layer near the gate, routed in the ECO
script. Neither revision had a violation.

After ECO 4 the base has 536 spare cells (99 islands) and the final 541
(101 islands). Every island keeps a flop of each clock that it serves but
islands 21 and 24 (base) and 12 and 13 (final), which have given their
``lnk_clk`` flop, and 28 of the larger islands in either revision keep
their AOI21, OAI21 and MUX2. With those two flops gone, the free
``lnk_clk`` spare flops no longer reach every register within 200 um: the
farthest register lies 215.2 um from one in the base (3 registers beyond
200 um) and 260.1 um in the final revision (101 registers, around the
bridge's link side), so a later fix there pays a longer wire. The floorplan
check judges the islands' reach with the taken flops, which the fix's map
names, and reports the free flops' reach.

Long-reach derivative
---------------------

Release 2.0 is the block of release 1.3 with
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` delay buffers, which hold 1024 complex
samples (33.3 us) per carrier, twice the block's depth. Its two levels are
``cpri_dfr_lr`` (base) and ``cpri_dfr_final_lr`` (final revision with the
gain). Like the block's two revisions they share outline, pins, macro
placement and grid, and the final revision is laid out on the base's
floorplan database. The RTL and the bench of each level are patches applied
after release 1.3's, so releases 1.0 to 1.3 stay as they are. What changes at
the registers is given in the interface specification, section
*Long-reach derivative*.

Function
^^^^^^^^

Only the buffers and what counts in them change. A sample of basic frame
``X`` is written at address ``8 (X mod 128) + index``, and the write pointer
is ``8 X`` plus the number of whole four-cycle groups of the basic frame that
have passed. A hyperframe is 256 basic frames of 8 samples, so the 11-bit
pointer wraps once per hyperframe, and a radio frame is exactly 300 turns of
the buffer. The pointer crosses to ``loc_clk`` as 11-bit Gray code. The read
pointer is 11 bits, the fill is ``(w - r) mod 2048`` and the loop's error is
one bit wider. The loop filter, the phase accumulator and the target are the
block's (section *Read control*). The revision cells give ``ID[15:8]`` the
values 0x03 and 0x04 from the package's ``REVISION``.

Read path
^^^^^^^^^

The deeper array is about 0.85 ns slower at the slow corner. The late arc
is the output's rise, which sets setup, and the early arc is its fall, which
sets hold.

.. list-table:: Clock to ``B_DOUT`` in the kit's Liberty
   :header-rows: 1

   * - Corner, arc and point of the table
     - 512x32 (ns)
     - 1024x32 (ns)
   * - slow, late arc, whole table (clock slew 8 ps to 0.6 ns, load 0.8 to
       64 fF)
     - 6.56 to 6.86
     - 7.41 to 7.71
   * - slow, late arc, clock slew 0.19 ns and load 5.1 fF
     - 6.62
     - 7.48
   * - slow, late arc, clock slew 0.35 ns and load 64 fF
     - 6.78
     - 7.64
   * - slow, early arc, whole table
     - 6.45 to 6.73
     - 7.30 to 7.58
   * - fast, late arc, whole table
     - 2.39 to 2.51
     - 2.72 to 2.84
   * - fast, early arc, whole table
     - 2.35 to 2.47
     - 2.68 to 2.79

The block reads a buffer in one cycle into a capture register beside the
macro (section *Read margin*). The same budget for the 1024x32 fails:

.. list-table:: One-cycle read, slow corner
   :header-rows: 1

   * - Item
     - 512x32 (ns)
     - 1024x32 (ns)
   * - period
     - 8.138
     - 8.138
   * - setup uncertainty
     - -0.25
     - -0.25
   * - clock to ``B_DOUT`` at 0.19 ns and 5.1 fF, with 5% late derate
     - -6.95
     - -7.86
   * - setup of the capture register (``sg13g2_sdfrbpq_1``)
     - -0.32
     - -0.32
   * - margin
     - 0.62
     - -0.29

These figures leave out the wire, so they hold for a register at the pin.
Even at the table's lightest point (8 ps of clock slew and 0.8 fF) the
access takes 7.41 ns, 7.78 ns with derate, and the margin is -0.21 ns. No
placement of the capture register closes the path. At 0.35 ns of clock
slew and the pin's full 64 fF the access takes 7.64 ns, the pin's output
slew of 0.23 ns raises the setup to 0.39 ns, and the margin is -0.53 ns.

A later capture clock gains its extra delay less the 5% early derate, so
the capture registers would need their clocks 0.30 to 0.56 ns after the
macros'. The skew limit of 0.6 ns counts every register and macro clock
pin, and release 1.3's local tree already spread 0.36 ns without such an
offset, so even the smaller figure takes the tree over the limit. The
capture register's own path to the window, across the channel to the east
strip, would also lose the same time.

The derivative therefore takes the read data two edges after the read. Each
lane's capture register, 128 flops loaded at every edge ``R + 1``, is
removed, and the window and operand registers, which loaded from it at
``R + 2``, load straight from the buffer outputs at ``R + 2``. The
derivative's functional constraints set a multicycle path of 2 for setup and
1 for hold from the buffer macros, with the reason. The hold check thus
stays at the read edge. Data from a read at edge ``E`` must not reach a
register before that register's hold window at ``E`` closes, and the fast
corner's earliest output, 2.68 ns after the clock, meets that easily.

Timing analysis can't see whether the data of a read at ``R`` is still on
the pins at ``R + 2``. The kit's data sheet shows the output held through
cycles without an operation, so the data stays as long as the buffer is not
read at ``R + 1``. Each buffer has its main read at ``R = P + 4 + 4j + k``,
as in the block, and its next main read at ``R + 4``. For a step of 2 the
skipped sample is now read at ``R - 2`` instead of ``R - 1``, and the window
takes it at ``R``, one edge earlier than in the block. The rule is that no
register takes a buffer's data at an edge that follows a read of that buffer
by one edge. While the read side runs, a read of a buffer is followed by its
next read two edges later at the earliest, so every load meets the rule.

.. list-table:: Reads of one buffer around its main read
   :header-rows: 1

   * - Read at
     - Kind
     - Loaded at
     - Edge that must not read the buffer
   * - ``R - 2``
     - prefetch, step of 2
     - ``R``
     - ``R - 1``
   * - ``R``
     - main read
     - ``R + 2``
     - ``R + 1``
   * - ``R + 2``
     - prefetch of the next slot, step of 2
     - ``R + 4``
     - ``R + 3``

Reads of slots that a slip or a freeze cancels still reach the memories
(section *Read control*). After a slip, a killed slot's read of a buffer at
``P + 3 + k``, with ``k`` the buffer's slot position, and the new first slot's
read of it at ``P + 4 + k`` can be consecutive. This is harmless, because a
killed slot loads nothing (``window_en`` is gated by the slot's live mark),
and the first slot has no prefetch, so no load follows the earlier read by one
edge.

The earlier prefetch needs the step of a slot one edge earlier. Buffers 0 and
4 are read first in a slot, and their read enables and address copies are
registers at their pins. In the block these registers load the prefetch one
edge after read control advances the phase, from the token line. For a
prefetch at ``R - 2`` they must load at that edge itself, before the token
line holds the step. Read control therefore computes the step one cycle ahead.
At the slot position where the increment is loaded, a flag ``step_two`` takes
the carry of the increment plus the phase into bit 25, which is exactly a step
of 2. The flag skips the clamp on the increment, which can change that carry
only at a phase of 0, where a step of 2 never occurs. The prefetch enable of
buffers 0 and 4 is the slot start gated by this registered flag, so the phase
adder stays off the path that crosses the die, and only the slot-start logic
and about 2 mm of buffered wire remain on it. An assertion, ``step_ahead``,
checks at every slot start that ``step_two`` equals a step of 2 from the
adder. Buffers 1 to 3 and 5 to 7 take their prefetch from the token line, one
position earlier than in the block. The flag's own path runs from the loop's
registers through the increment sum and a second adder to the compare. It is
one adder longer than the increment's path, but it stays inside read control
and has the whole local cycle.

The read rule is checked in simulation by a second assertion in the RTL,
``read_gap``, because the testbench doesn't reach inside the block. For every
buffer ``b`` that feeds carrier ``c``, ``window_en[c] |-> !$past(rd_en[b])``
holds, clocked on ``loc_clk`` and disabled during the local reset.
``window_en[c]`` in the cycle before an edge loads the window at that edge,
and ``$past(rd_en[b])`` is the enable that the buffer took at the edge before.
The assertion must be seen to fail once, with the prefetch left at ``R - 1``,
and it runs in every bench run, the slip, freeze and reset runs included. The
bench also holds the reference fill at 1008, a delay that needs more than 512
samples of buffer, and at 16. At 1008 it applies a link reset alone and a
local reset alone and checks the samples after each.

.. list-table:: Buffer output to window or operand register, slow corner
   :header-rows: 1

   * - Item
     - ns
   * - two periods
     - 16.276
   * - setup uncertainty
     - -0.25
   * - clock to ``B_DOUT`` at the table's slowest point, 7.71 with 5% derate
     - -8.10
   * - setup at 0.23 ns of data slew
     - -0.39
   * - clock skew at its limit
     - -0.60
   * - left for the wire, its buffers and the operand multiplexer
     - 6.93

The farthest pins, at the west end of the west column, lie about 2.9 mm of
route from the far side of the east strip. A ``B_DOUT`` pin may drive 0.064
pF, about 330 um of wire at the slow corner, so placement buffers the read
data. With ``sg13g2_buf_4`` every 300 um, the flow's signal wire (2.07
ohm/um, and 0.194 fF/um at the slow corner) costs about 0.92 ns/mm with
derate, or 2.7 ns over 2.9 mm, which leaves about 4 ns for the multiplexer.

.. list-table:: Lane edges of a sample read at ``R``
   :header-rows: 1

   * - Edge
     - Block
     - Long-reach derivative
   * - ``R - 2``
     -
     - prefetch read of the skipped sample, step of 2
   * - ``R - 1``
     - prefetch read of the skipped sample, step of 2
     -
   * - ``R``
     - buffer read, capture of the prefetched sample
     - buffer read, window shift with the prefetched sample
   * - ``R + 1``
     - capture register beside the macro, window shift with the prefetched
       sample
     - no load from this buffer, its output settles
   * - ``R + 2``
     - window shift and operand select, from the capture register
     - window shift and operand select, from the buffer output
   * - ``R + 3`` to ``R + 7``
     - products, tap sum, final add, shift and saturation
     - as in the block
   * - ``R + 8``
     - output register, base revision
     - as in the block
   * - ``R + 10``
     - output register, final revision
     - as in the block

The read, window and operand edges are the block's, and only the capture
register goes. The two cycles from the read to the window are spent on the
macro's access and the wire, as the block spent them on the access, the
capture register and the wire, so no cycle is lost and none is won back. The
read latency stays 8 local cycles in the base revision and 10 in the final
revision, the same for every carrier, and the output timing from the frame
strobe is unchanged.

Die size
^^^^^^^^

The outline follows the block's rule, 54% utilization with the final
revision's synthesized netlist after scan replacement, macros included. With
``A`` the standard-cell area and ``M`` the macro area, the core is
``C = (A + M) / 0.54``. A 3:2 die of height ``H`` with a margin ``m`` between
die and core on every side gives ``(1.5 H - 2m)(H - 2m) = C``, so::

    H = (5m + sqrt(m^2 + 6C)) / 3
    W = 1.5 H

``A`` is measured on the derivative's final netlist, and the run record
gives it with the outline as set. The planning input is the locked ceiling's
``A`` of 0.745 mm2.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - delay buffer, 8 placed
     - 685.49 x 385.37 um, 2.113 mm2 in all
   * - coefficient memory, 2 placed
     - 784.48 x 64.36 um, 0.101 mm2 in all
   * - macros, ``M``
     - 2.214 mm2
   * - standard cells of the final revision, ``A`` (planning input)
     - 0.745 mm2
   * - core at 54%, ``C``
     - (0.745 + 2.214) / 0.54 = 5.480 mm2
   * - die at 3:2 with ``m`` = 15.5 um
     - 2905.9 x 1937.2 um (5,629,400 um2, at most 5,630,000 by the lock)
   * - core
     - 2874.9 x 1906.2 um

The macros alone fill 40.4% of this core, against 34.8% in the block. The
core is snapped down to whole sites of 0.48 um and rows of 3.78 um, as in
the block. The removed capture registers take 256 scan flops, about 16,300
um2, out of ``A``. The spare islands are placed by the flow after the
floorplan and count only in the routed figure.

The final revision's netlist after scan replacement measured ``A`` = 0.756
mm2 (2,970,428 um2 with the macros), 0.011 mm2 over the planning input, so
the rule asks for a core of 5.501 mm2 and a die of about 2911 x 1941 um
(5.65 mm2), which the lock's 5,630,000 um2 does not allow. The die is
therefore 2904 x 1936 um (5,622,144 um2), the 3:2 outline on whole microns
just inside the lock, with the core snapped to 5985 sites by 504 rows, 2872.8
x 1905.12 um from (15.36, 15.12). The final revision fills it to 54.3% and
the base to 53% after scan replacement, so the outline misses the 54% rule
by 0.3 points, within its rounding.

Arrangement
^^^^^^^^^^^

The buffers stand in two columns of four, in back-to-back pairs with a 30
um gap, as in the block. Buffer ``k`` stands in row ``k div 2 + 1``, counted
from the north, and in the west column when ``k`` is even. The core height
less four rows of 385.37 um and two gaps leaves ``H_core - 1601.48`` um of
channel, 303.6 um in the die as built. The middle channel serves four pin
edges and each outer channel two, so a 1 : 2 : 1 split was planned. It
overflowed 12,438 global-route edges in the final revision, because the
unpacker and write distribution settle in the middle channel between the
write stages, and setup was missed by 0.39 ns. The south channel therefore
takes a fifth and the north channel a quarter, and the middle channel the
rest. The north channel keeps a quarter and not a fifth, because at a fifth
a Metal5 pair of the channel grid fell into the upper back-to-back gap and
its via to TopMetal1 at the column gap broke the minimum-cut rule. Core
coordinates as built, in die coordinates:

.. list-table::
   :header-rows: 1

   * - Band
     - y (um)
     - Contents
   * - south channel
     - 15.12 to 75.60
     - pins of buffers 6 and 7
   * - row 4
     - 75.60 to 460.97
     - buffers 6 and 7, R0, pins down
   * - gap
     - 460.97 to 490.98
     - kept free of logic
   * - row 3
     - 490.98 to 876.35
     - buffers 4 and 5, MX, pins up
   * - middle channel
     - 876.35 to 1043.28
     - pins of buffers 2 to 5
   * - row 2
     - 1043.28 to 1428.65
     - buffers 2 and 3, R0, pins down
   * - gap
     - 1428.65 to 1458.66
     - kept free of logic
   * - row 1
     - 1458.66 to 1844.03
     - buffers 0 and 1, MX, pins up
   * - north channel
     - 1844.03 to 1920.24
     - pins of buffers 0 and 1

.. list-table::
   :header-rows: 1

   * - Strip
     - x (um)
     - Contents
   * - west strip
     - 15.36 to 435.36
     - link input, aligner, control and timing, unpacker, write distribution
   * - west column
     - 435.36 to 1120.85
     - buffers 0, 2, 4 and 6
   * - column gap
     - 1120.85 to 1151.04
     - kept free of logic
   * - east column
     - 1151.04 to 1836.53
     - buffers 1, 3, 5 and 7
   * - east strip
     - 1836.53 to 2888.16
     - read control, lane 0 and coefficient memory 0 (north half), lane 1
       and coefficient memory 1 (south half), output registers at the middle
       of the east edge

The write side, the link bus and the write distribution, reaches the buffers
from the west along the channels, and the read data leaves them eastward
into the east strip. The coefficient memories stand at the north and south
edges of the east strip with their pins facing inward, memory 0 in R0 and
memory 1 in MX. Unlike the block's, they leave the outer channels their full
height. Halos, the placement blockages on the gaps and the column gap, and
the write stages and address copies along each pin edge are as in the block.

Each buffer has 88 functional nets at its pin edge: 32 read data, 32 write
data, 2 x 10 address and four enables (``A_MEN``, ``A_WEN``, ``B_MEN`` and
``B_REN``). With its write pointer and write-valid flag, 12 nets that cross
to the local side, about 100 nets of each buffer run along its channel. They
run on the horizontal layers Metal3 and Metal5, whose tracks are 0.42 um
apart, while Metal1 holds the rails and cell pins. Metal2 and Metal4 run
vertically at 0.48 um, about 1428 tracks each under a buffer's pin edge of
685.49 um, for its 380 pins.

.. list-table:: Horizontal tracks of a channel
   :header-rows: 1

   * - Channel
     - Height (um)
     - Pin edges
     - Nets, bound
     - Tracks, Metal3 and Metal5
     - Use at the bound
   * - derivative, south
     - 60.5
     - 2
     - 200
     - 288
     - 69%
   * - derivative, north
     - 76.2
     - 2
     - 200
     - 362
     - 55%
   * - derivative, middle
     - 166.9
     - 4
     - 400
     - 794
     - 50%
   * - block, south or north
     - 177
     - 2
     - 200
     - 846
     - 24%
   * - block, middle
     - 282.6
     - 4
     - 400
     - 1344
     - 30%

The bound puts every net of every buffer of a channel through one cross
section. A real cross section carries about half of them, because a
buffer's write nets end at its pins and its read nets start there, so the
derivative's channels fill about a quarter to a third of their horizontal tracks, and
a Metal5 supply pair takes about 15 more where it crosses. The cells at a
pin edge (about 92 flops of the write stage, the address copies and the
synchronizers, about 84 hold delay cells on the 56 macro inputs, 32 read
data buffers and the ties) take up to about 8,000 um2 per buffer, about 17%
of a buffer's share of its channel outside the halos.

Clocks
^^^^^^

The clock settings are the block's (section *Clock trees*). The local clock
still enters at the south-west corner, and most of its loads are in the east
strip, now about 2.9 mm away. The insertion delay is estimated per 600 um
segment of the tree builder, ``sg13g2_buf_16`` driving the flow's clock wire
at the slow corner.

.. list-table:: Clock segment, slow corner
   :header-rows: 1

   * - Item
     - Value
   * - clock wire, capacitance scaled by 1.12
     - 2.49 ohm/um, 0.162 fF/um
   * - 600 um of wire
     - 1.49 kOhm, 97 fF
   * - ``sg13g2_buf_16`` input
     - 15.9 fF
   * - buffer delay at 0.2 ns of input slew into 113 fF
     - 0.21 ns
   * - wire delay, Elmore
     - 0.10 ns
   * - segment with 5% late derate
     - 0.32 ns, or 0.54 ns/mm
   * - two leaf levels (``sg13g2_buf_8`` into eight flops and 100 um), with
       derate
     - 0.35 ns

The longest route from a clock port runs to the far corner of its loads. For
``loc_clk`` that is the north-east corner of the east strip, 4.78 mm from the
port (3.95 mm in the block). For ``lnk_clk``, which enters at the north end
of the west edge and serves the west strip and the buffers' write side, it is
buffer 7's write stage at the east end of the south channel, 3.68 mm away
(3.31 mm in the block). The estimate is the segments of that route plus the
leaf levels, checked against the block's routed trees of release 1.3.

.. list-table:: Insertion delay, slow corner
   :header-rows: 1

   * - Clock
     - Block, estimate (ns)
     - Block, measured (ns)
     - Derivative, estimate (ns)
     - Derivative, scaled by the block's ratio (ns)
   * - ``loc_clk``
     - 2.47
     - 2.39
     - 2.91
     - 2.82
   * - ``lnk_clk``
     - 2.13
     - 2.27
     - 2.32
     - 2.49

Both fit 3.0 ns, ``loc_clk`` by only 0.1 to 0.2 ns. Note that the tree
stage's own figure uses the averaged wire and reads higher than the routed
one (2.504 against 2.063 ns in the block), so judge the limit on the routed
layout. If the routed figure is over 3.0 ns, the local clock's nets can be
held to Metal4 and Metal5, whose resistance in the kit (0.63 and 0.68
ohm/um) is about a quarter of the averaged clock wire's. That brings a
segment to 0.22 ns with derate and the estimate to about 2.1 ns. Skew
follows the balance of the tree more than its length. Release 1.3 read 0.36
ns on ``loc_clk`` and 0.49 ns on ``lnk_clk`` at the slow corner, and even if
skew grew with insertion delay the derivative would read 0.44 and 0.53 ns,
under the 0.6 ns limit. The run record gives the measured figures.

Power grid
^^^^^^^^^^

The grid is the block's (section *Power*): Metal1 rails joined to
TopMetal1, TopMetal1 stripes every 75.6 um as the supply pins, the sparse
Metal5 pairs every 151.2 um, and Metal5 stripes every 15 um over each macro.
The 1024x32's shortest supply pin, the 47 um ``VDD!`` strip, gets three of
those stripes, and the coefficient memory's 18.9 um pin stays the shortest.
The feed points follow the same strap rule, which gives about 38 VDD
stripes by 13 straps, or about 494 feed points on VDD (341 in the block).

Static drop depends on the current drawn near each feed point, not on the
size of the die. From the kit's typical Liberty, a 1024x32 takes 58.9 pJ per
write and 48.3 pJ per read against 42.3 and 36.0 pJ for the 512x32. At 30.72
million writes and reads a second per buffer that is 3.29 mW against 2.41
mW, and 7.1 mW more for the eight. The base revision then draws about 59.6
mW, or 49.7 mA at 1.2 V, about 0.10 mA per VDD feed point against the
block's 0.128 mA, and the buffers draw less per area than the block's (12.5
against 16.0 mW/mm2). The drop should therefore stay near the block's
measured 0.05 to 0.08% (releases 1.1 and 1.3), far under the 3% limit, and
would do so at twice that. The run record gives the measured drop.

Spare islands
^^^^^^^^^^^^^

The spare cells and revision cells of release 1.3 are carried over (section
*Spare cells and revision cells*): the same mix, every register within 150
um of an island's centre and within 200 um of a placed spare flop of its
own clock, every input and clock pin tied, and no spare on a scan chain. The
derivative has no frozen layout to add them to, so its own flow places the
islands by the same rule.

The count follows the area over which the registers of each clock lie,
rather than the number of cells. The derivative has about release 1.3's
cells, less the capture registers, spread over 5.480 - 2.214 = 3.27 mm2 of
core outside the macros against 3.750 - 1.306 = 2.44 mm2 in the block, 1.34
times as much. Release 1.3 needed 99 islands for the base (39,799 placed
cells) and 101 for the final revision (43,462), with every register within
176 um of a spare flop of its own clock. The derivative should need about
132 and 135 islands, with about 750 spare cells and 440 tie cells in the
base. The run record gives the measured count and reach.

The flow places them after detailed placement, in the free sites nearest
each island's centre, and places each revision pair beside the loads of its
bit. On this die a spare flop can land up to 75 um from its centre where the
logic is dense, and at release 1.3's cover of 150 um one register of the
base lay 210.7 um from its spare flop. The islands are therefore chosen to
cover every register within 130 um, and each serves one clock, because a
centre joined between the places of two clocks can lie beyond the cover of
both. The placement stage stops if any register lies more than 200 um from
a spare flop of its own clock.
