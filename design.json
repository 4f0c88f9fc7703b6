{
  "top": "ruffe_c2c",
  "files": [
    "rtl/c2c_sync.sv",
    "rtl/c2c_clock_gate.sv",
    "rtl/c2c_clock_mux.sv",
    "rtl/c2c_hold_mask.sv",
    "rtl/c2c_sram_512x32.sv",
    "rtl/c2c_sram_512x64.sv",
    "rtl/c2c_link_rx.sv",
    "rtl/c2c_config_slice.sv",
    "rtl/c2c_linebuf.sv",
    "rtl/c2c_gradient.sv",
    "rtl/c2c_density.sv",
    "rtl/c2c_mac_lane.sv",
    "rtl/c2c_mac_array.sv",
    "rtl/c2c_fp_add.sv",
    "rtl/c2c_fp_mul.sv",
    "rtl/c2c_fp_recip.sv",
    "rtl/c2c_fp_from_int.sv",
    "rtl/c2c_fp_to_int.sv",
    "rtl/c2c_solver.sv",
    "rtl/c2c_smoother.sv",
    "rtl/c2c_offset_tx.sv",
    "rtl/c2c_spi.sv",
    "rtl/c2c_regs.sv",
    "rtl/c2c_mbist.sv",
    "rtl/c2c_clkrst.sv",
    "rtl/c2c_core.sv",
    "rtl/ruffe_c2c.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "link_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ruffe_c2c_tb",
    "files": [
      "tb/ruffe_c2c_tb.sv",
      "tb/sram_models.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist,bist_fault",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=spi,cut_read",
      "+test=pause",
      "+test=short,check_cut,broken_lines,last_offset",
      "+test=edges,frame_check",
      "+test=offset_port",
      "+test=lut_refused",
      "+test=singular,limits",
      "+test=pages"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/c2c_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
