{
  "top": "vpf_top",
  "files": [
    "rtl/vpf_pkg.sv",
    "rtl/vpf_bank.sv",
    "rtl/vpf_bank_fill.sv",
    "rtl/vpf_bank_first.sv",
    "rtl/vpf_bank_prefetch_queue.sv",
    "rtl/vpf_bank_report_queue.sv",
    "rtl/vpf_bank_request.sv",
    "rtl/vpf_bank_slot_bits.sv",
    "rtl/vpf_bank_table.sv",
    "rtl/vpf_clock_gate.sv",
    "rtl/vpf_engine_adder.sv",
    "rtl/vpf_engine_gather.sv",
    "rtl/vpf_engine_history.sv",
    "rtl/vpf_engine_intake.sv",
    "rtl/vpf_engine_report.sv",
    "rtl/vpf_engine_router.sv",
    "rtl/vpf_engine_select.sv",
    "rtl/vpf_engine_streams.sv",
    "rtl/vpf_engine_take.sv",
    "rtl/vpf_regfile_128x64.sv",
    "rtl/vpf_reset_sync.sv",
    "rtl/vpf_sram_128x64.sv",
    "rtl/vpf_sram_64x256.sv",
    "rtl/vpf_stream_engine.sv",
    "rtl/vpf_sync.sv",
    "rtl/vpf_top.sv",
    "rtl/vpf_top_apb.sv",
    "rtl/vpf_top_counters.sv",
    "rtl/vpf_top_distribute.sv",
    "rtl/vpf_top_grant.sv",
    "rtl/vpf_top_port.sv",
    "rtl/vpf_top_registers.sv",
    "rtl/vpf_top_reset.sv",
    "rtl/vpf_top_response.sv",
    "rtl/vpf_top_row.sv"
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
  "bench": {
    "top": "vpf_tb",
    "files": [
      "tb/vpf_tb_pkg.sv",
      "tb/vpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/list.txt",
      "tests/cases/demand_at_fill.txt",
      "tests/cases/miss_ready_drop.txt",
      "tests/cases/stale_fill.txt",
      "tests/cases/bank_collision_fill.txt",
      "tests/cases/fill_behind_pending.txt",
      "tests/cases/refused_miss_displaced.txt",
      "tests/cases/overdue_refused.txt",
      "tests/cases/fill_replaces_hit.txt",
      "tests/cases/demand_at_prefetch_fill.txt",
      "tests/cases/miss_beside_own_hits.txt",
      "tests/cases/misses_queued_beside_hits.txt",
      "tests/cases/unused_beside_dropped.txt",
      "tests/cases/used_once_per_prefetch.txt",
      "tests/cases/pending_entries_displaced.txt",
      "tests/cases/responses_displaced.txt",
      "tests/cases/fill_wait_bound.txt",
      "tests/cases/gather_beside_ordinary_index.txt",
      "tests/cases/misses_displace_each_other.txt",
      "tests/cases/slot_sectors_displace.txt",
      "tests/cases/slot_sectors_busy_ports.txt",
      "tests/cases/gather_after_stream_end.txt",
      "tests/cases/fill_waits_for_responses.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=miss",
      "+test=storm",
      "+test=outrun",
      "+test=backpressure",
      "+test=reset",
      "+test=apb",
      "+test=gather",
      "+test=reuse",
      "+test=random +seed=1",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vpf_tb.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "vpf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vpf_top.mk",
    "sdc": [
      "flow/vpf_top.sdc"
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