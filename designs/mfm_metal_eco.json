{
  "top": "mfm",
  "files": [
    "build/stream_hold/tree/rtl/mfm_pkg.sv",
    "build/stream_hold/tree/rtl/mfm_clock_gate.sv",
    "build/stream_hold/tree/rtl/mfm_sync.sv",
    "build/stream_hold/tree/rtl/mfm_tile_pkg.sv",
    "build/stream_hold/tree/rtl/mfm_sram_256x128.sv",
    "build/stream_hold/tree/rtl/mfm_sram_256x64.sv",
    "build/stream_hold/tree/rtl/mfm_seq_compare.sv",
    "build/stream_hold/tree/rtl/mfm_tile_fifo.sv",
    "build/stream_hold/tree/rtl/mfm_tile_decide.sv",
    "build/stream_hold/tree/rtl/mfm_tile_occupancy.sv",
    "build/stream_hold/tree/rtl/mfm_tile_drain.sv",
    "build/stream_hold/tree/rtl/mfm_tile_credit.sv",
    "build/stream_hold/tree/rtl/mfm_tile_return.sv",
    "build/stream_hold/tree/rtl/mfm_tile.sv",
    "build/stream_hold/tree/rtl/mfm_crc32c.sv",
    "build/stream_hold/tree/rtl/mfm_ingress_lane.sv",
    "build/stream_hold/tree/rtl/mfm_ingress_bank.sv",
    "build/stream_hold/tree/rtl/mfm_ingress_rehash.sv",
    "build/stream_hold/tree/rtl/mfm_ingress_map.sv",
    "build/stream_hold/tree/rtl/mfm_ingress.sv",
    "build/stream_hold/tree/rtl/mfm_reset_sync.sv",
    "build/stream_hold/tree/rtl/mfm_spine_stage.sv",
    "build/stream_hold/tree/rtl/mfm_spine_register.sv",
    "build/stream_hold/tree/rtl/mfm_return_arbiter.sv",
    "build/stream_hold/tree/rtl/mfm_return_fifo.sv",
    "build/stream_hold/tree/rtl/mfm_return_router.sv",
    "build/stream_hold/tree/rtl/mfm_move_merge.sv",
    "build/stream_hold/tree/rtl/mfm_drain_assembler.sv",
    "build/stream_hold/tree/rtl/mfm_stream_slice.sv",
    "build/stream_hold/tree/rtl/mfm_gray_counter.sv",
    "build/stream_hold/tree/rtl/mfm_stream_counters.sv",
    "build/stream_hold/tree/rtl/mfm_regs.sv",
    "build/stream_hold/tree/rtl/mfm.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "build/stream_hold/tree/model/mfm_model_pkg.sv",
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
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mfm_tb",
    "files": [
      "build/stream_hold/tree/model/mfm_model_pkg.sv",
      "build/stream_hold/tree/tb/mfm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=last_wins,seq_wrap",
      "+test=growth",
      "+test=backpressure",
      "+test=limit",
      "+test=near_limit",
      "+test=skew",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=random"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "mfm_tile",
    "mfm_ingress"
  ],
  "flow": {
    "config": "flow/metal_eco.mk",
    "sdc": [
      "constraints/mfm.func.sdc",
      "constraints/mfm.shift.sdc"
    ]
  }
}
