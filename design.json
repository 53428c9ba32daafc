{
  "top": "cattail_ifd",
  "files": [
    "rtl/ifd_clock_gate.sv",
    "rtl/ifd_sram_128x64.sv",
    "rtl/ifd_sram_32x46.sv",
    "rtl/ifd_desc_fifo.sv",
    "rtl/ifd_ref_store.sv",
    "rtl/ifd_src_store.sv",
    "rtl/ifd_coef.sv",
    "rtl/ifd_sched.sv",
    "rtl/ifd_hpass.sv",
    "rtl/ifd_vpass.sv",
    "rtl/ifd_resid.sv",
    "rtl/ifd_hadamard.sv",
    "rtl/ifd_rate.sv",
    "rtl/ifd_cost.sv",
    "rtl/ifd_out_skid.sv",
    "rtl/ifd_axi_regs.sv",
    "rtl/cattail_ifd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cattail_ifd_tb",
    "files": [
      "tb/ifd_model_pkg.sv",
      "tb/ifd_bench_pkg.sv",
      "tb/cattail_ifd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=4",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=buffering",
      "+test=core_reset",
      "+test=reset_stall",
      "+test=axi_reset",
      "+test=tables +seed=3",
      "+test=axi",
      "+test=extremes",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ifd_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_unit",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
