{
  "top": "decoder_tile",
  "files": [
    "rtl/decoder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/branch_metric_unit.sv",
    "rtl/look_ahead.sv",
    "rtl/add_compare_select.sv",
    "rtl/survivor_store.sv",
    "rtl/output_select.sv",
    "rtl/decoder_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "decoder_top_tb",
    "files": [
      "rtl/synchronizer.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/transit_pipeline.sv",
      "rtl/erasure_counters.sv",
      "rtl/register_port.sv",
      "rtl/decoder_top.sv",
      "model/decoder_model_pkg.sv",
      "tb/decoder_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "instance": "dut.stream[0].tile",
    "plusargs": [
      "+test=workload",
      "+test=gap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/decoder_tile/config.tcl",
    "sdc": [
      "constraints/decoder_tile.sdc"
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