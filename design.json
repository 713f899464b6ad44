{
  "top": "naos_ppe",
  "files": [
    "rtl/naos_pkg.sv",
    "rtl/axil_slave.sv",
    "rtl/branch_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/conn_lookup.sv",
    "rtl/conn_ram.sv",
    "rtl/csum_check.sv",
    "rtl/desc_build.sv",
    "rtl/field_extract.sv",
    "rtl/mac_match.sv",
    "rtl/naos_ppe.sv",
    "rtl/port_monitor.sv",
    "rtl/port_read.sv",
    "rtl/port_rx.sv",
    "rtl/read_ctrl.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_ram.sv",
    "rtl/sync_2ff.sv",
    "rtl/ucode_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_clk0",
      "period_ns": 39.996,
      "target_ns": 39.996
    },
    {
      "port": "rx_clk1",
      "period_ns": 39.996,
      "target_ns": 39.996
    },
    {
      "port": "rx_clk2",
      "period_ns": 39.996,
      "target_ns": 39.996
    },
    {
      "port": "rx_clk3",
      "period_ns": 39.996,
      "target_ns": 39.996
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "naos_ppe_tb",
    "files": [
      "tb/naos_ppe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=stop_restart",
      "+test=overflow",
      "+test=ring_full",
      "+test=program",
      "+test=resets",
      "+test=registers",
      "+test=late_flags",
      "+test=ring_hold",
      "+test=refusal"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/naos_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/naos_ppe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdict_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
