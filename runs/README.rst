Runs
====

One row per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) unless a column says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - taps4
     - placement
     - 0.54
     - 0
     - -0.71 (no tree)
     - 4 (trial route)
     - not run
     - 40,385
     - 55.7%
     - :doc:`taps_trial`
   * - taps3
     - placement
     - 0.53
     - 0
     - not read
     - not run
     - not run
     - 34,731
     - 53%
     - :doc:`taps_trial`
   * - base routed
     - GDS, full sign-off
     - +0.651
     - 0
     - +0.084 (fast)
     - 11 edges over adjusted capacity, none over real tracks
     - 0
     - 39,174
     - 54.8%
     - :doc:`base_route`, :doc:`signoff_pass`
   * - final routed
     - GDS, full sign-off
     - +0.590
     - 0
     - +0.082 (fast)
     - not read
     - 0
     - 42,351
     - 56.2%
     - :doc:`signoff_pass`
   * - clean checkout
     - GDS of both, full sign-off of both
     - as above
     - 0
     - as above
     - not read
     - 0
     - as above
     - as above
     - :doc:`make_signoff`
   * - review changes, base, first outline
     - GDS, full sign-off
     - +0.674
     - 0
     - +0.075 (fast)
     - not read
     - 0
     - 41,041
     - 55.7%
     - :doc:`second_review`
   * - review changes, base, new outline
     - GDS, full sign-off
     - +0.657
     - 0
     - +0.030 (fast)
     - not read
     - 0
     - 41,055
     - 55.0%
     - :doc:`second_review`
   * - review changes, final, new outline
     - GDS, full sign-off
     - +0.551
     - 0
     - +0.053 (fast)
     - not read
     - 0
     - 44,582
     - 56.4%
     - :doc:`second_review`
   * - clean checkout after the review
     - GDS of both, full sign-off of both
     - +0.657 / +0.551
     - 0
     - +0.030 / +0.053 (fast)
     - not read
     - 0
     - 41,055 / 44,582
     - 55.0% / 56.4%
     - :doc:`make_signoff`
