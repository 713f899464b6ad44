{
  "top": "naos_ppe",
  "files": [
    "build/eco/src/rtl/naos_pkg.sv",
    "build/eco/src/rtl/axil_slave.sv",
    "build/eco/src/rtl/branch_unit.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/conn_lookup.sv",
    "build/eco/src/rtl/conn_ram.sv",
    "build/eco/src/rtl/csum_check.sv",
    "build/eco/src/rtl/desc_build.sv",
    "build/eco/src/rtl/field_extract.sv",
    "build/eco/src/rtl/mac_match.sv",
    "build/eco/src/rtl/naos_ppe.sv",
    "build/eco/src/rtl/port_monitor.sv",
    "build/eco/src/rtl/port_read.sv",
    "build/eco/src/rtl/port_rx.sv",
    "build/eco/src/rtl/read_ctrl.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/ring_ram.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/ucode_ram.sv"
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
      "build/eco/src/tb/naos_ppe_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/naos_model.py",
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
