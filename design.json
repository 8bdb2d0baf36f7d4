{
  "top": "roc_top",
  "files": [
    "rtl/lib/roc_clock_gate.sv",
    "rtl/lib/roc_clock_mux.sv",
    "rtl/lib/roc_divider_register.sv",
    "rtl/lib/roc_reset_sync.sv",
    "rtl/lib/roc_sram_256x32.sv",
    "rtl/lib/roc_spare_group.sv",
    "rtl/lib/roc_sram_256x48.sv",
    "rtl/lib/roc_sync2.sv",
    "rtl/partition/roc_buffer.sv",
    "rtl/partition/roc_capture.sv",
    "rtl/partition/roc_dispatch.sv",
    "rtl/partition/roc_lane.sv",
    "rtl/partition/roc_output_stage.sv",
    "rtl/partition/roc_partition.sv",
    "rtl/partition/roc_pedestal_table.sv",
    "rtl/partition/roc_read_control.sv",
    "rtl/partition/roc_transfer.sv",
    "rtl/partition/roc_write_merge.sv",
    "rtl/top/roc_array_control.sv",
    "rtl/top/roc_clock_hub.sv",
    "rtl/top/roc_core_port.sv",
    "rtl/top/roc_crc16.sv",
    "rtl/top/roc_framer_control.sv",
    "rtl/top/roc_framer_slice.sv",
    "rtl/top/roc_reset_tree.sv",
    "rtl/top/roc_ring_master.sv",
    "rtl/top/roc_sequencer.sv",
    "rtl/top/roc_top.sv"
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
      "model/roc_model_pkg.sv",
      "tb/roc_tb_pkg.sv",
      "tb/roc_tb.sv"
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
      "+test=tail_reset",
      "+test=late_request"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/roc_model_pkg.sv",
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
