{
  "top": "vpf_top",
  "files": [
    "rtl/vpf_pkg.sv",
    "rtl/vpf_bank.sv",
    "rtl/vpf_clock_gate.sv",
    "rtl/vpf_regfile_128x64.sv",
    "rtl/vpf_reset_sync.sv",
    "rtl/vpf_sram_128x64.sv",
    "rtl/vpf_sram_64x256.sv",
    "rtl/vpf_stream_engine.sv",
    "rtl/vpf_sync.sv",
    "rtl/vpf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "vpf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpf_top/config.mk",
    "sdc": [
      "flow/vpf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}