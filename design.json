{
  "top": "bafa_rld",
  "files": [
    "rtl/bafa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/revision_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/chunk_in.sv",
    "rtl/chunk_buffer.sv",
    "rtl/run_walker.sv",
    "rtl/run_index.sv",
    "rtl/select_in.sv",
    "rtl/skip_unit.sv",
    "rtl/unpacker.sv",
    "rtl/value_out.sv",
    "rtl/mbist.sv",
    "rtl/tap.sv",
    "rtl/bafa_rld.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bafa_rld_tb",
    "files": [
      "model/bafa_model_pkg.sv",
      "tb/bafa_rld_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walk",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=split",
      "+test=malformed",
      "+test=reset,idle_abort",
      "+test=bist,tap_edges",
      "+test=columns",
      "+test=stall +seed=3",
      "+test=status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bafa_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packed_run_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}