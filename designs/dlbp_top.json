{
  "top": "dlbp_top",
  "files": [
    "rtl/common/dlbp_pkg.sv",
    "rtl/common/checks_enable.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/rf_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_bit.sv",
    "rtl/lane/back_queue.sv",
    "rtl/lane/cb_reader.sv",
    "rtl/lane/cb_writer.sv",
    "rtl/lane/ctx_cache.sv",
    "rtl/lane/dlbp_lane.sv",
    "rtl/lane/il_reader.sv",
    "rtl/lane/il_writer.sv",
    "rtl/lane/lane_back.sv",
    "rtl/lane/lane_front.sv",
    "rtl/lane/lane_out.sv",
    "rtl/lane/scrambler.sv",
    "rtl/top/apb_core.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/beat_arbiter.sv",
    "rtl/top/context_table.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/distributor.sv",
    "rtl/top/dlbp_top.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/in_slice.sv",
    "rtl/top/lru_order.sv",
    "rtl/top/out_slice.sv",
    "rtl/top/packer_lane.sv",
    "rtl/top/pt_stage.sv",
    "rtl/top/scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dlbp_tb",
    "files": [
      "tb/stream_check.sv",
      "tb/dlbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=qm +seed=3",
      "+test=switches",
      "+test=eviction +seed=5",
      "+test=deadlines +seed=2",
      "+test=continuity +seed=4",
      "+test=reuse +seed=6",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=errors +seed=7",
      "+test=partial",
      "+test=passthrough +seed=8",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dlbp/engine.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "rtl/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "rtl/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "dlbp_lane"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dlbp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.212",
      "3GPP TS 38.211"
    ]
  }
}
