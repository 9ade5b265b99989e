Worst paths at sign-off
=======================

These are the worst paths of the sign-off runs of the closure layouts
(``build/signoff_base2`` and ``build/signoff_final2``), read from the
sign-off command's ``setup.rpt`` and ``hold.rpt`` of each mode and corner by
``scripts/worst_paths.py``. Each report holds the five worst paths of each
path group. The last column names the stage of the data path with the
largest delay, which is what limits the path. Slacks are in ns.

Setup, functional mode, slow corner
-----------------------------------

.. list-table:: Base
   :header-rows: 1

   * - Group
     - Slack
     - Start
     - End
     - Limited by
   * - ``loc_clk``
     - 0.6571
     - ``g_buf[2].u_buf.u_mem.u_ram`` (``B_DOUT[31]``)
     - ``u_loc.g_lane[0].u_lane.capture[95]``
     - the delay buffer's clock-to-output, 6.941 ns
   * - ``loc_clk``
     - 0.6686
     - ``u_cfg.loop_ki[0]``
     - ``u_loc.u_rd_ctrl.integral[10]``
     - the loop filter's multiply and add
   * - ``loc_clk``
     - 0.6724, 0.6788, 0.6846
     - ``g_buf[6]``, ``g_buf[3]``, ``g_buf[6]`` memories
     - ``capture`` registers of both lanes
     - the delay buffer's clock-to-output, 6.93 to 6.94 ns
   * - ``lnk_clk``
     - 2.0216, 2.0583, 2.0900, 2.1119
     - ``u_unpack.sample_carrier[*]``
     - ``u_wr_dist.wr_data[*]``
     - the write distribution's carrier select (``nand4`` stages of 1.0 to
       1.5 ns)
   * - ``lnk_clk``
     - 2.1387
     - ``ulk_rd_ready`` (port, 3.3 ns budget)
     - ``u_ctrl.u_fifo.entry[63]``
     - the port budget
   * - crossing (``set_max_delay 8.0``)
     - 4.8446
     - ``u_cfg.cfg_kind[0]`` (``lnk_clk``)
     - ``u_cfg.coef_addr[1]`` (``loc_clk``)
     - the register's own clock-to-output into a wire across the bridge,
       1.056 ns
   * - recovery
     - 2.2232
     - ``u_loc_rst.stages[1]``
     - ``u_loc.u_rd_ctrl.phase[4]``
     - the buffered reset net, 0.428 ns in one ``buf_1``

.. list-table:: Final revision
   :header-rows: 1

   * - Group
     - Slack
     - Start
     - End
     - Limited by
   * - ``loc_clk``
     - 0.6097, 0.6121, 0.6145, 0.6389, 0.6399
     - ``g_buf[7].u_buf.u_mem.u_ram`` (``B_DOUT[31]``, ``[28]``, ``[30]``,
       ``[26]``, ``[27]``)
     - ``u_loc.g_lane[1].u_lane.capture[127]`` and neighbours
     - the delay buffer's clock-to-output, 6.914 to 6.918 ns
   * - ``lnk_clk``
     - 1.7952
     - ``u_unpack.sample_valid[1]``
     - ``u_wr_dist.wr_data[207]``
     - the write distribution's carrier select, 1.335 ns in one ``nand4``
   * - ``lnk_clk``
     - 1.9411 to 1.9488
     - ``ulk_rd_ready`` (port, 3.3 ns budget)
     - ``u_ctrl.u_fifo.entry[*]``
     - the port budget
   * - crossing (``set_max_delay 8.0``)
     - 4.9671
     - ``u_cfg.cfg_data[52]`` (``lnk_clk``)
     - ``u_cfg.coef_data[52]`` (``loc_clk``)
     - a weak inverter driving the wire across the bridge, 1.119 ns
   * - recovery
     - 2.5398
     - ``u_loc_rst.stages[1]``
     - ``u_loc.u_rd_ctrl.phase_written[27]``
     - the buffered reset net, 0.433 ns in one ``buf_1``

Every functional setup path meets the limit with more than 0.6 ns of slack. The worst
ones start at a delay buffer's read port, whose clock-to-output of about
6.9 ns at the slow corner leaves about 1.2 ns of the 8.138 ns period for the
wire to the lane's capture register.

Scan shift mode, slow corner
----------------------------

The worst path of the shift mode is no shift path: it is the local reset
input, bounded by ``set_max_delay 8.0``, into the read address logic
(``loc_rst_n`` to ``u_loc.u_rd_ctrl.rd_addr[64]``, +1.4513 ns on the base;
to ``rd_addr[52]``, +2.2235 ns on the final revision). The worst shift paths
themselves meet the 40 ns shift period by more than 21 ns:

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Slack
     - Start
     - End
   * - base
     - ``lnk_clk``
     - 21.3007
     - ``ulk_rd_ready``
     - ``u_ctrl.u_fifo.entry[63]``
   * - base
     - ``loc_clk``
     - 21.8433
     - ``u_loc.u_rd_ctrl.read_ptr[6]``
     - ``scan_out[12]``
   * - final
     - ``lnk_clk``
     - 21.1031
     - ``ulk_rd_ready``
     - ``u_ctrl.u_fifo.entry[86]``
   * - final
     - ``loc_clk``
     - 21.6660
     - ``scan_in[10]``
     - ``u_loc.g_lane[1].u_lane.g_window[3].taps[46]``

Hold, functional mode, fast corner
----------------------------------

.. list-table:: Base
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Limited by
   * - 0.0360
     - ``u_loc.g_lane[0].u_lane.ram_din[58]``
     - ``u_loc.g_lane[0].u_lane.u_coef.u_ram`` (``A_DIN``)
     - the coefficient memory's hold time of about 0.39 ns
   * - 0.0466
     - ``u_loc.g_lane[0].u_lane.ram_din[9]``
     - ``u_loc.g_lane[0].u_lane.u_coef.u_ram``
     - the same
   * - 0.0534
     - ``u_loc.g_lane[1].u_lane.ram_din[2]``
     - ``u_loc.g_lane[1].u_lane.u_coef.u_ram``
     - the same
   * - 0.0572
     - ``g_buf[0].u_buf.ram_din[7]``
     - ``g_buf[0].u_buf.u_mem.u_ram`` (``A_DIN``)
     - the delay buffer's hold time
   * - 0.0614
     - ``scan_in[0]``
     - ``u_lnk_in.data[0]`` (``SCD``)
     - the port's input delay of 0 ns at the mean clock arrival

.. list-table:: Final revision
   :header-rows: 1

   * - Slack
     - Start
     - End
     - Limited by
   * - 0.0861
     - ``g_buf[7].u_buf.ram_addr[3]``
     - ``g_buf[7].u_buf.u_mem.u_ram`` (``A_ADDR``)
     - the delay buffer's hold time
   * - 0.0898
     - ``lnk_kflag[6]``
     - ``u_lnk_in.kflag[6]``
     - the port's input delay of 0 ns at the mean clock arrival
   * - 0.0923
     - ``u_loc.g_lane[0].u_lane.ram_din[31]``
     - ``u_loc.g_lane[0].u_lane.u_coef.u_ram``
     - the coefficient memory's hold time
   * - 0.0923
     - ``u_loc.u_rd_ctrl.rd_en[2]``
     - ``g_buf[2].u_buf.u_mem.u_ram``
     - the delay buffer's hold time
   * - 0.0935
     - ``lnk_data[59]``
     - ``u_lnk_in.data[59]``
     - the port's input delay

The removal checks of the reset synchronizers' outputs meet by more than
0.34 ns. The flow's routed timing stage read the same worst setup and hold
slacks as sign-off on both layouts (+0.6571 and +0.0360 ns on the base,
+0.6097 and +0.0861 ns on the final revision).

Release 1.1
-----------

The worst paths of the release 1.1 layouts, read by the same script from the
reports of the clean-checkout sign-off (runs: clean-checkout sign-off,
``build/signoff/cpri_dfr`` and ``build/signoff/cpri_dfr_final``). Slacks are
in ns.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final revision
   * - setup, functional, slow corner, worst path
     - +0.4820, ``u_loc.g_lane[1].u_lane.product_i[57]`` to ``sum_b_i[30]``,
       the lane's multiply and add
     - +0.6882, ``g_buf[3]`` memory (``B_DOUT[30]``) to
       ``u_loc.g_lane[0].u_lane.capture[126]``, the delay buffer's
       clock-to-output of 6.93 ns
   * - setup, ``lnk_clk``
     - +0.9343, ``u_ctrl.packet[65]`` to ``u_ctrl.cmd_write``, the packet
       check
     - +1.7949, ``u_unpack.sample_carrier[7]`` to ``u_wr_dist.wr_data[205]``,
       the carrier select
   * - setup, crossing (``set_max_delay 8.0``)
     - +4.9044, ``u_cfg.cfg_kind[0]`` to ``u_cfg.regs_loaded``
     - +5.1114, ``u_cfg.cfg_data[50]`` to ``u_cfg.coef_data[50]``
   * - recovery, slow corner
     - +2.5346, ``u_loc_rst.stages[1]`` to
       ``u_loc.u_rd_ctrl.phase_written[14]``
     - +2.3074, ``u_loc_rst.stages[1]`` to
       ``u_loc.g_lane[0].u_lane.read_done``
   * - hold, functional, fast corner, worst path
     - +0.1006, ``u_cfg.coef_wait_addr[4]`` to ``u_cfg.cfg_addr[4]``
     - +0.0999, ``g_buf[2].u_buf.ram_din[8]`` to the ``g_buf[2]`` memory,
       behind one delay cell
   * - hold at the memories' inputs, fast corner
     - +0.1030 and more, the lane 0 coefficient memory's ``A_DIN``
     - +0.1015 and more, the ``g_buf[2]`` and ``g_buf[4]`` memories
   * - shift mode, the reset input's 8.0 ns bound
     - +0.9315, ``lnk_rst_n`` to ``g_buf[7].u_buf.ram_addr[2]``
     - +1.9087, ``loc_rst_n`` to ``u_loc.u_rd_ctrl.rd_addr[57]``
   * - shift mode, shift paths at 40 ns
     - +20.8454, ``ulk_rd_ready`` to ``u_ctrl.u_fifo.entry[122]``
     - +21.2573, ``ulk_rd_ready`` to ``u_ctrl.u_fifo.entry[37]``

The base's worst setup path moved from the delay buffers' read data to the
lane's multiplier, because the power recovery after the tree
(``repair_timing -recover_power 100``) downsizes cells on every path that
has slack to give. Every functional setup path still meets the limit. The reset input's
bound in the shift mode lost 0.52 ns on the base for the same reason. Hold
at the fast corner rose from +0.036 and +0.086 ns to about +0.10 ns on both,
the second hold pass's margin less the router's small difference from
sign-off. The flow's routed timing stage read the same worst setup and hold
slacks as sign-off on both layouts (+0.4820 and +0.1006 ns on the base,
+0.6882 and +0.0999 ns on the final revision).
