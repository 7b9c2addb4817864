{
  "top": "pfe",
  "files": [
    "build/offered/rtl/pfe_pkg.sv",
    "build/offered/rtl/pfe_clock_gate.sv",
    "build/offered/rtl/pfe_reset_sync.sv",
    "build/offered/rtl/pfe_sram_data.sv",
    "build/offered/rtl/pfe_sram_tag.sv",
    "build/offered/rtl/pfe_req_in.sv",
    "build/offered/rtl/pfe_tag_pipe.sv",
    "build/offered/rtl/pfe_data_path.sv",
    "build/offered/rtl/pfe_stream_table.sv",
    "build/offered/rtl/pfe_cand_queue.sv",
    "build/offered/rtl/pfe_issue.sv",
    "build/offered/rtl/pfe_tracker.sv",
    "build/offered/rtl/pfe_config.sv",
    "build/offered/rtl/pfe_mesh_stage.sv",
    "build/offered/rtl/pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mesh_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mesh_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "build/offered/tb/pfe_ref.sv",
      "build/offered/tb/pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench/index.txt",
      "tests/cases/bench/write_read_same_line.txt",
      "tests/cases/bench/stale_fill.txt",
      "tests/cases/bench/precharge_mask.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=write_read+victim+stage_copy",
      "+test=fill_hit+fill_hold+fill_yield+fill_late+fill_freed+fill_twice+offered_write",
      "+test=row_rule+row_lag+precharge",
      "+test=config+wait_limit+wait_drop+cfg_pending+wait_held+status",
      "+test=stream+rotation",
      "+test=address+fast_aging+offer_race",
      "+test=reset_clk",
      "+test=reset_mesh",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/offered/tb/pfe_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
