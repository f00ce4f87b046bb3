{
  "top": "angora_pcs",
  "files": [
    "rtl/pcs_pkg.sv",
    "rtl/pcs_sync.sv",
    "rtl/pcs_reset_sync.sv",
    "rtl/pcs_clock_gate.sv",
    "rtl/pcs_clock_mux.sv",
    "rtl/pcs_clock_switch.sv",
    "rtl/pcs_async_fifo.sv",
    "rtl/pcs_ingress.sv",
    "rtl/pcs_descriptor_store.sv",
    "rtl/pcs_bank_queue.sv",
    "rtl/pcs_bank_timer.sv",
    "rtl/pcs_refresh.sv",
    "rtl/pcs_pc_arbiter.sv",
    "rtl/pcs_bus_grant.sv",
    "rtl/pcs_scheduler.sv",
    "rtl/pcs_config.sv",
    "rtl/pcs_dispatch.sv",
    "rtl/pcs_issue.sv",
    "rtl/pcs_credit.sv",
    "rtl/pcs_rate_ctrl.sv",
    "rtl/angora_pcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hbm_a",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_hbm_b",
      "period_ns": 1.667,
      "target_ns": 1.667
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_sch_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "angora_pcs_tb",
    "files": [
      "models/fakeregfile_32x46.sv",
      "model/pcs_ref_pkg.sv",
      "tb/angora_pcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_hi",
      "+test=workload_lo",
      "+test=latency",
      "+test=refresh_limit",
      "+test=rate_switch",
      "+test=reset_fab",
      "+test=reset_sch",
      "+test=reset_both",
      "+test=config",
      "+test=order_illegal_parity",
      "+test=direction_hold",
      "+test=counter_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcs_ref_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_hi_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
