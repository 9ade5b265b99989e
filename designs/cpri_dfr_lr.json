{
  "top": "cpri_dfr",
  "files": [
    "build/lr/src/rtl/cpri_dfr_pkg.sv",
    "build/lr/src/rtl/buf_ram.sv",
    "build/lr/src/rtl/cdc_sync.sv",
    "build/lr/src/rtl/cfg_bridge.sv",
    "build/lr/src/rtl/clk_gate.sv",
    "build/lr/src/rtl/coef_ram.sv",
    "build/lr/src/rtl/cpri_dfr.sv",
    "build/lr/src/rtl/ctrl_timing.sv",
    "build/lr/src/rtl/dly_buf.sv",
    "build/lr/src/rtl/hf_align.sv",
    "build/lr/src/rtl/interp_lane.sv",
    "build/lr/src/rtl/lnk_in.sv",
    "build/lr/src/rtl/loc_core.sv",
    "build/lr/src/rtl/rd_ctrl.sv",
    "build/lr/src/rtl/rd_fifo.sv",
    "build/lr/src/rtl/rst_sync.sv",
    "build/lr/src/rtl/smp_out.sv",
    "build/lr/src/rtl/unpack.sv",
    "build/lr/src/rtl/wr_dist.sv",
    "build/lr/src/rtl/rev_cells.sv"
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
      "build/lr/src/model/cpri_dfr_model_pkg.sv",
      "build/lr/src/tb/cpri_dfr_if.sv",
      "build/lr/src/tb/cpri_dfr_tb_pkg.sv",
      "build/lr/src/tb/cpri_dfr_tb.sv"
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
      "+test=reach",
      "+test=registers",
      "+test=map_swap",
      "+test=strobe",
      "+test=offset",
      "+test=offset_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/lr/src/model/cpri_dfr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "lr/config.mk",
    "sdc": [
      "constraints/cpri_dfr_lr_func.sdc"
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
