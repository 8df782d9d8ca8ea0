{
  "top": "mfm_tile",
  "files": [
    "rtl/mfm_pkg.sv",
    "rtl/mfm_clock_gate.sv",
    "rtl/mfm_sync.sv",
    "rtl/mfm_tile_pkg.sv",
    "rtl/mfm_sram_256x128.sv",
    "rtl/mfm_sram_256x64.sv",
    "rtl/mfm_seq_compare.sv",
    "rtl/mfm_tile_fifo.sv",
    "rtl/mfm_tile_decide.sv",
    "rtl/mfm_tile_occupancy.sv",
    "rtl/mfm_tile_drain.sv",
    "rtl/mfm_tile_credit.sv",
    "rtl/mfm_tile_return.sv",
    "rtl/mfm_tile.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/mfm_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_entries_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mfm_tb",
    "files": [
      "rtl/mfm_crc32c.sv",
      "rtl/mfm_ingress_lane.sv",
      "rtl/mfm_ingress_bank.sv",
      "rtl/mfm_ingress_rehash.sv",
      "rtl/mfm_ingress_map.sv",
      "rtl/mfm_ingress.sv",
      "rtl/mfm_reset_sync.sv",
      "rtl/mfm_spine_stage.sv",
      "rtl/mfm_spine_register.sv",
      "rtl/mfm_return_arbiter.sv",
      "rtl/mfm_return_fifo.sv",
      "rtl/mfm_return_router.sv",
      "rtl/mfm_move_merge.sv",
      "rtl/mfm_drain_assembler.sv",
      "rtl/mfm_stream_slice.sv",
      "rtl/mfm_gray_counter.sv",
      "rtl/mfm_stream_counters.sv",
      "rtl/mfm_regs.sv",
      "rtl/mfm.sv",
      "model/mfm_model_pkg.sv",
      "tb/mfm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=last_wins",
      "+test=growth",
      "+test=backpressure",
      "+test=limit",
      "+test=near_limit",
      "+test=skew",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=random"
    ],
    "instance": "dut.u_tile0"
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mfm_tile.func.sdc",
      "constraints/mfm_tile.shift.sdc"
    ]
  }
}
