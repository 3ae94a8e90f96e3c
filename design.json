{
  "top": "himalia_scl",
  "files": [
    "rtl/himalia_scl.sv",
    "rtl/scl_ahb_slave.sv",
    "rtl/scl_async_fifo.sv",
    "rtl/scl_cam_in.sv",
    "rtl/scl_clock_gate.sv",
    "rtl/scl_correction.sv",
    "rtl/scl_decision.sv",
    "rtl/scl_flag_out.sv",
    "rtl/scl_histogram.sv",
    "rtl/scl_lane.sv",
    "rtl/scl_line_buffer.sv",
    "rtl/scl_regs.sv",
    "rtl/scl_reset_sync.sv",
    "rtl/scl_sram_256x32.sv",
    "rtl/scl_sram_512x32.sv",
    "rtl/scl_sync.sv",
    "rtl/scl_valley_search.sv",
    "rtl/scl_weight_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_cam",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cam_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "himalia_scl_tb",
    "files": [
      "tb/models/sky130_fd_sc_hd__sdlclkp_4.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/himalia_scl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cam",
      "+test=reset_ahb",
      "+test=reset_min",
      "+test=sweep_ahb",
      "+test=sweep_cam",
      "+test=ahb_map",
      "+test=flag_pressure",
      "+test=collisions",
      "+test=closed_images",
      "+test=valley"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/scl_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flag_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
