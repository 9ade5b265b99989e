Clock trunk trial
=================

The plan called for hand-built trunks of ``sg13g2_buf_16`` through the
channels and gaps, with the tree builder working only below the taps, because
an estimate put the local clock's insertion delay at 2.7 to 3.3 ns with the
branches left to the tree builder. Both ways were built on the same placed
database and compared on the placement estimate at both corners.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Tree builder alone: insertion min / max, skew (ns)
     - Hand-built trunk: insertion min / max, skew (ns)
   * - ``lnk_clk``, slow
     - 1.650 / 2.106, 0.455
     - 1.278 / 3.155, 1.877
   * - ``lnk_clk``, fast
     - 0.910 / 1.236, 0.326
     - 0.701 / 1.898, 1.196
   * - ``loc_clk``, slow
     - 2.213 / 2.647, 0.434
     - 1.693 / 3.177, 1.484
   * - ``loc_clk``, fast
     - 1.302 / 1.593, 0.291
     - 0.938 / 1.766, 0.828
   * - clock buffers
     - 1,288
     - 1,205

The trunk's taps arrived 0.95 to 1.51 ns after the port, but the tree
builder built each tap net on its own when given the tap nets, without
balancing the taps against each other or against the nets behind the clock
gates. Gates that drive 73 to 385 registers spread over the die ended about
1.5 ns deeper than their neighbours, while the memories' clock pins hung
right at the taps. The trunk therefore missed both the 3.0 ns insertion limit
and the 0.6 ns skew limit.

The tree builder alone, with a skew bound of 0.3 ns, clusters of eight and
buffers up to ``sg13g2_buf_16``, met both limits on both clocks with 0.35 ns
to spare on insertion. The flow uses it, and the trunk script is not kept.
These figures rest on placement parasitics; the routed figures are in the
routing records.
