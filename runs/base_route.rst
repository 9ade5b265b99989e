Base routed
===========

The base went from placement to a routed GDS with the tree builder (clusters
of eight, buffers 600 um apart, ``sg13g2_buf_16`` at the root, skew bound
0.3 ns), repair after the tree with the constraints read again, antenna
repair after global route and plain fill. The layout constraints leave
``scan_en`` and ``scan_mode`` free so that the shift paths get hold repair,
while sign-off holds them by case analysis in each mode.

The first routed layout missed hold at the fast corner on one endpoint:

::

    fail hold/func/fast_1p32V_m40C: -0.005014 ns (at least 0),
      g_buf[0].u_buf.ram_din[27]$_DFF_P_/Q to g_buf[0].u_buf.u_mem.u_ram/A_DIN[27]

The estimate of global routing gave the memories' data inputs about 0.1 ns
more hold slack than extraction does. A hold repair on extracted parasitics
after detailed routing (a margin of 0.05 ns) added 98 delay buffers and
cleared it; raising the flow's hold margin to 0.15 ns also passed but added
about 680 buffers, so the repair after routing was kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - With repair after routing
   * - setup, func, slow corner (ns)
     - +0.609
     - +0.651
   * - hold, func and shift, fast corner (ns)
     - -0.005
     - +0.084
   * - router violations
     - 0
     - 0
   * - placed cells, fill excluded
     - not read
     - 39,174
   * - utilization, routed
     - not read
     - 54.8%

Sign-off timing of the repaired layout (slack, total negative slack 0 in
every mode and corner):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
   * - ``func``
     - 0.651 / 3.098 / 3.392
     - 0.217 / 0.141 / 0.084
   * - ``shift``
     - 1.411 / 3.915 / 5.300
     - 0.217 / 0.141 / 0.084

The clock report on the routed DEF with sign-off parasitics gave 1.95 ns
(``lnk_clk``) and 2.06 ns (``loc_clk``) of insertion delay at the slow
corner, with 0.34 and 0.32 ns of skew. Power on the workload was 51.3 mW and
the static drop 0.64 mV (0.05%) with feed points on every full-height
TopMetal1 stripe at a 150 um strap pitch.

The placed count is 39,174 against the planned 31,500: it includes 1,240
clock buffers, about 1,300 buffers on ``scan_en``, 4,890 repair buffers and
1,522 repair inverters. DRC and LVS were not part of this run; they are in
the full sign-off record.
