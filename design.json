{
  "top": "comino_acq",
  "files": [
    "rtl/acq_capture.sv",
    "rtl/acq_carrier.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_clock_switch.sv",
    "rtl/acq_correlator.sv",
    "rtl/acq_metric.sv",
    "rtl/acq_ram_cap.sv",
    "rtl/acq_ram_code.sv",
    "rtl/acq_ram_nc.sv",
    "rtl/acq_ram_ps.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_replay.sv",
    "rtl/acq_replica.sv",
    "rtl/acq_report.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_scheduler.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_tap.sv",
    "rtl/acq_validate.sv",
    "rtl/comino_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_tcxo",
      "period_ns": 38.46,
      "target_ns": 38.46
    },
    {
      "port": "clk_adc",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "comino_acq_tb",
    "files": [
      "tb/comino_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_adc",
      "+test=reset_core",
      "+test=peaks",
      "+test=redwell",
      "+test=list",
      "+test=collisions",
      "+test=backpressure",
      "+test=registers",
      "+test=clock_switch",
      "+test=slow_start",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/comino_acq_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fast.sdc"
    ]
  },
  "goal": {
    "figure": "dwell_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
