Taps trial
==========

``TAPS`` is chosen on the placed cell count, as the plan requires, because
placement adds tie cells and repair buffers that synthesis does not count.
The whole RTL was synthesized and placed with four taps and with three, on
the same floorplan (die 2394 x 1596 um), constraints and settings. Clock
trees and hold repair are not in either count yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``TAPS = 4``
     - ``TAPS = 3``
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
   * - worst setup slack after placement, slow corner
     - 0.54 ns
     - 0.53 ns

Three taps give the count nearest the planned 31,500, so ``TAPS`` is set to
3. The tap removes about 5,300 synthesized cells, more than the 2,800 the
plan estimated, because each tap also removes a window register of 32 bits
per carrier and its share of the adder tree.

The placed count is still about 3,200 over the plan. Of the placed cells,
1,153 are tie cells (mostly the reset pins of flops without a reset, shared
eight to a cell) and about 3,600 are buffers from repair. The clock tree and
hold repair will add more. The figure is reported as it stands.
