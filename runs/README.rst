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
   * - release 1.1, e1: placement keeps no buffers
     - global route
     - +0.590
     - 0
     - not read
     - 562 gcell edges over adjusted capacity by 920 tracks
     - not run
     - 38,950
     - 744,046
     - 54.7%
     - :doc:`area_recovery`
   * - release 1.1, e2: ties at the fanout limit
     - GDS, routed timing
     - +0.645
     - 0
     - +0.080 (fast)
     - 15 gcell edges over adjusted capacity by 15 tracks
     - 0 (router)
     - 38,410
     - 740,063
     - 54.6%
     - :doc:`area_recovery`
   * - release 1.1, e3: placement without timing
     - global route
     - +0.335
     - 0
     - not read
     - 77 gcell edges over adjusted capacity by 77 tracks
     - not run
     - 38,976
     - 744,835
     - 54.7%
     - :doc:`area_recovery`
   * - release 1.1, e6: slack spent on area, no crosstalk cures
     - global route
     - +0.494
     - 0
     - not read
     - 186 gcell edges over adjusted capacity by 189 tracks
     - not run
     - 38,857
     - 739,539
     - 54.5%
     - :doc:`area_recovery`
   * - release 1.1, e7: no crosstalk cures
     - global route
     - +0.557
     - 0
     - not read
     - 16 gcell edges over adjusted capacity by 16 tracks
     - not run
     - 38,860
     - 743,046
     - 54.6%
     - :doc:`area_recovery`
   * - release 1.1, e8: useful skew 0.25 ns
     - GDS, routed timing
     - +0.799
     - 0
     - +0.071 (fast)
     - 14 gcell edges over adjusted capacity by 15 tracks
     - 0 (router)
     - 38,213
     - 738,512
     - 54.5%
     - :doc:`area_recovery`
   * - release 1.1, e12: placement density 0.75
     - global route
     - +0.503
     - 0
     - not read
     - 194 gcell edges over adjusted capacity by 195 tracks
     - not run
     - 38,452
     - 740,716
     - 54.6%
     - :doc:`area_recovery`
   * - release 1.1, e13: placement density 0.85
     - global route
     - +0.617
     - 0
     - not read
     - 308 gcell edges over adjusted capacity by 448 tracks
     - not run
     - 38,413
     - 737,379
     - 54.5%
     - :doc:`area_recovery`
   * - release 1.1, e14: synthesis at high effort
     - GDS, routed timing
     - +0.579
     - 0
     - +0.087 (fast)
     - 196 gcell edges over adjusted capacity by 205 tracks
     - 0 (router)
     - 39,046
     - 743,559
     - 54.7%
     - :doc:`area_recovery`
   * - release 1.1, A: scan_mode tree, useful skew, minimum-RC hold pass
     - GDS, routed timing
     - +0.705
     - 0
     - +0.089 (fast)
     - 81 gcell edges over adjusted capacity by 81 tracks
     - 0 (router)
     - 38,789
     - 741,843
     - 54.6%
     - :doc:`area_recovery`
   * - release 1.1, B: as A without useful skew, base / final
     - GDS, routed timing
     - +0.707 / +0.694
     - 0
     - +0.094 / +0.082 (fast)
     - 977 / 1,413 gcell edges over adjusted capacity by 2,184 / 4,559 tracks
     - 0 (router)
     - 38,639 / 41,937
     - 743,267 / 793,551
     - 54.6% / 56.0%
     - :doc:`area_recovery`
   * - release 1.1, C: hold pass margin 0.11 ns, base / final
     - GDS, routed timing
     - +0.707 / +0.694
     - 0
     - +0.111 / +0.092 (fast)
     - as B
     - 0 (router)
     - 38,690 / 41,994
     - 743,668 / 794,007
     - 54.7% / 56.0%
     - :doc:`area_recovery`
   * - release 1.1, D: hold margin 0.03 ns after the tree
     - GDS, routed timing
     - +0.659
     - 0
     - +0.095 (fast)
     - 783 gcell edges over adjusted capacity by 1,595 tracks
     - 0 (router)
     - 38,766
     - 741,899
     - 54.6%
     - :doc:`area_recovery`
   * - release 1.1, E: hold padded with delay cells, base / final (commit 348a2af)
     - GDS, routed timing
     - +0.717 / +0.691
     - 0
     - +0.104 / +0.098 (fast)
     - 853 / 1,359 gcell edges over adjusted capacity by 1,926 / 4,567 tracks, none over real tracks
     - 0 (router)
     - 38,545 / 41,873
     - 744,770 / 795,121
     - 54.7% / 56.0%
     - :doc:`area_recovery`
   * - release 1.1, P: the routed repair's own area recovery
     - GDS, routed timing
     - +0.724 (router)
     - 0
     - not read
     - as E
     - 0 (router)
     - not counted
     - not counted
     - not read
     - :doc:`area_recovery`
   * - release 1.1, F: E with power recovered after the tree, base / final (commit e0b4304)
     - GDS, routed timing
     - +0.482 / +0.688
     - 0
     - +0.101 / +0.100 (fast)
     - 724 / 1,495 gcell edges over adjusted capacity by 1,310 / 4,814 tracks, none over real tracks
     - 0 (router)
     - 38,412 / 41,846
     - 740,262 / 794,918
     - 54.6% / 56.0%
     - :doc:`area_recovery`
   * - release 1.1, clean checkout (commit 3f9bce3): layouts of F, ``record`` failed on the old figures
     - GDS of both, full sign-off of both, hand-off views, kit's extra DRC rules
     - +0.482 / +0.688
     - 0
     - +0.101 / +0.100 (fast)
     - as F
     - 0, extra rules 0
     - 38,412 / 41,846
     - 740,262 / 794,918
     - 54.6% / 56.0%
     - :doc:`make_signoff`, :doc:`handoff`, :doc:`drc_extra_rules`, :doc:`worst_paths`
   * - release 1.1, clean checkout (commit 61936b7), figures recorded: SIGNOFF OPEN, goals only
     - GDS of both, full sign-off of both
     - +0.482 / +0.688
     - 0
     - +0.101 / +0.100 (fast)
     - as F
     - 0
     - 38,412 / 41,846
     - 740,262 / 794,918
     - 54.6% / 56.0%
     - :doc:`make_signoff`
   * - release 1.1, clean checkout (commit 0b1a435), repeat: SIGNOFF OPEN, goals only
     - GDS of both, full sign-off of both
     - +0.482 / +0.688
     - 0
     - +0.101 / +0.100 (fast)
     - as F
     - 0
     - 38,412 / 41,846
     - 740,262 / 794,918
     - 54.6% / 56.0%
     - :doc:`make_signoff`
   * - ECO 1 base, first layout: new loads on the start nets
     - routed, routed timing
     - -0.790
     - not read
     - +0.098 (fast)
     - not read
     - 0
     - not read
     - not read
     - not read
     - :doc:`eco1`
   * - ECO 1 base, far new loads behind buffers
     - routed, full sign-off: slew fails on 3 pins
     - +0.303
     - 0
     - +0.100 (fast)
     - 8 gcell edges (ECO's global routes)
     - 0
     - not read
     - not read
     - not read
     - :doc:`eco1`
   * - ECO 1 base, long new nets buffered: SIGNOFF FAIL, record only
     - routed, full sign-off
     - +0.482
     - 0
     - +0.098 (fast)
     - 9 gcell edges (ECO's global routes)
     - 0
     - 38,708
     - 743,184
     - 54.6%
     - :doc:`eco1`
   * - ECO 1 final revision, same scripts: SIGNOFF PASS, working tree
     - routed, full sign-off
     - +0.687
     - 0
     - +0.101 (fast)
     - 15 gcell edges (ECO's global routes)
     - 0
     - 42,366
     - 799,637
     - 56.1%
     - :doc:`eco1`
   * - release 1.2, clean checkout (commit 1f04188): ECO levels SIGNOFF PASS, 1.1 levels OPEN on goals only
     - GDS of all four, full sign-off of all four
     - +0.482 / +0.687 (ECO)
     - 0
     - +0.098 / +0.101 (fast, ECO)
     - 9 / 15 gcell edges (ECO's global routes)
     - 0
     - 38,708 / 42,366
     - 743,184 / 799,637
     - 54.6% / 56.1%
     - :doc:`make_signoff`, :doc:`release_1.2`
   * - ECO 2 base, spare flops on clock leaves, memory leaves allowed
     - routed, routed timing only
     - +0.483
     - 0
     - +0.027 (fast)
     - 0 (ECO's global routes)
     - not read
     - not read
     - not read
     - not read
     - :doc:`eco2_eco3`
   * - ECO 2 final revision, same scripts: hold missed
     - routed, routed timing only
     - +0.693
     - 0
     - -0.085 (fast)
     - 21 gcell edges (ECO's global routes)
     - not read
     - not read
     - not read
     - not read
     - :doc:`eco2_eco3`
   * - ECO 2 base, memory leaves free, new leaf buffers, delay cells: clock skew fails
     - routed, full sign-off (record only failed), clock report
     - +0.483
     - 0
     - +0.090 (fast)
     - 0 (ECO's global routes)
     - 0
     - 39,804
     - 758,494
     - not read
     - :doc:`eco2_eco3`
   * - ECO 2 base, spare clock pins tied: SIGNOFF PASS, working tree
     - routed, full sign-off
     - +0.482
     - 0
     - +0.099 (fast)
     - 0 (ECO's global routes)
     - 0
     - 39,799
     - 757,933
     - 55.0%
     - :doc:`eco2_eco3`
   * - ECO 2 final revision, same scripts: SIGNOFF PASS, working tree
     - routed, full sign-off
     - +0.687
     - 0
     - +0.101 (fast)
     - 1 gcell edge (19 before the delay cell's pass)
     - 0
     - 43,462
     - 814,653
     - 56.5%
     - :doc:`eco2_eco3`
   * - ECO 3 base (revision bit 4 in metal): SIGNOFF PASS, release run PASS
     - routed, full sign-off and release run
     - +0.482
     - 0
     - +0.099 (fast)
     - none reported (ECO's global routes)
     - 0
     - 39,799
     - 757,933
     - 55.0%
     - :doc:`eco2_eco3`
   * - ECO 3 final revision: SIGNOFF PASS, release run PASS
     - routed, full sign-off and release run
     - +0.687
     - 0
     - +0.101 (fast)
     - none reported (ECO's global routes)
     - 0
     - 43,462
     - 814,653
     - 56.5%
     - :doc:`eco2_eco3`
   * - release 1.3, clean checkout (commit 5c73a32): six ECO levels SIGNOFF PASS, 1.1 levels OPEN on goals only
     - GDS of all eight, full sign-off of all eight
     - +0.482 / +0.687 (ECO 3)
     - 0
     - +0.099 / +0.101 (fast, ECO 3)
     - none reported (ECO 3's global routes)
     - 0
     - 39,799 / 43,462
     - 757,933 / 814,653
     - 55.0% / 56.5%
     - :doc:`make_signoff`, :doc:`release_1.3`
   * - long-reach base 2: channels 1 : 2 : 1, clock buffers 600 um apart
     - routed
     - +0.416
     - 0
     - +0.105 (fast)
     - 1,063 gcell edges
     - 0
     - not read
     - not read
     - 51.6%
     - :doc:`long_reach`
   * - long-reach final F3: channels 1 : 2 : 1, 1000 um
     - routed
     - -0.387
     - not read
     - +0.096 (fast)
     - 12,438 gcell edges
     - 0
     - not read
     - not read
     - 54.3%
     - :doc:`long_reach`
   * - long-reach base 10: south a fifth, north a quarter, 1300 um
     - routed
     - +0.363
     - 0
     - +0.096 (fast)
     - 604 gcell edges
     - 0
     - not read
     - not read
     - 51.6%
     - :doc:`long_reach`
   * - long-reach base with spare islands (cpri_dfr_lr): SIGNOFF PASS
     - routed, full sign-off
     - +0.505
     - 0
     - +0.096 (fast)
     - 393 gcell edges
     - 0
     - 40,618
     - 749,166
     - 54.1%
     - :doc:`long_reach`
   * - long-reach final with spare islands (cpri_dfr_final_lr): SIGNOFF PASS
     - routed, full sign-off
     - +0.784
     - 0
     - +0.100 (fast)
     - 4,117 gcell edges
     - 0
     - 43,607
     - 801,807
     - 55.1%
     - :doc:`long_reach`
   * - release 2.0, clean checkout (commit 25c7df4): make signoff-lr, both derivative levels SIGNOFF PASS
     - GDS of both, full sign-off of both
     - +0.505 / +0.784
     - 0
     - +0.096 / +0.100 (fast)
     - 393 / 4,117 gcell edges
     - 0
     - 40,618 / 43,607
     - 749,166 / 801,807
     - 54.1% / 55.1%
     - :doc:`make_signoff`, :doc:`long_reach`
   * - release 2.0, clean checkout (commit 8fc2ae3): make signoff whole, 53 of 53 steps, SIGNOFF PASS at both derivative levels and the six ECO levels
     - ten layouts to GDS, full sign-off of each
     - +0.505 / +0.784
     - 0
     - +0.096 / +0.100 (fast)
     - 393 / 4,117 gcell edges
     - 0
     - 40,618 / 43,607
     - 749,166 / 801,807
     - 54.1% / 55.1%
     - :doc:`make_signoff`
   * - release 2.0 (commit 8fc2ae3, layouts rebuilt with the same DEFs): sign-off with ``--release`` of both derivative levels, SIGNOFF PASS
     - full sign-off of both
     - +0.505 / +0.784
     - 0
     - +0.096 / +0.100 (fast)
     - 393 / 4,117 gcell edges
     - 0
     - 40,618 / 43,607
     - 749,166 / 801,807
     - 54.1% / 55.1%
     - :doc:`long_reach`
   * - ECO 4 base, first map (state's next value through a NOR2, 16 spares)
     - routed timing stage
     - -0.025
     - -0.025
     - +0.076 (fast)
     - none reported (ECO's global routes)
     - 0
     - 39,799
     - 757,933
     - 55.0%
     - :doc:`eco4`
   * - ECO 4, second map (OAI21 at the flop), reviewed: DR-49 and DR-50
     - routed timing stage, both revisions
     - +0.482 / +0.649
     - 0
     - +0.093 / +0.102 (fast)
     - none reported (ECO's global routes)
     - 0
     - 39,799 / 43,462
     - 757,933 / 814,653
     - 55.0% / 56.5%
     - :doc:`eco4`
   * - ECO 4 base, third map (reset term; a flop on a clock gate's leaf)
     - routed timing stage
     - +0.482
     - 0
     - +0.065 (fast)
     - none reported (ECO's global routes)
     - 0
     - 39,799
     - 757,933
     - 55.0%
     - :doc:`eco4`
   * - ECO 4 base, fourth map: mutants 25 of 30 (pending, tool), every other check PASS
     - routed, full sign-off
     - +0.482
     - 0
     - +0.099 (fast)
     - none reported (ECO's global routes)
     - 0
     - 39,799
     - 757,933
     - 55.0%
     - :doc:`eco4`
   * - ECO 4 final revision, fourth map: SIGNOFF PASS
     - routed, full sign-off
     - +0.687
     - 0
     - +0.101 (fast)
     - none reported (ECO's global routes)
     - 0
     - 43,462
     - 814,653
     - 56.5%
     - :doc:`eco4`
   * - release 1.4, clean checkout (commit e1e2c24): ECO 4 final SIGNOFF PASS, base OPEN on mutants only, earlier levels as before
     - GDS of all twelve, full sign-off of all twelve
     - +0.482 / +0.687 (ECO 4)
     - 0
     - +0.099 / +0.101 (fast, ECO 4)
     - none reported (ECO 4's global routes)
     - 0
     - 39,799 / 43,462
     - 757,933 / 814,653
     - 55.0% / 56.5%
     - :doc:`make_signoff`, :doc:`eco4`
   * - ECO 4 with the offset count's fix (22 / 23 spares): final SIGNOFF PASS, base OPEN on mutants only
     - routed, full sign-off
     - +0.482 / +0.687
     - 0
     - +0.099 / +0.101 (fast)
     - none reported (ECO's global routes)
     - 0
     - 39,799 / 43,462
     - 757,933 / 814,653
     - 55.0% / 56.5%
     - :doc:`offset_restart`
   * - long-reach base with the offset count's fix (cpri_dfr_lr): SIGNOFF PASS
     - routed, full sign-off
     - +0.095
     - 0
     - +0.086 (fast)
     - 55 gcell edges
     - 0
     - 40,784
     - 746,128
     - 54.1%
     - :doc:`offset_restart`
   * - long-reach final with the offset count's fix, first layout: FAIL on an unbuffered input port
     - routed, full sign-off
     - +0.221
     - 0
     - +0.078 (fast)
     - not read
     - 0
     - not read
     - not read
     - not read
     - :doc:`offset_restart`
   * - long-reach final, port buffered: FAIL on one pin's capacitance at the slow corner
     - routed, full sign-off
     - +0.503
     - 0
     - +0.096 (fast)
     - not read
     - 0
     - not read
     - 811,970 (to 5 digits)
     - not read
     - :doc:`offset_restart`
   * - long-reach final, limits repaired on the slow corner's capacitance (cpri_dfr_final_lr): SIGNOFF PASS
     - routed, full sign-off
     - +0.503
     - 0
     - +0.096 (fast)
     - 243 gcell edges
     - 0
     - 44,288
     - 811,988
     - 55.3%
     - :doc:`offset_restart`
   * - releases 1.4 and 2.0 with the offset count's fix, clean checkout (commit 0a84c6f): make signoff whole, 74 of 74 steps; SIGNOFF PASS at final_eco4, lr and final_lr, eco4 OPEN on mutants only
     - GDS of all twelve, full sign-off of all twelve
     - +0.482 / +0.687 (ECO 4), +0.095 / +0.503 (derivative)
     - 0
     - +0.099 / +0.101, +0.086 / +0.096 (fast)
     - none reported (ECO 4), 55 / 243 gcell edges (derivative)
     - 0
     - 39,799 / 43,462, 40,784 / 44,288
     - 757,933 / 814,653, 746,128 / 811,988
     - 55.0% / 56.5%, 54.1% / 55.3%
     - :doc:`make_signoff`, :doc:`offset_restart`

Cell area is the placed standard-cell area without fill and macros, and the
overflow is the router's last global-route figure. The release 1.1 rows come
from ``make count-cells`` on each run's layout at the stage it reached, and
their slacks from the flow's repair at global route or from the routed timing
stage; their utilization counts the macros, as sign-off does. The rows before the change
of build machine were read from rebuilds of their own commits at
``NUM_CORES=8`` (a8e0725 for the base, final and clean checkout rows, 34a951b
for the first outline), which placed the same cell counts as the runs.
