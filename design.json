{
  "top": "cpri_dfr",
  "files": [
    "rtl/cpri_dfr_pkg.sv",
    "rtl/buf_ram.sv",
    "rtl/cdc_sync.sv",
    "rtl/cfg_bridge.sv",
    "rtl/clk_gate.sv",
    "rtl/coef_ram.sv",
    "rtl/cpri_dfr.sv",
    "rtl/ctrl_timing.sv",
    "rtl/dly_buf.sv",
    "rtl/hf_align.sv",
    "rtl/interp_lane.sv",
    "rtl/lnk_in.sv",
    "rtl/loc_core.sv",
    "rtl/rd_ctrl.sv",
    "rtl/rd_fifo.sv",
    "rtl/rst_sync.sv",
    "rtl/smp_out.sv",
    "rtl/unpack.sv",
    "rtl/wr_dist.sv"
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
      "model/cpri_dfr_model_pkg.sv",
      "tb/cpri_dfr_if.sv",
      "tb/cpri_dfr_tb_pkg.sv",
      "tb/cpri_dfr_tb.sv"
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
      "+test=offset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cpri_dfr_model_pkg.sv",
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