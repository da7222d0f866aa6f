{
  "top": "wulfenite_l1d",
  "files": [
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_256x34.sv",
    "rtl/l1d_sram_256x128.sv",
    "rtl/l1d_arbiter.sv",
    "rtl/l1d_data_array.sv",
    "rtl/l1d_event_counters.sv",
    "rtl/l1d_flush.sv",
    "rtl/l1d_load_align.sv",
    "rtl/l1d_miss_unit.sv",
    "rtl/l1d_pending_loads.sv",
    "rtl/l1d_pipeline.sv",
    "rtl/l1d_plru.sv",
    "rtl/l1d_regs.sv",
    "rtl/l1d_reverse_index.sv",
    "rtl/l1d_tag_array.sv",
    "rtl/wulfenite_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wulfenite_l1d_tb",
    "files": [
      "tb/l1d_ref_model.sv",
      "tb/wulfenite_l1d_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=aliases +seed=2",
      "+test=capacity +seed=10",
      "+test=backpressure +seed=3",
      "+test=tlb +seed=4",
      "+test=flush +seed=5",
      "+test=waydisable +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=hazards +seed=9",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/l1d_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
