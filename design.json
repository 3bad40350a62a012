{
  "top": "flamingo_dpd",
  "files": [
    "rtl/dpd_acc_dispatch.v",
    "rtl/dpd_acc_filter.v",
    "rtl/dpd_acc_front.v",
    "rtl/dpd_acc_lane.v",
    "rtl/dpd_acc_peak.v",
    "rtl/dpd_acc_round.v",
    "rtl/dpd_acc_seq.v",
    "rtl/dpd_accum.v",
    "rtl/dpd_act_array.v",
    "rtl/dpd_act_coef.v",
    "rtl/dpd_act_fifo.v",
    "rtl/dpd_act_input.v",
    "rtl/dpd_act_round.v",
    "rtl/dpd_act_tree.v",
    "rtl/dpd_actuator.v",
    "rtl/dpd_basis.v",
    "rtl/dpd_cap_access.v",
    "rtl/dpd_cap_fifo_read.v",
    "rtl/dpd_cap_fifo_write.v",
    "rtl/dpd_cap_obs.v",
    "rtl/dpd_cap_record.v",
    "rtl/dpd_capture.v",
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_clock_mux.v",
    "rtl/dpd_clock_switch.v",
    "rtl/dpd_clocking.v",
    "rtl/dpd_lagrange_table.v",
    "rtl/dpd_mult12.v",
    "rtl/dpd_regs.v",
    "rtl/dpd_regs_cfg.v",
    "rtl/dpd_regs_core.v",
    "rtl/dpd_reset_sync.v",
    "rtl/dpd_sram_sp512x32.v",
    "rtl/dpd_sram_tp256x32.v",
    "rtl/dpd_sync.v",
    "rtl/flamingo_dpd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_b",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "obs_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "cfg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flamingo_dpd_tb",
    "files": [
      "tb/flamingo_dpd_tb_pkg.sv",
      "tb/flamingo_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mode_b +seed=2",
      "+test=stalls +seed=3",
      "+test=swap +seed=4",
      "+test=lags +seed=5",
      "+test=few_terms +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_cfg +seed=8",
      "+test=reset_obs +seed=9",
      "+test=reset_all +seed=10",
      "+test=rate +seed=11",
      "+test=capture_cases +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flamingo_dpd_mode_a.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
