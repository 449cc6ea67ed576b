{
  "top": "rhe_top",
  "files": [
    "rtl/rhe_pkg.sv",
    "rtl/rhe_ahb_slave.sv",
    "rtl/rhe_aligner.sv",
    "rtl/rhe_avalanche.sv",
    "rtl/rhe_catalog.sv",
    "rtl/rhe_clock_gate.sv",
    "rtl/rhe_column_fold.sv",
    "rtl/rhe_commit.sv",
    "rtl/rhe_descriptor_store.sv",
    "rtl/rhe_dispatcher.sv",
    "rtl/rhe_frame_array.sv",
    "rtl/rhe_free_list.sv",
    "rtl/rhe_hash_lane.sv",
    "rtl/rhe_hash_unit.sv",
    "rtl/rhe_ingress.sv",
    "rtl/rhe_ingress_buffer.sv",
    "rtl/rhe_ingress_slice.sv",
    "rtl/rhe_lane_array.sv",
    "rtl/rhe_link_port.sv",
    "rtl/rhe_merge.sv",
    "rtl/rhe_mul_tree.sv",
    "rtl/rhe_normalizer.sv",
    "rtl/rhe_partition.sv",
    "rtl/rhe_reset_sync.sv",
    "rtl/rhe_row_combine.sv",
    "rtl/rhe_row_queue.sv",
    "rtl/rhe_space_strip.sv",
    "rtl/rhe_sram_128x64_2p.sv",
    "rtl/rhe_sram_256x32_1p.sv",
    "rtl/rhe_sram_64x28_1p.sv",
    "rtl/rhe_sram_64x64_2p.sv",
    "rtl/rhe_staging.sv",
    "rtl/rhe_sync.sv",
    "rtl/rhe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rhe_tb",
    "files": [
      "tb/rhe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=malformed",
      "+test=limits",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=commit_idle",
      "+test=commit_long",
      "+test=tlast_full",
      "+test=catalog",
      "+test=commit_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rhe_model.py",
  "macros": [
    "rhe_partition",
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rhe_top/config.mk",
    "sdc": [
      "constraints/rhe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_long_field_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
