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
     - Cell area (um2)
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
     - not read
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
     - not read
     - 53%
     - :doc:`taps_trial`
   * - base routed
     - GDS, full sign-off
     - +0.651
     - 0
     - +0.084 (fast)
     - 11 gcell edges over adjusted capacity by 11 tracks, none over real tracks
     - 0
     - 39,174
     - 720,462
     - 54.8%
     - :doc:`base_route`, :doc:`signoff_pass`
   * - final routed
     - GDS, full sign-off
     - +0.590
     - 0
     - +0.082 (fast)
     - 527 gcell edges over adjusted capacity by 1,131 tracks, none over real tracks
     - 0
     - 42,351
     - 771,361
     - 56.2%
     - :doc:`signoff_pass`
   * - clean checkout
     - GDS of both, full sign-off of both
     - as above
     - 0
     - as above
     - 11 / 527 gcell edges over adjusted capacity by 11 / 1,131 tracks, none over real tracks
     - 0
     - as above
     - 720,462 / 771,361
     - as above
     - :doc:`make_signoff`
   * - review changes, base, first outline
     - GDS, full sign-off
     - +0.674
     - 0
     - +0.075 (fast)
     - 734 gcell edges over adjusted capacity by 1,824 tracks, none over real tracks
     - 0
     - 41,041
     - 755,220
     - 55.7%
     - :doc:`second_review`
   * - review changes, base, new outline
     - GDS, full sign-off
     - +0.657
     - 0
     - +0.030 (fast)
     - 11 gcell edges over adjusted capacity by 12 tracks, none over real tracks
     - 0
     - 41,055
     - 755,638
     - 55.0%
     - :doc:`second_review`
   * - review changes, final, new outline
     - GDS, full sign-off
     - +0.551
     - 0
     - +0.053 (fast)
     - 956 gcell edges over adjusted capacity by 3,028 tracks, none over real tracks
     - 0
     - 44,582
     - 807,270
     - 56.4%
     - :doc:`second_review`
   * - clean checkout after the review
     - GDS of both, full sign-off of both
     - +0.657 / +0.551
     - 0
     - +0.030 / +0.053 (fast)
     - 11 / 956 gcell edges over adjusted capacity by 12 / 3,028 tracks, none over real tracks
     - 0
     - 41,055 / 44,582
     - 755,638 / 807,270
     - 55.0% / 56.4%
     - :doc:`make_signoff`
   * - kit's extra DRC rules, layouts of e80f2a8
     - DRC of both GDS with extra rules and density
     - as above
     - 0
     - as above
     - as above
     - 0 main and extra; 75 / 77 density
     - as above
     - as above
     - as above
     - :doc:`drc_extra_rules`
   * - final revision on the base's floorplan database
     - GDS of the final revision
     - +0.569 (flow)
     - 0
     - +0.066 (flow, fast)
     - 956 gcell edges over adjusted capacity by 3,028 tracks, none over real tracks
     - 0 (router)
     - 44,582
     - 807,270
     - 56.4%
     - :doc:`final_floorplan`
   * - closure layouts, base
     - GDS, full sign-off
     - +0.657
     - 0
     - +0.036 (fast)
     - 25 gcell edges over adjusted capacity by 27 tracks, none over real tracks
     - 0
     - 38,890
     - 742,708
     - 54.6%
     - :doc:`closure_signoff`, :doc:`placed_size`, :doc:`hold_fast`, :doc:`worst_paths`
   * - closure layouts, final
     - GDS, full sign-off
     - +0.610
     - 0
     - +0.086 (fast)
     - 1,181 gcell edges over adjusted capacity by 4,161 tracks, none over real tracks
     - 0
     - 42,154
     - 794,887
     - 56.0%
     - :doc:`closure_signoff`, :doc:`placed_size`, :doc:`hold_fast`, :doc:`worst_paths`

   * - clean checkout, closure (commit c39ec4f)
     - GDS of both, full sign-off of both, hand-off views
     - +0.657 / +0.610
     - 0
     - +0.036 / +0.086 (fast)
     - as the closure rows
     - 0
     - 38,890 / 42,154
     - 742,708 / 794,887
     - 54.6% / 56.0%
     - :doc:`make_signoff`, :doc:`handoff`
   * - release 1.0 (commit c39ec4f)
     - sign-off with ``--release`` of both
     - +0.657 / +0.610
     - 0
     - +0.036 / +0.086 (fast)
     - as the closure rows
     - 0
     - 38,890 / 42,154
     - 742,708 / 794,887
     - 54.6% / 56.0%
     - :doc:`release`

Cell area is the placed standard-cell area without fill and macros, and the
overflow is the router's last global-route figure. The rows before the change
of build machine were read from rebuilds of their own commits at
``NUM_CORES=8`` (a8e0725 for the base, final and clean checkout rows, 34a951b
for the first outline), which placed the same cell counts as the runs.
