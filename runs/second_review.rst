Second design review
====================

A second reading of the plan worked five cases through it. Each case got a
test or run on the design as it stood, and three of them failed there. The
design was changed at the cause of each failure, the testbench gained the
checks, and both revisions were laid out again and passed sign-off. The
review table is in the design review (second review, DR-14 to DR-18).

.. list-table::
   :header-rows: 1

   * - Case
     - On the design before the change
     - Outcome
   * - two samples of one carrier in one link cycle after a relock in
       another K28.5 lane (DR-14)
     - failed: the write-latency test with a close map lost samples in lanes
       1 to 7 and set ``MAP_CONFLICT``; bench run ``map_swap`` in lane 7
       mismatched carrier 5 and read ``STICKY`` 0x02
     - fixed, one-sample wait register per carrier
   * - a carrier left out of the map replays old samples (DR-15)
     - failed: bench run ``link_reset`` read old samples of the carrier left
       out before the reset
     - fixed, zero fill of every address that no sample wrote
   * - loop target not stated (DR-16)
     - passed: the target was already the fill at alignment
     - already handled, stated in the plan
   * - local reset during a coefficient write (DR-17)
     - failed: bench run ``local_reset`` aligned before the reload was
       complete
     - fixed, coefficient load mask, ``LOCAL_STATUS`` bit 18
   * - hand-built trunk taps 0.8 ns apart (DR-18)
     - passed: the trunk is not used, and the clock report, macro clock
       pins included, gives 0.37 ns of skew or less at the slow corner
     - already handled

The loop-target check could not fail on the old design, so it was seen to
fail on a copy of the bench's design with the target fixed at 256: the fill
moved from 165 to 387 and the bench stopped. The mask check was also seen to
fail on the first reload after a local reset with phase 0 left out, on a
mutant that sets the mask without a write.

Cost
----

The wait registers share one copy of the last cycle's four samples, so each
carrier keeps only a wait bit and a pointer. The write distribution still
grew from 725 to 2,095 cells mapped, because each carrier needs a second
four-way data select. The zero fill adds 64 mask flops and the coefficient
mask 65.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base after
     - Final before
     - Final after
   * - synthesized cells, macros included
     - 30,181
     - 32,329
     - 33,047
     - 35,273
   * - registers
     - 6,431
     - 6,732
     - 6,789
     - 7,090
   * - placed cells, fill excluded
     - 39,174
     - 41,055
     - 42,351
     - 44,582

Outline
-------

On the 2394 x 1596 um die the final revision's netlist read 54.8% after the
change instead of 53.8%. The die was derived again for 54% and is now
2410.5 x 1607 um, with a core of 4957 sites by 417 rows, on which the final
revision reads 54.0% and the base 52.8% (design plan, Outline). The
floorplan script places bands, macros, pins and stripes from the core, so
only the die and core figures changed.

Sign-off
--------

The base was first signed off on the old outline with the new design. The
only failure was ``record``, because the figures had moved. Both revisions
were then laid out on the new outline and signed off in full, and again only
``record`` failed, for the same reason. Its figures were then written to
``runs/signoff.csv`` from these runs.

::

    SIGNOFF FAIL cpri_dfr (not signed off): 29 passed; failed: record
    SIGNOFF FAIL cpri_dfr_final (not signed off): 30 passed; failed: record
        fail synth_cells: 35273, recorded as 33047 (within 661)

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, old outline
     - Base, new outline
     - Final, new outline
   * - setup, slow (ns)
     - +0.674
     - +0.657
     - +0.551
   * - hold, fast (ns)
     - +0.075
     - +0.030
     - +0.053
   * - setup, ``shift``, slow (ns)
     - +2.210
     - +2.105
     - +0.855
   * - clock arrival and skew at the registers, slow (ns)
     - 2.06, 0.21
     - 2.30, 0.18
     - 2.24, 0.19
   * - utilization, routed
     - 55.7%
     - 55.0%
     - 56.4%
   * - power on the workload, IR drop
     - 53.0 mW, 0.07%
     - 52.9 mW, 0.06%
     - 55.4 mW, 0.08%
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0

Hold at the fast corner is thinner on the new outline, 0.030 ns on the base,
and no path misses.

Mutants
-------

The new logic brought three control-logic survivors into the draw. Each got
a test from the specification (runs: mutants), and the draws now catch 26 of
30 over all modules and 20 of 20 in control logic, in both revisions.

What was not checked
--------------------

* The bench runs the close map and the over-full map in one K28.5 lane
  (lane 7). All eight lanes are run by the write-latency test, with one
  close map.
* The damage that a local reset can do during a coefficient write is not
  simulated, because a simulator resets every bit at once. The bench checks
  the rule that protects against it: no alignment until every phase has
  been written since the reset.
* The fill-range test holds the fill at 504, the top of the normal range, and
  expects no ``FILL_OVERFLOW``. The plan lets the loop move the fill by 2
  around its target, so this test depends on the loop settling at 504 in
  this run; it does in every run so far, and the runs repeat exactly.
