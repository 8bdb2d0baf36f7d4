{
  "top": "roc_top",
  "files": [
    "build/roc_top_burst/src/rtl/lib/roc_clock_gate.sv",
    "build/roc_top_burst/src/rtl/lib/roc_clock_mux.sv",
    "build/roc_top_burst/src/rtl/lib/roc_divider_register.sv",
    "build/roc_top_burst/src/rtl/lib/roc_reset_sync.sv",
    "build/roc_top_burst/src/rtl/lib/roc_sram_256x32.sv",
    "build/roc_top_burst/src/rtl/lib/roc_spare_group.sv",
    "build/roc_top_burst/src/rtl/lib/roc_sram_256x48.sv",
    "build/roc_top_burst/src/rtl/lib/roc_sync2.sv",
    "build/roc_top_burst/src/rtl/partition/roc_buffer.sv",
    "build/roc_top_burst/src/rtl/partition/roc_capture.sv",
    "build/roc_top_burst/src/rtl/partition/roc_dispatch.sv",
    "build/roc_top_burst/src/rtl/partition/roc_lane.sv",
    "build/roc_top_burst/src/rtl/partition/roc_output_stage.sv",
    "build/roc_top_burst/src/rtl/partition/roc_partition.sv",
    "build/roc_top_burst/src/rtl/partition/roc_pedestal_table.sv",
    "build/roc_top_burst/src/rtl/partition/roc_read_control.sv",
    "build/roc_top_burst/src/rtl/partition/roc_transfer.sv",
    "build/roc_top_burst/src/rtl/partition/roc_write_merge.sv",
    "build/roc_top_burst/src/rtl/top/roc_array_control.sv",
    "build/roc_top_burst/src/rtl/top/roc_clock_hub.sv",
    "build/roc_top_burst/src/rtl/top/roc_core_port.sv",
    "build/roc_top_burst/src/rtl/top/roc_crc16.sv",
    "build/roc_top_burst/src/rtl/top/roc_framer_control.sv",
    "build/roc_top_burst/src/rtl/top/roc_framer_slice.sv",
    "build/roc_top_burst/src/rtl/top/roc_reset_tree.sv",
    "build/roc_top_burst/src/rtl/top/roc_ring_master.sv",
    "build/roc_top_burst/src/rtl/top/roc_sequencer.sv",
    "build/roc_top_burst/src/rtl/top/roc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1429,
      "target_ns": 7.1429
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "roc_tb",
    "files": [
      "build/roc_top_burst/src/model/roc_model_pkg.sv",
      "build/roc_top_burst/src/tb/roc_tb_pkg.sv",
      "build/roc_top_burst/src/tb/roc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=config",
      "+test=swap",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=both_resets",
      "+test=ring_loop",
      "+test=idle_word",
      "+test=burst_tail",
      "+test=tail_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/roc_top_burst/src/model/roc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "roc_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/roc_top/setup.tcl",
    "sdc": [
      "constraints/roc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
