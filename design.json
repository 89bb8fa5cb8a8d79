{
  "top": "ssn_tile",
  "files": [
    "rtl/ssn_clock_gate.sv",
    "rtl/ssn_coef_bank.sv",
    "rtl/ssn_coef_load.sv",
    "rtl/ssn_config.sv",
    "rtl/ssn_event_counter.sv",
    "rtl/ssn_lane.sv",
    "rtl/ssn_lookup.sv",
    "rtl/ssn_multiplier.sv",
    "rtl/ssn_reset_sync.sv",
    "rtl/ssn_result_out.sv",
    "rtl/ssn_ring_node.sv",
    "rtl/ssn_secded_decode.sv",
    "rtl/ssn_secded_encode.sv",
    "rtl/ssn_sequencer.sv",
    "rtl/ssn_source_in.sv",
    "rtl/ssn_store_ram.sv",
    "rtl/ssn_sync.sv",
    "rtl/ssn_tile.sv",
    "rtl/ssn_vector_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssn_tile_tb",
    "files": [
      "tb/ssn_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 21,
    "plusargs": [
      "+test=smoke+store_order",
      "+test=workload",
      "+test=virus",
      "+test=core_reset+reset_last",
      "+test=ring_reset+ring_core_reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=secded",
      "+test=ring",
      "+test=reconfig",
      "+test=diode_overrun",
      "+test=loopback"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ssn_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
