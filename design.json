{
  "top": "dpd_est",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_rst_sync.sv",
    "rtl/dpd_clkgate.sv",
    "rtl/dpd_sram_bank.sv",
    "rtl/dpd_sample_store.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_cdc_start.sv",
    "rtl/dpd_cdc_msg.sv",
    "rtl/dpd_cdc_read.sv",
    "rtl/dpd_cdc_status.sv",
    "rtl/dpd_ahb.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_gram.sv",
    "rtl/dpd_mult.sv",
    "rtl/dpd_mac_lane.sv",
    "rtl/dpd_dcd.sv",
    "rtl/dpd_stream_slice.sv",
    "rtl/dpd_taps.sv",
    "rtl/dpd_seq.sv",
    "rtl/dpd_estimator.sv",
    "rtl/dpd_est.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "hclk", "period_ns": 13.333, "target_ns": 13.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dpd_est_tb",
    "files": ["tb/dpd_est_tb_pkg.sv", "tb/ahb_master.sv", "tb/pair_source.sv", "tb/tap_sink.sv", "tb/dpd_est_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=registers", "+test=core_reset", "+test=fabric_reset",
                 "+test=both_resets", "+test=handshake", "+test=backpressure", "+test=skew",
                 "+test=unrelated", "+test=fullscale", "+test=halving", "+test=commands"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dpd_est_func.sdc", "constraints/dpd_est_shift.sdc"]},
  "goal": {"figure": "window_cycle_excess", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
