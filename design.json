{
  "top": "gentian_ec",
  "files": [
    "rtl/gentian_clock_gate.sv",
    "rtl/gentian_sync.sv",
    "rtl/gentian_reset_sync.sv",
    "rtl/gentian_bist_collar.sv",
    "rtl/gentian_sram_256x64.sv",
    "rtl/gentian_sram_512x64.sv",
    "rtl/gentian_mbist.sv",
    "rtl/gentian_handshake_source.sv",
    "rtl/gentian_handshake_destination.sv",
    "rtl/gentian_ring_node.sv",
    "rtl/gentian_register_file.sv",
    "rtl/gentian_ring_core.sv",
    "rtl/gentian_ring.sv",
    "rtl/gentian_input.sv",
    "rtl/gentian_fanout.sv",
    "rtl/gentian_syndrome.sv",
    "rtl/gentian_solver_sequencer.sv",
    "rtl/gentian_solver.sv",
    "rtl/gentian_output.sv",
    "rtl/gentian_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "gentian_ec_tb",
    "files": [
      "tb/gentian_ec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=decode_workload",
      "+test=encode_sustained",
      "+test=erasure_classes",
      "+test=ordering",
      "+test=backpressure",
      "+test=protocol_errors",
      "+test=check",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_handshake",
      "+test=ring_registers",
      "+test=mbist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gentian_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/gentian_ec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
