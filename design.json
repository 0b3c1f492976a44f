{
  "top": "zsp",
  "files": [
    "rtl/zsp_pkg.sv",
    "rtl/zsp.sv",
    "rtl/zsp_accum.sv",
    "rtl/zsp_clkgen.sv",
    "rtl/zsp_clock_gate.sv",
    "rtl/zsp_clock_mux.sv",
    "rtl/zsp_comb.sv",
    "rtl/zsp_fft.sv",
    "rtl/zsp_fir.sv",
    "rtl/zsp_framebuf.sv",
    "rtl/zsp_integrator.sv",
    "rtl/zsp_mixer.sv",
    "rtl/zsp_nco.sv",
    "rtl/zsp_prefix_adder.sv",
    "rtl/zsp_readout.sv",
    "rtl/zsp_regport.sv",
    "rtl/zsp_reset_sync.sv",
    "rtl/zsp_selector.sv",
    "rtl/zsp_sincos.sv",
    "rtl/zsp_sram_1024x32.sv",
    "rtl/zsp_sram_2048x64.sv",
    "rtl/zsp_sram_256x32.sv",
    "rtl/zsp_sram_512x32.sv",
    "rtl/zsp_sync.sv",
    "rtl/zsp_xfifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_in",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zsp_tb",
    "files": [
      "tb/zsp_tb_west.sv",
      "tb/zsp_tb_north.sv",
      "tb/zsp_tb_east.sv",
      "tb/zsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=rate2x4",
      "+test=registers",
      "+test=collisions",
      "+test=resets",
      "+test=backpressure",
      "+test=reconfig",
      "+test=corners",
      "+test=decimations",
      "+test=slowrates",
      "+test=overruns",
      "+test=idle"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/zsp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zsp_flow.sdc",
      "constraints/zsp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
