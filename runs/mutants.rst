Mutants
=======

The first mutant run of the testbench caught 23 of 30 mutants drawn over all
modules, against a bar of 26, and 15 of 20 in control logic (bar 14). Each
survivor got a test written from the specification, never a change to the
design.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test added
     - Now
   * - ``READ_OFFSET`` bit 12 loaded inverted
     - run ``offset``: alignment with ``READ_OFFSET`` 0x1136, frame point timing checked
     - caught
   * - offset counter always loaded
     - run ``offset``: eleven missing strobes, ``STICKY`` holds only ``STROBE_MISSING``
     - caught
   * - ``MAP_SHADOW`` entry 50 never reset
     - runs ``registers`` and ``link_reset``: all 64 shadow and active entries read after power-up and after a link reset
     - caught
   * - gate of ``MAP_SHADOW`` entry 50 inverted
     - run ``registers``: entry 50 written three times and read back
     - caught
   * - hyperframe strobe edge detect stuck
     - run ``registers``: ``ulk_hf_strobe`` held high five cycles, ``HF_TX_TIME`` names the rising edge
     - caught
   * - coefficient acknowledge inverted
     - run ``link_fast``: all 64 phases reloaded in traffic and checked as the phase sweeps
     - caught
   * - coefficient word always waiting
     - run ``link_slow``: two coefficient words written during a local reset, both in use after it
     - caught

After these tests 26 of 30 and 19 of 20 were caught, and the whole sign-off
run gave the same. The testbench's eleven runs take 21 s in the simulator
that the sign-off command uses. Four survivors remain, and no test from
outside the block can see them:

* ``coef_data[61]`` inverted: with three taps a coefficient word uses 36 of
  its 64 bits.
* the first stage of buffer 3's write-valid synchronizer without reset: the
  flag can rise one local cycle early after a local reset, when the
  configuration is not yet valid, so nothing reads it.
* ``running`` without reset: the read side freezes and clears it on the first
  edge of the internal reset, which always lasts two edges.
* ``window_bf[6]`` inverted, the write pointer's wrap bit: the read pointer
  takes its wrap bit from the write pointer at alignment, so the fill and the
  outputs do not change.

In the control draw one survivor remains, ``overflow_now`` sampled in the
wrong slot cycle. It shows only at the exact boundary of fill 504 against
505, which the specification does not tie to a port cycle, so no check was
written for it.

Second review
-------------

The wait registers, the zero fill and the coefficient load mask changed the
draw. The first whole run after them caught 26 of 30 and 17 of 20, with three
new survivors in control logic. Each got a test from the specification.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test added
     - Now
   * - ``overflow_now`` computed in the wrong cycle of the slot
     - run ``strobe``: the fill held at 10, 6, 504 (in each cycle of a
       write-pointer step) and 506, with ``STICKY`` read exactly each time
     - caught
   * - the waiting coefficient word cleared without being sent
     - run ``link_slow``: the two words written during a local reset are
       left out of the reload, so the read side aligns only if both landed
     - caught
   * - the load mask set without an acknowledge
     - run ``local_reset``: after the reset the reload leaves out phase 0,
       and the read side must not align until phase 0 is written
     - caught

The base and the final revision then caught 26 of 30 and 20 of 20. The four
survivors over all modules are the ones above. The test for the first
survivor depends on the fill settling at exactly 504, which the loop does in
these runs but the plan does not promise (runs: second review).
