CPRI IQ deframer design plan
============================

``cpri_dfr`` terminates the chip's only CPRI downlink at line rate option 7
(7864.32 Mbit/s). The SerDes decodes the link into 64 bits and eight
K-character flags per cycle of the 122.88 MHz recovered clock ``lnk_clk``. The
block finds the hyperframe, decodes configuration packets from the
vendor-specific control words, unpacks and decompresses the IQ samples of
eight antenna-carriers, holds each carrier in a two-port delay buffer and
reads them out on the radio PLL's ``loc_clk`` through a four-tap resampler
that follows the link's rate. The up-converter receives two complex samples
per local cycle, aligned to the 10 ms frame strobe. The ports and registers
are specified in the interface specification.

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
basic frame. Up to four slots complete in one cycle.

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

Read control
^^^^^^^^^^^^

Read control takes frame points as the interface specification describes.
While running, it keeps a 10-bit read pointer ``r`` (the newest sample read)
and computes once per slot the reference fill ``f = (w - r) mod 1024`` from the
reference carrier's synchronized write pointer ``w``. With ``e = f - target``
as a signed number, the loop filter and the phase accumulator are::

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
configuration is valid, then aligns at the next frame point.

Latency
-------

From the link input register to the buffer write takes at most 8 link cycles,
with K28.5 in the worst lane (lane 7). From the buffer read to the sample
output takes 8 local cycles in the base revision and 10 in the final
revision, the same for every carrier.
