{
  "top": "shapinsay_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_out_mux.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/line_fifo.sv",
    "rtl/rx_port.sv",
    "rtl/tx_port.sv",
    "rtl/mf_hunter.sv",
    "rtl/ctx_voter.sv",
    "rtl/rx_voter.sv",
    "rtl/tx_mapper.sv",
    "rtl/spi_target.sv",
    "rtl/reg_file.sv",
    "rtl/mbist.sv",
    "rtl/test_ctrl.sv",
    "rtl/shapinsay_core.sv",
    "rtl/shapinsay_pads.sv",
    "rtl/shapinsay_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "rx_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "spi_sck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "shapinsay_tb",
    "files": ["tb/shapinsay_model.sv", "tb/shapinsay_line.sv", "tb/shapinsay_host.sv", "tb/shapinsay_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=saturate", "+test=hunt", "+test=vote", "+test=remap", "+test=contexts", "+test=alarms", "+test=resets", "+test=registers", "+test=spi", "+test=bist", "+test=forward"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/shapinsay_model.sv",
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/shapinsay_func.sdc"]},
  "goal": {"figure": "bench_words_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
