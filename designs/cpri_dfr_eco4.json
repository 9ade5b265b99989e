{
  "top": "cpri_dfr",
  "files": [
    "build/eco4/src/rtl/cpri_dfr_pkg.sv",
    "build/eco4/src/rtl/buf_ram.sv",
    "build/eco4/src/rtl/cdc_sync.sv",
    "build/eco4/src/rtl/cfg_bridge.sv",
    "build/eco4/src/rtl/clk_gate.sv",
    "build/eco4/src/rtl/coef_ram.sv",
    "build/eco4/src/rtl/cpri_dfr.sv",
    "build/eco4/src/rtl/ctrl_timing.sv",
    "build/eco4/src/rtl/dly_buf.sv",
    "build/eco4/src/rtl/hf_align.sv",
    "build/eco4/src/rtl/interp_lane.sv",
    "build/eco4/src/rtl/lnk_in.sv",
    "build/eco4/src/rtl/loc_core.sv",
    "build/eco4/src/rtl/rd_ctrl.sv",
    "build/eco4/src/rtl/rd_fifo.sv",
    "build/eco4/src/rtl/rst_sync.sv",
    "build/eco4/src/rtl/smp_out.sv",
    "build/eco4/src/rtl/unpack.sv",
    "build/eco4/src/rtl/wr_dist.sv",
    "build/eco4/src/rtl/rev_cells.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "loc_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "lnk_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "loc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpri_dfr_tb",
    "files": [
      "build/eco4/src/model/cpri_dfr_model_pkg.sv",
      "build/eco4/src/tb/cpri_dfr_if.sv",
      "build/eco4/src/tb/cpri_dfr_tb_pkg.sv",
      "build/eco4/src/tb/cpri_dfr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=link_fast",
      "+test=link_slow",
      "+test=loss_of_frame",
      "+test=link_reset",
      "+test=local_reset",
      "+test=ref_disable",
      "+test=registers",
      "+test=map_swap",
      "+test=strobe",
      "+test=offset",
      "+test=coef_lost"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco4/src/model/cpri_dfr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cpri_dfr_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
