{
  "top": "brayer_poa",
  "files": [
    "rtl/poa_pkg.sv",
    "rtl/brayer_poa.sv",
    "rtl/poa_clock_gate.sv",
    "rtl/poa_clocking.sv",
    "rtl/poa_consensus.sv",
    "rtl/poa_consensus_out.sv",
    "rtl/poa_counters.sv",
    "rtl/poa_csr.sv",
    "rtl/poa_edge_mem.sv",
    "rtl/poa_lane.sv",
    "rtl/poa_lane_array.sv",
    "rtl/poa_lane_constants.sv",
    "rtl/poa_lane_group.sv",
    "rtl/poa_node_mem.sv",
    "rtl/poa_prefix_max.sv",
    "rtl/poa_realign.sv",
    "rtl/poa_reset_sync.sv",
    "rtl/poa_score_mem.sv",
    "rtl/poa_sequencer.sv",
    "rtl/poa_subread_in.sv",
    "rtl/poa_trace_mem.sv",
    "rtl/poa_update.sv",
    "rtl/poa_walker.sv",
    "rtl/poa_window.sv"
  ],
  "inc": [],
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brayer_poa_tb",
    "files": [
      "tb/brayer_poa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=small",
      "+test=lengths",
      "+test=ends",
      "+test=band_miss",
      "+test=saturation",
      "+test=limits_nodes",
      "+test=limits_indegree",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_csr"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/poa_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
