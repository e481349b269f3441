{
  "top": "crete_sll",
  "files": [
    "rtl/crete_sll.sv",
    "rtl/crete_sll_bank_ctrl.sv",
    "rtl/crete_sll_bist_bus.sv",
    "rtl/crete_sll_clock_gate.sv",
    "rtl/crete_sll_cordic.sv",
    "rtl/crete_sll_crossbar.sv",
    "rtl/crete_sll_event_buffer.sv",
    "rtl/crete_sll_ingress.sv",
    "rtl/crete_sll_link_coeff.sv",
    "rtl/crete_sll_link_engine.sv",
    "rtl/crete_sll_linker.sv",
    "rtl/crete_sll_peak_extractor.sv",
    "rtl/crete_sll_peak_queue.sv",
    "rtl/crete_sll_reset_pipe.sv",
    "rtl/crete_sll_result_queue.sv",
    "rtl/crete_sll_sram_1p.sv",
    "rtl/crete_sll_sram_2p.sv",
    "rtl/crete_sll_theta_table.sv",
    "rtl/crete_sll_vote_lane.sv",
    "rtl/crete_sll_vote_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "crete_sll_tb",
    "files": [
      "tb/crete_sll_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=hotbin +expect_eviction_race",
      "+test=order",
      "+test=halves",
      "+test=drops",
      "+test=config",
      "+test=corner",
      "+test=reset",
      "+test=start +verilator+rand+reset+2",
      "+test=strong",
      "+test=bist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/crete_sll_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/crete_sll.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
