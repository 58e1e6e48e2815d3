{
  "top": "evr_partition",
  "files": [
    "rtl/evr_partition.v",
    "rtl/evr_cassette.v",
    "rtl/evr_cluster_entry.v",
    "rtl/evr_cluster_merge.v",
    "rtl/evr_cluster_result.v",
    "rtl/evr_hit_buffer.v",
    "rtl/evr_sram_sp512x64.v",
    "rtl/evr_clock_gate.v",
    "rtl/evr_mbist_engine.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.6,
      "target_ns": 7.6
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evr_idle_tb",
    "files": [
      "rtl/evr_axi_slave.v",
      "rtl/evr_barrett_divider.v",
      "rtl/evr_bist_ctrl.v",
      "rtl/evr_clock_div2.v",
      "rtl/evr_clock_mux.v",
      "rtl/evr_event_buffer.v",
      "rtl/evr_event_out.v",
      "rtl/evr_histogram.v",
      "rtl/evr_histogram_bank.v",
      "rtl/evr_mapper.v",
      "rtl/evr_merge_node.v",
      "rtl/evr_metal_constant.v",
      "rtl/evr_regs.v",
      "rtl/evr_reset_sync.v",
      "rtl/evr_sram_tp512x32.v",
      "rtl/evr_sync.v",
      "rtl/evr_tap.v",
      "rtl/evr_time_order.v",
      "rtl/evr_top.v",
      "tb/idle_power_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=idle_power"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "instance": "dut.u_partition0"
  },
  "spec": "doc/partition_ports.rst",
  "model": "model/evr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/evr_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cassette_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
