CPRI IQ deframer interface
==========================

``cpri_dfr`` terminates the CPRI downlink at line rate option 7 and hands
eight time-aligned antenna-carriers to the digital up-converter. This page
gives what you see at the ports and in the registers, with the timing and the
outcome of every case in which two requests meet. The formats of the link and
the internal structure are in the design plan (sections *Link format* and
*Units*). Release 2.0, the long-reach derivative, differs only as section
*Long-reach derivative* at the end of this page gives, and the figures
elsewhere on this page are the block's.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Reset
   * - ``lnk_clk``
     - SerDes recovered clock
     - 122.88 MHz
     - ``lnk_rst_n``, active low, asynchronous assert, released on ``lnk_clk``
   * - ``loc_clk``
     - radio PLL
     - 122.88 MHz
     - ``loc_rst_n``, active low, asynchronous assert, released on ``loc_clk``

The two clocks are asynchronous. Either may be up to 1000 ppm faster than the
other. Each reset is released inside the block two edges of its own clock
after the port rises. While ``scan_mode`` is 1 the reset ports act directly.

Ports
-----

Every output is registered. Inputs are sampled on the rising edge of the clock
named.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Description
   * - ``lnk_data``
     - in
     - 64
     - ``lnk_clk``
     - decoded link bytes, byte ``i`` on ``lnk_data[8i+7:8i]``, byte 0 first in time
   * - ``lnk_kflag``
     - in
     - 8
     - ``lnk_clk``
     - bit ``i`` marks byte ``i`` as a K character
   * - ``ulk_rd_data``
     - out
     - 32
     - ``lnk_clk``
     - register read data to the uplink framer
   * - ``ulk_rd_valid``
     - out
     - 1
     - ``lnk_clk``
     - read data is valid
   * - ``ulk_rd_ready``
     - in
     - 1
     - ``lnk_clk``
     - the uplink framer takes the read data
   * - ``ulk_hf_strobe``
     - in
     - 1
     - ``lnk_clk``
     - uplink hyperframe departure, one cycle high
   * - ``ulk_lof``
     - out
     - 1
     - ``lnk_clk``
     - loss of frame, 1 while the aligner is not locked
   * - ``frm_strobe``
     - in
     - 1
     - ``loc_clk``
     - 10 ms radio frame strobe, one cycle high
   * - ``smp_valid``
     - out
     - 1
     - ``loc_clk``
     - the sample outputs are valid
   * - ``smp_sof``
     - out
     - 1
     - ``loc_clk``
     - first sample of a radio frame
   * - ``smp_slot``
     - out
     - 2
     - ``loc_clk``
     - carrier within the lane
   * - ``smp_i0``, ``smp_q0``
     - out
     - 16 each
     - ``loc_clk``
     - lane 0 (carriers 0 to 3), two's complement
   * - ``smp_i1``, ``smp_q1``
     - out
     - 16 each
     - ``loc_clk``
     - lane 1 (carriers 4 to 7), two's complement
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     - test
     - test mode, 0 in function
   * - ``scan_in``
     - in
     - 16
     - test
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - test
     - chain outputs

Uplink read return
------------------

``ulk_rd_valid`` and ``ulk_rd_data`` follow the usual valid and ready rule. A
word is transferred at a rising edge of ``lnk_clk`` at which both
``ulk_rd_valid`` and ``ulk_rd_ready`` are 1. While ``ulk_rd_valid`` is 1 and
the word has not been transferred, ``ulk_rd_data`` holds its value and
``ulk_rd_valid`` stays 1. Read words are returned in the order in which their
packets arrived. While ``ulk_rd_valid`` is 0, ``ulk_rd_data`` is 0.

A return FIFO of four words sits behind the port. A read packet that finds the
FIFO full is dropped and counted in ``READ_DROPS``. The FIFO is full when it
holds four words, the one on the port included. A read that finds it so is
dropped even if the framer takes a word in the same cycle. A read meets the
FIFO at the edge at which, with the FIFO empty, its word would reach the port.
The first word of a read reaches the port at most 8 link cycles after the last
byte of its control word was sampled at ``lnk_data``.

With the FIFO empty, ``ulk_rd_valid`` rises 3 link cycles after the edge that
sampled the control word's last byte when K28.5 is in lane 0, and 2 link
cycles after it with K28.5 in any other lane. The packet is taken from the
control word's second link cycle in every lane, and only the position of the
last byte moves.

Sample output
-------------

Each local cycle carries one complex sample on each lane while ``smp_valid``
is 1. In the four cycles of a slot, ``smp_slot`` counts 0, 1, 2, 3 and lane
0 carries carrier ``smp_slot`` while lane 1 carries carrier ``smp_slot + 4``.
``smp_sof`` is 1 in the cycle of slot position 0 whose samples are the first
of a radio frame. While ``smp_valid`` is 0 every other sample output is 0. A
disabled carrier (``CARRIER_ENABLE``) gives 0 on I and Q in its cycles, with
``smp_valid`` still 1. A carrier that the active slot map leaves out gives 0
in the same way once the read side reaches the basic frames written after
the map swap, because its buffer is written with 0 at every address that no
sample fills. The same holds for each index of a container that the map
leaves out.

Timing from the frame strobe
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let ``S`` be the rising edge of ``loc_clk`` at which ``frm_strobe`` is sampled
1 after having been sampled 0. The frame point is ``P = S + READ_OFFSET``
(edges, with the value at ``S``). At an alignment, buffers ``k`` and ``k + 4``
are read at address 0 at edge ``P + 4 + k`` for ``k`` from 0 to 3, and every
later slot ``j`` reads them at edge ``P + 4 + 4j + k``. The sample that carrier ``c`` computes from a read
at edge ``R`` appears on the ports in the cycle after edge ``R + L``, where the
read latency ``L`` is 8 local cycles in the base revision and 10 in the final
revision, the same for every carrier.

The read side has three ways of taking a frame point:

* Alignment. The read side is not running, the configuration is valid, every
  coefficient phase has been written since the last local reset, and the
  reference carrier's write-valid flag is 1. The read pointer is set to
  address 0 (with the write pointer's wrap bit), the phase to 0, the loop's
  target fill to the fill at that moment, and every window is cleared. The
  first slot's outputs carry ``smp_sof``. The target is kept until the next
  alignment, so the loop holds the fill, and with it the delay from the
  frame strobe to the samples, at its value at the alignment.
* On time. The read side is running and ``P`` lies exactly ``FRAME_CYCLES``
  edges after the previous frame point. Nothing changes except that the slot
  that starts at ``P + 4`` carries ``smp_sof``.
* Slip. The read side is running and ``P`` lies anywhere else. The read side
  aligns again at ``P`` and ``STROBE_SLIP`` is set. Slots that started at or
  before ``P`` are completed and their outputs are valid; cycles after them and
  before the new first slot's output have ``smp_valid`` at 0.

When ``FRAME_CYCLES`` edges pass after a frame point with no new one, the read
side takes a frame point there itself (the flywheel), carries ``smp_sof`` on
the slot that starts 4 edges later, and sets ``STROBE_MISSING``. If
``FRAME_CYCLES`` is written below the edges already counted since the last
frame point, no flywheel frame point comes until the next strobe, or until the
21-bit count wraps and reaches ``FRAME_CYCLES`` again (within 2^21 edges, 17.1
ms, of the write), so ``smp_sof`` and ``STROBE_MISSING`` stop that long while
samples flow.
A strobe that is sampled while the read side may not align (configuration not
valid, a coefficient phase not written since the last local reset, or the
reference carrier's write-valid flag 0) is ignored. ``FRAME_CYCLES`` must be
a multiple of 4.

A strobe that is sampled while the read side counts ``READ_OFFSET`` down
towards a frame point restarts the count from the new ``S``. The earlier frame
point is dropped and never taken. A strobe sampled at the frame point's own
edge starts a new count, and that frame point is still taken.

Resampling
^^^^^^^^^^

Let ``x_c[n]`` be carrier ``c``'s decompressed sample at read position ``n``
and ``h[p][t]`` the coefficient of tap ``t`` for phase ``p``. In slot ``m`` the
read side advances by a step ``s_m`` of 0, 1 or 2 and takes a phase ``p_m``
from 0 to 63. At alignment ``n_0 = 0`` and ``p_0 = 0``, and ``n_m = n_(m-1) +
s_m``. Each carrier's window holds ``x_c[n_m - t]`` for ``t`` from 0 to
``TAPS - 1``; entries from before the alignment are 0. The output for I (and
likewise Q) is::

    acc = sum over t of h[p_m][t] * x_c[n_m - t]        (exact, signed)
    y   = saturate16((acc + 512) >> 10)                 (arithmetic shift)

Coefficients are 12-bit two's complement with 10 fraction bits, so 1024 is
unity. ``s_m`` and ``p_m`` are the same for every carrier in a slot. They come
from the loop in the design plan (section *Read control*); their exact values
depend on the crossing of the write pointer, so a testbench should find them
from the outputs, with ``n_m`` never decreasing and ``n_m + p_m / 64``
advancing by at most 2 per slot.

Register access
---------------

Registers are read and written by configuration packets in the
vendor-specific control words (design plan, section *Configuration
packets*). A packet is executed only if the aligner is locked in the second
link cycle of its control word. Addresses are 16 bits and data 32 bits. Reads
of unmapped addresses return 0 and writes to them are ignored. Bits not listed
read 0.

Link registers
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0xCDF0\ *RR*\ 03
     - [31:16] 0xCDF0, [15:8] revision *RR* (see Revision field), [7:0] ``TAPS``
   * - 0x0001
     - ``LINK_STATUS``
     - RO
     - 0
     - [0] locked, [3:1] lane of K28.5, [15:8] hyperframe number
   * - 0x0002
     - ``STICKY``
     - RW1C
     - 0
     - [0] ``LOF_SEEN``, [1] ``MAP_CONFLICT``, [2] ``LOCAL_RESET_SEEN``,
       [3] ``STROBE_SLIP``, [4] ``STROBE_MISSING``, [5] ``FILL_OVERFLOW``,
       [6] ``FILL_UNDERFLOW``, [7] ``COEF_LOST`` (release 1.4 only, see
       *Coefficient word lost in a link reset*; bit 7 reads 0 in the other
       releases)
   * - 0x0003
     - ``CRC_ERRORS``
     - RW
     - 0
     - [15:0] packets with a CRC mismatch, saturating; any write clears
   * - 0x0004
     - ``BAD_PACKETS``
     - RW
     - 0
     - [15:0] packets with a good CRC and an unknown type, saturating; any
       write clears
   * - 0x0005
     - ``READ_DROPS``
     - RW
     - 0
     - [15:0] read packets dropped at a full FIFO, saturating; any write clears
   * - 0x0006
     - ``HF_RX_TIME``
     - RO
     - 0
     - ``TIME`` at the edge that sampled the last locked hyperframe's K28.5
   * - 0x0007
     - ``HF_TX_TIME``
     - RO
     - 0
     - ``TIME`` at the edge that sampled ``ulk_hf_strobe`` rising
   * - 0x0008
     - ``LOCAL_STATUS``
     - RO
     - 0
     - the local side's last status; from a local reset until
       ``LOCAL_RESET_SEEN`` is set it shows the values from before the reset:
       [9:0] reference fill ([10:0] in the long-reach derivative),
       [16] running, [17] local configuration valid, [18] every coefficient
       phase written since the last local reset
   * - 0x0009
     - ``MAP_SWAP``
     - RW
     - 0
     - write 1 to [0]: swap at the next basic frame; reads [0] 1 while pending
   * - 0x000A
     - ``TIME``
     - RO
     - 0
     - free-running count of link cycles since the link reset ended
   * - 0x0100 + k
     - ``MAP_SHADOW``
     - RW
     - default map
     - [2:0] carrier, [5:3] index in the container, for sample slot k (0 to 63)
   * - 0x0140 + k
     - ``MAP_ACTIVE``
     - RO
     - default map
     - the map in use, same fields

The default map gives slot ``k`` carrier ``k mod 8`` and index ``k div 8``.
The K28.5 lane is chosen by the link, not by you, so check a map against
lane 0: if no two slots of one carrier complete in the same link cycle there,
the map loses no sample in any lane (design plan, section *Containers and
slot map*).
``TIME`` is 0 at the first edge after the link reset is released inside the
block and counts every edge after it. A timestamp is the value of ``TIME`` at
the edge that sampled the event at the port. The K28.5 that moves the aligner
from ``VERIFY`` to ``LOCKED`` counts as a locked hyperframe's, so
``HF_RX_TIME`` is first written at that edge.

``LOCAL_RESET_SEEN`` is set only after a local reset, when the first local
status after it reaches the link side. A link reset, power-up included, never
sets it, so ``STICKY`` reads 0 after power-up.

With both domains out of reset, a local event sets its ``STICKY`` bit, and
``LOCAL_STATUS`` follows the local side, within 48 link cycles.

A swap requested by ``MAP_SWAP`` waits while the aligner is not locked, and
``MAP_SWAP`` reads 1 until it is done.

Local registers
^^^^^^^^^^^^^^^

These registers act in the ``loc_clk`` domain. The control unit keeps their
master copies, and reads return the master copy. The five registers cross to
the local domain together, as one transfer, and so do the eight ``GAIN``
registers of the final revision. A write to any of them sends them all from
their master copies, and the local domain takes the values in the same
cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Fields
   * - 0x0200
     - ``CARRIER_ENABLE``
     - 0xFF
     - [7:0] one bit per carrier
   * - 0x0201
     - ``REF_CARRIER``
     - 0
     - [2:0] carrier whose fill steers the loop
   * - 0x0202
     - ``READ_OFFSET``
     - 0
     - [15:0] local cycles from frame strobe to frame point
   * - 0x0203
     - ``FRAME_CYCLES``
     - 1228800
     - [20:0] local cycles in a radio frame, a multiple of 4
   * - 0x0204
     - ``LOOP_GAIN``
     - 0x0000_030C
     - [3:0] proportional shift ``KP``, [11:8] integral shift ``KI``
   * - 0x0210 + c
     - ``GAIN``
     - 0x40
     - [7:0] gain of carrier c (0 to 7), two integer and six fraction bits;
       final revision only, the base reads 0 here

In the final revision each carrier's sample is multiplied by its gain ``g``,
rounded half to even and saturated, ``y' = saturate16(round_half_even(y g /
64))``, so 0x40 passes the sample unchanged.

Coefficients
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x1000 + 2p
     - ``COEF_LO``
     - WO
     - bits [31:0] of phase p's word, held until the next ``COEF_HI``, which
       takes them whatever its phase
   * - 0x1001 + 2p
     - ``COEF_HI``
     - WO
     - bits [63:32]; writes the 64-bit word into both lanes' memories

Tap ``t`` of a phase is bits ``[12t+11:12t]`` of its word. Reads of these
addresses return 0. The memories are not reset and keep their contents
through either reset. A local reset that arrives during a coefficient write
can damage any phase, so the read side does not align after power-up or
after a local reset until all 64 phases have been written since that reset
(``LOCAL_STATUS`` bit 18). A link reset alone leaves this state as it is.

Resets of one domain
--------------------

Link reset alone
  The aligner returns to its search, ``ulk_lof`` is 1, the return FIFO
  empties, ``ulk_rd_valid`` is 0, every link register and master copy takes
  its reset value and the slot maps return to the default. Every write-valid
  flag drops, so the read side freezes its loop and holds ``smp_valid`` at 0.
  A freeze cancels every slot already read, so their samples are not output.
  What follows differs between the revisions of release 1.1 and those of
  ECO 1 (release 1.2); see *Link reset alone in ECO 1* below.

  Release 1.1: when the reset ends the control unit sends every local
  register again, now with its reset value, and then the transfer that marks
  the local configuration valid. The read side aligns again at the first
  frame point after the link has locked, on those reset values. When software
  then writes a ``READ_OFFSET`` that differs from 0, the read side slips at
  the next strobe and sets ``STROBE_SLIP``, so the up-converter receives
  samples at the wrong delay from the strobe from the lock until that slip.
  With a ``FRAME_CYCLES`` other than its reset value the read side slips at
  the first strobe after the lock even without a write, and sets
  ``STROBE_MISSING`` as well.

Local reset alone
  The read side stops, ``smp_valid`` is 0 and the loop's state is cleared.
  The link side carries on. When the local reset ends, the control unit sends
  every local register again, then a transfer that marks the local
  configuration valid, and sets ``LOCAL_RESET_SEEN``. A strobe before that
  transfer is ignored. A coefficient write that had not been acknowledged when
  the local reset began is sent again when the reset ends, ahead of the
  registers. The whole transfer ends within 256 link cycles. The read side
  then waits until all 64 coefficient phases have been written again, so
  you must reload the coefficients after every local reset. Write
  coefficients after ``LOCAL_RESET_SEEN`` is set.

No port accepts a transfer while the logic behind it is in reset. The
internal reset ends two edges after the reset port rises, so inputs sampled
at those two edges are ignored and inputs are taken from the third edge on.
A K28.5 in the first cycle after a link reset is therefore not taken, and the
aligner starts on the next one. A configuration transfer waits until the
local domain is out of reset.

Link reset alone in ECO 1
-------------------------

This section gives the behaviour of both ECO 1 revisions (release 1.2, base
and final). It replaces the release 1.1 text above for them; everything else
on this page holds for both releases.

The cause of the release 1.1 behaviour is that a link reset returns the
master copies to their reset values and the control unit then sends them to
the local side, which overwrites a configuration that the link reset never
touched. In ECO 1 the control unit does the reverse: it takes the local
registers back into its master copies and sends nothing.

Link reset alone
  The reset acts on the link side as above. The local registers, the mark
  that the local configuration is valid, the coefficients and their load
  mask are kept. When the reset ends, and once the local side is out of
  reset, the control unit loads every master copy (the five local registers,
  and ``GAIN`` in the final revision) from the value that the local side
  uses. It loads them at the first status transfer from the local side that
  it takes seven or more link cycles after the reset ends, and confirms the
  load at the next status transfer that is not the first since a local reset.
  Until it has confirmed the load it starts no transfer to the local side, so
  the local registers cannot change while it reads them. This takes at most
  64 link cycles after the later of the two resets has ended, well inside the
  66.7 us that the aligner needs to lock, so no packet can be executed before
  it while the local side is out of reset. If the confirming status shows
  that the local configuration is not valid (a local reset had cut off its
  transfer), the control unit then sends the master copies and the valid
  mark, as after a local reset.

  While the local side is held in reset no status comes, and the load waits.
  A write of a local register in that time ends the wait without a load,
  because the master copies then hold what the local side must get. They
  are sent, with the valid mark, when the local side leaves reset, so a
  write made while the local reset is held past the lock is kept.

  The read side aligns again at the first frame point after the link has
  locked, on the values that software wrote before the reset. With the same
  frame strobe, that frame point falls on the same local cycle of the frame
  as before the reset, ``smp_sof`` comes in the same slot position, and the
  delay from the strobe to the samples is the same. Writing the same value
  to a local register changes nothing on the local side, so the re-lock
  sequence of the integration notes, which writes every local register
  again, sets no ``STROBE_SLIP``. A changed ``READ_OFFSET`` written after the
  re-lock takes effect at the next strobe as a slip and sets
  ``STROBE_SLIP``, as in release 1.1; a larger offset can also set
  ``STROBE_MISSING`` once.

  If the strobe is stopped during the reset, ``smp_valid`` stays 0 after the
  re-lock until the next strobe, at which the read side aligns without a
  slip.

Reads of the local registers
  A read returns the master copy. The master copy differs from the value
  that the local side uses only in these windows, in none of which a read
  can be executed or can see a value that the local side never takes:

  * from a write of a local register until its transfer has been taken by
    the local side, at most 24 link cycles when the bridge is idle;
  * from a link reset until the load above is confirmed, when the master
    copies hold their reset values and the aligner is not locked;
  * from a local reset until the control unit has sent the master copies to
    the local side again (within 256 link cycles, as in release 1.1), when
    the local side holds its reset values.

Link reset during a transfer to the local side
  A transfer that the local side has taken before the reset takes effect
  there, and the load brings its values into the master copies. A transfer
  that it has not taken is lost, and the master copies get the values that
  the local side kept. Either way the master copies equal what the local
  side uses, and a write that was lost in the reset reads back as the old
  value. A coefficient word that the local side has taken is finished, as
  in release 1.1. A word that it has not taken, or one waiting behind it, is
  lost, and the load mask does not show it, so write such phases again.

Local reset during the re-lock
  If the local reset begins before the local side has sent the status that
  confirms the load, the control unit next takes a status that is the first
  since that reset, so it loads the master copies again, now from the local
  side's reset values, and sends them with the valid mark: the outcome is
  that of both resets together, except that ``LOCAL_RESET_SEEN`` is set if
  the control unit had taken a status after the link reset ended and before
  the local reset. If the confirming status had already left
  the local side, the load is confirmed with the values from before the
  local reset, and they are sent to the local side as after a local reset
  alone. In both cases the master copies end equal to what the local side
  uses, and the coefficients must be written again.

Both resets together
  The first status transfer after the local reset is the first since that
  reset, so the control unit loads the master copies from the local reset
  values, sends them and the valid mark, and does not set
  ``LOCAL_RESET_SEEN``. The outcome is that of release 1.1: reset values on
  both sides.

Local reset alone, power-up and the coefficient rule
  Unchanged from release 1.1.

Coefficient word lost in a link reset
-------------------------------------

This section gives the behaviour of both ECO 4 revisions (release 1.4,
``ID`` 0xCDF02103 and 0xCDF02203). Everything else on this page, and the
section *Link reset alone in ECO 1*, holds for them as for release 1.3.

A coefficient word is *outstanding* from the link cycle in which its
``COEF_HI`` write is executed until the control unit takes the local side's
acknowledge of it, which the local side gives once the word is in both
lanes' memories. The control unit holds at most two outstanding words, one
in transfer and one waiting behind it, so the words at stake are the word in
transfer and the last one written; a word waits behind another only while a
transfer is under way, for example while the local side is held in reset. A
``COEF_HI`` write while a word waits replaces the waiting word, so while the
local side is held in reset only the first and the last word written are
kept.
With the bridge idle a word is outstanding for 11 link cycles.

A link reset that begins while a word is outstanding may lose it. The word
is lost if the local side had not taken the transfer's request when the
reset began, and it is written if the local side had taken it; the control
unit can't tell which, because the reset clears its state. In release 1.4
the block shows such a reset in ``STICKY`` bit 7, ``COEF_LOST``:

``COEF_LOST`` set
  After a link reset alone that began while a word was outstanding, or
  while ``COEF_LOST`` was set. The control unit sets the bit when it takes
  the local side's first status transfer after the reset, which comes within
  64 link cycles after the later of the reset's end and the local side
  leaving reset, so before the link can lock, and a read after the re-lock
  finds it set. A word that the reset lost always sets the bit, unless a
  local reset also falls in the re-lock (below). The bit is also set when
  the local side had already taken the word and written it, if the reset
  began before the local side's acknowledge reached the control unit: the
  last few link cycles of each word's time outstanding. The bit then says
  that a word *may* have been lost.

``COEF_LOST`` not set
  After a link reset alone with no word outstanding and ``COEF_LOST``
  clear, and after a local reset alone, in which an outstanding word is sent
  again when the local reset ends (as in release 1.1). Whenever the first
  status after the link reset is the first since a local reset, it sets
  nothing and the control unit drops its mark of the word, because every
  phase must then be written again and ``LOCAL_STATUS`` bit 18 reads 0 until
  they are. This is so after both resets together, after a local reset that
  begins after the link reset but before the local side sends its first
  status after it, and after a link reset that begins after a local reset
  but before the control unit has taken the first status after that local
  reset. A local reset that begins within a few link cycles of such a status
  can fall either way. After power-up ``STICKY`` reads 0. A local reset
  after the bit is set leaves it set.

Clearing
  Write 1 to bit 7 of ``STICKY``. An event in the same cycle wins, as for
  the other bits. A link reset returns ``STICKY`` to 0, but while
  ``COEF_LOST`` is set the control unit keeps its mark of the lost word
  through the next link reset, so the bit is set again when the first status
  after that reset arrives: a loss stays shown until you clear it, however
  often the link drops before the re-lock, unless a local reset also falls
  in one of those re-locks, after which ``LOCAL_STATUS`` bit 18 shows that
  every phase must be written.

Only executed writes count. A ``COEF_HI`` packet that is still on the link,
or in a control word that is not executed because the aligner has lost lock,
is lost with the link like any other write and does not set the bit, so you
must also send again every coefficient write that you sent after the last
read whose return you received before the loss of lock.

The bit does not name the lost phase, which the block does not keep. After a
re-lock with ``COEF_LOST`` set, write again the phases of your last two
executed ``COEF_HI`` writes before the reset, or all 64 phases if you don't
know them, and then write 0x80 to ``STICKY``. A phase written again with the same word
changes no sample. The re-lock sequence is in the integration notes (section
*Start-up and resets*).

Revision field
--------------

Bits [15:8] of ``ID`` tell software which revision it talks to. Bits [3:0]
are 1 for the base revision and 2 for the final revision of the block, and
3 and 4 for those of the long-reach derivative. Software must take the
register map and the behaviour from them and from bits [7:4]. Bits [7:4]
count, in binary, the metal-only changes made on the base layers of release
1.3, which ECO 2 laid down, or in the derivative on its own base layers of
release 2.0. The first (ECO 3, release 1.3) changes no register and no
behaviour; the second (ECO 4, release 1.4) adds ``COEF_LOST`` (section
*Coefficient word lost in a link reset*). A later change of the base layers
starts the count at 0 again. Software reads ``ID`` like any other
register.

.. list-table::
   :header-rows: 1

   * - Release
     - Revision
     - ``ID[15:8]``
     - ``ID``
   * - 1.1
     - base
     - 0x01
     - 0xCDF00103
   * - 1.1
     - final
     - 0x02
     - 0xCDF00203
   * - 1.2 (ECO 1)
     - base
     - 0x01
     - 0xCDF00103
   * - 1.2 (ECO 1)
     - final
     - 0x02
     - 0xCDF00203
   * - 1.3 (ECO 3)
     - base
     - 0x11
     - 0xCDF01103
   * - 1.3 (ECO 3)
     - final
     - 0x12
     - 0xCDF01203
   * - 1.4 (ECO 4)
     - base
     - 0x21
     - 0xCDF02103
   * - 1.4 (ECO 4)
     - final
     - 0x22
     - 0xCDF02203
   * - 2.0 (long reach)
     - base
     - 0x03
     - 0xCDF00303
   * - 2.0 (long reach)
     - final
     - 0x04
     - 0xCDF00403

Releases 1.1 and 1.2 read the same, so software can't tell them apart by
``ID``. The ECO 2 database between them and release 1.3 is no release and
reads as release 1.2, since ECO 2 changes no function.

From ECO 2 on, each of the eight bits of the field is driven by one of a pair
of cells that lie side by side, one tied high and one tied low. A metal-only
change can therefore set any bit to either value by moving its wire from one
cell of the pair to the other, without touching the base layers. ECO 3 sets
bit 4 in both revisions this way, and ECO 4 clears bit 4 and sets bit 5. Bits [31:16] and [7:0] are constants of the
logic and can't be changed in metal alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - packets in consecutive control words
     - executed in order, so a read after a write returns the written value
   * - read packet with four words waiting in the return FIFO
     - dropped, ``READ_DROPS`` counts it, waiting words and their order are kept
   * - read packet with four words held while the framer takes one in the same cycle
     - dropped and counted, because the word on the port still counts
   * - coefficient write and the lane's read of the same phase in one slot
     - the read in that slot gets the old word, reads from the next slot get the new one
   * - write and read of one buffer address in one cycle
     - the order is free; it only happens with the fill out of range, which
       sets ``FILL_OVERFLOW`` or ``FILL_UNDERFLOW``
   * - ``MAP_SWAP`` in the control word of basic frame X
     - samples of basic frame X use the old map, samples of X + 1 onwards the new
       one: the shadow as written by packets up to basic frame X; a
       ``MAP_SHADOW`` write in the control word of X + 1 waits for the next swap
   * - ``MAP_SWAP`` write in the cycle in which a pending swap is done
     - the write wins, the new swap stays pending and ``MAP_SWAP`` reads 1
   * - two slots completing in one link cycle name the same carrier
     - the lower slot is written and the other waits one cycle in the
       carrier's wait register; nothing is lost
   * - a sample of a carrier whose wait register is full, beyond the one
       written in that cycle
     - dropped, ``MAP_CONFLICT`` is set, and its address reads 0 unless another
       slot of the frame wrote it
   * - frame strobe during local reset or before the configuration is valid
     - ignored
   * - frame strobe while ``READ_OFFSET`` counts down to a frame point
     - the count restarts from the new strobe and the earlier frame point is
       dropped
   * - writes to two local registers before the first is sent
     - one transfer carries both new values with the other three master copies
   * - configuration write to a local register while an earlier transfer is pending
     - each local register is sent once more from its master copy, coefficient
       words go first, and the local value follows within 64 link cycles
       (256 after a reset of either domain)
   * - write of ``STICKY`` with a bit set in the same cycle as a new event
     - the event wins and the bit stays 1

Long-reach derivative
---------------------

Release 2.0 is a derivative of the block for longer link delays. Each
carrier's delay buffer holds 1024 complex samples (33.3 us) in place of
512, so you can delay a carrier by 16 to 1008 samples at the frame point,
which is 0.52 to 32.8 us, where the block allows 16 to 496 samples (0.52 to
16.1 us). The derivative has a base and a final revision, as the block has,
and the final revision adds ``GAIN``. Ports, clocks, resets, the timing from
the frame strobe, the read latency (8 local cycles in the base revision and
10 in the final revision) and every register that this section does not
name are those of release 1.3, as the rest of this page gives them.

Fill
^^^^

Each buffer's write pointer ``w`` and read pointer ``r`` are 11 bits wide, a
10-bit address and a wrap bit, and the reference fill is ``f = (w - r) mod
2048`` (``mod 1024`` in the block). Once per slot, while the read side runs,
read control measures the fill, and a fill in the overflow or underflow
range sets the sticky bit of that range.

.. list-table::
   :header-rows: 1

   * - Fill ``f``
     - Block
     - Long-reach derivative
   * - normal
     - 8 to 504
     - 8 to 1016
   * - sets ``FILL_OVERFLOW``
     - 505 to 767
     - 1017 to 1535
   * - sets ``FILL_UNDERFLOW``
     - 768 to 1023, or 0 to 7
     - 1536 to 2047, or 0 to 7
   * - allowed at the frame point
     - 16 to 496
     - 16 to 1008

The derivative reports the fill in 11 bits:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0008
     - ``LOCAL_STATUS``
     - RO
     - 0
     - the local side's last status; from a local reset until
       ``LOCAL_RESET_SEEN`` is set it shows the values from before the reset:
       [10:0] reference fill, [16] running, [17] local configuration valid,
       [18] every coefficient phase written since the last local reset

Choosing ``READ_OFFSET``
^^^^^^^^^^^^^^^^^^^^^^^^

``READ_OFFSET`` keeps its field, [15:0], and its reset value, 0. Let ``d`` be
the number of local cycles from the strobe edge ``S`` to the write of the
reference carrier's first sample of the radio frame, negative when the write
comes first. The frame point must fall 16 to 1008 samples after that write.
One sample is written every 4 local cycles, so for a fill ``f`` you need
``READ_OFFSET = d + 4 f``. A sample then waits about ``f`` sample periods of
32.55 ns in its buffer.

A radio frame is exactly 300 turns of a 1024-sample buffer, so its first
sample is written at address 0. But every turn starts at address 0, at basic
frames 0 and 128 of each hyperframe, and an alignment sets the read pointer
to address 0 of the turn being written. The fill therefore shows only the
position within a turn. A frame point one turn (4096 local cycles) earlier or
later gives the same fill, but ``smp_sof`` then marks a sample 1024 samples
(33.3 us) away from the first of the radio frame.

You can find ``d + 4 f`` with a trial value ``T``:

#. Write ``T`` to ``READ_OFFSET`` and wait until ``LOCAL_STATUS`` bit 16
   shows the read side running.
#. Read the fill ``f0`` from ``LOCAL_STATUS[10:0]``.
#. For a fill ``f``, write ``T + 4 (f - f0)``. The read side slips to the new
   frame point at the next strobe and sets ``STROBE_SLIP``. A value larger
   than ``T`` also sets ``STROBE_MISSING``, because the flywheel takes the old
   frame point before the new one comes.

These steps give ``d + 4 f`` only if the trial frame point lies in the 1024
samples that follow that write, that is for ``T`` from ``d`` to ``d + 4095``.
A trial in the turn before gives a result exactly 4096 short, which is often
negative, and you must add 4096 to it. Do not write a negative result as its
16-bit pattern. Because 65536 is also a multiple of 4096, the fill then comes
out as asked, but the frame point lies whole turns late. A trial in any other
turn is off by a multiple of 4096 that the fill can't show, so place the trial
from what you know of the link delay. A trial of 0, the reset value, gives the
right result when the write comes with the strobe or up to 4095 local cycles
before it, and one 4096 short when the write comes up to 4096 cycles after it.

Because the field runs from 0 to 65535, not every link has a valid value. A
link whose first sample is written more than 4032 local cycles before the
strobe, or more than 65,471 cycles after it, has none. Every fill from 16 to
1008 can be set only for ``d`` from -64 to 61,503. Below that range the
lowest fill is ``-d / 4``, and above it the highest fill is
``(65535 - d) / 4``.

As in the block, the loop's set point is the fill at the alignment, and the
loop holds the fill there. A change of the link delay moves the fill away
from the set point until the loop has pulled it back, and a fill outside 8
to 1016 sets a sticky bit. For the widest tolerance of link delay drift,
choose a set point near the middle of the buffer, 512. The fill can then
move by 504 samples (16.4 us) either way before ``FILL_OVERFLOW`` or
``FILL_UNDERFLOW`` is set, against 248 samples (8.1 us) around 256 in the
block.

After a reset of either domain the read side aligns again at a frame point,
and the fill there is the same as before the reset only when the frame
points stay in step with the buffer turns, that is when ``FRAME_CYCLES`` is
a multiple of 4096, as its reset value (300 turns) is. With any other
``FRAME_CYCLES`` the first frame point after the reset can find another fill,
and you must read the fill and move the frame point again as above. The
first frame after a re-lock of the link reads only samples written after the
lock.

Revision
^^^^^^^^

``ID`` reads 0xCDF00303 on the derivative's base revision and 0xCDF00403 on
its final revision. ``ID[3:0]`` is 3 for the long-reach base and 4 for the
long-reach final revision, and these values name the register map of this
section. ``ID[7:4]`` counts the metal-only changes made on the derivative's
own base layers and is 0 in release 2.0. The field is driven by revision
cells as in release 1.3 (section *Revision field*).
