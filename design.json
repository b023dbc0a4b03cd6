{
  "top": "delphinium_cdr",
  "files": [
    "rtl/cdr_ahb_bridge.v",
    "rtl/cdr_ahb_slave.v",
    "rtl/cdr_clock_gate.v",
    "rtl/cdr_coef_store.v",
    "rtl/cdr_csr.v",
    "rtl/cdr_interpolator.v",
    "rtl/cdr_lane.v",
    "rtl/cdr_lane_control.v",
    "rtl/cdr_loop_filter.v",
    "rtl/cdr_mbist.v",
    "rtl/cdr_mbist_control.v",
    "rtl/cdr_merge.v",
    "rtl/cdr_reset_sync.v",
    "rtl/cdr_sample_buffer.v",
    "rtl/cdr_sample_ingress.v",
    "rtl/cdr_segment_context.v",
    "rtl/cdr_slicer_ted.v",
    "rtl/cdr_sram_1r1w.v",
    "rtl/cdr_sram_1rw.v",
    "rtl/cdr_sync.v",
    "rtl/cdr_tap.v",
    "rtl/delphinium_cdr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "delphinium_cdr_tb",
    "files": [
      "tb/delphinium_cdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=compressed",
      "+test=lock",
      "+test=backpressure",
      "+test=underrun",
      "+test=bunched",
      "+test=discard",
      "+test=stoprestart",
      "+test=coef",
      "+test=ahb",
      "+test=bist",
      "+test=resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cdr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
