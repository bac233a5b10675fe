{
  "top": "bislig_dtl",
  "files": [
    "rtl/dtl_pkg.sv",
    "rtl/dtl_clock_gate.sv",
    "rtl/dtl_sram_2p_256x32.sv",
    "rtl/dtl_sram_1p_256x48.sv",
    "rtl/dtl_sync.sv",
    "rtl/dtl_reset_sync.sv",
    "rtl/dtl_main_reset.sv",
    "rtl/dtl_corr_lag.sv",
    "rtl/dtl_corr_group.sv",
    "rtl/dtl_corr_sweep.sv",
    "rtl/dtl_corr_readout.sv",
    "rtl/dtl_corr_bank.sv",
    "rtl/dtl_corr.sv",
    "rtl/dtl_corr_link.sv",
    "rtl/dtl_stream_input.sv",
    "rtl/dtl_gain_multiplier.sv",
    "rtl/dtl_delay_memory.sv",
    "rtl/dtl_interpolator.sv",
    "rtl/dtl_coefficient_control.sv",
    "rtl/dtl_stream_output.sv",
    "rtl/dtl_datapath.sv",
    "rtl/dtl_apb_slave.sv",
    "rtl/dtl_regs.sv",
    "rtl/dtl_period_ctrl.sv",
    "rtl/dtl_readout.sv",
    "rtl/dtl_discriminator.sv",
    "rtl/dtl_loop_filter.sv",
    "rtl/bislig_dtl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "defines": ["DTL_LAGS=128"],
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bislig_dtl_tb",
    "files": ["tb/bislig_dtl_tb.sv"],
    "inc": [],
    "data": ["tests/cases/l128"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=acquisition",
      "+test=tracking",
      "+test=crossing",
      "+test=gaps",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=handover",
      "+test=ends",
      "+test=coefficients",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dtl_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "dtl_corr"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bislig_dtl_l128/config.mk",
    "sdc": ["constraints/bislig_dtl.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
