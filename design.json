{
  "top": "decoder_top",
  "files": [
    "rtl/decoder_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/branch_metric_unit.sv",
    "rtl/look_ahead.sv",
    "rtl/add_compare_select.sv",
    "rtl/survivor_store.sv",
    "rtl/output_select.sv",
    "rtl/decoder_tile.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/transit_pipeline.sv",
    "rtl/erasure_counters.sv",
    "rtl/register_port.sv",
    "rtl/decoder_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "decoder_top_tb",
    "files": [
      "model/decoder_model_pkg.sv",
      "tb/decoder_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=full_rate",
      "+test=idle",
      "+test=extreme",
      "+test=registers",
      "+test=core_reset +verilator+rand+reset+2",
      "+test=reg_reset +verilator+rand+reset+2",
      "+test=core_reset_csr",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=reliability",
      "+test=gap",
      "+test=mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder_model_pkg.sv",
  "macros": [
    "decoder_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/decoder_top/config.tcl",
    "sdc": [
      "constraints/decoder_top.sdc"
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