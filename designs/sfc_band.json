{
  "top": "sfc_band",
  "files": [
    "rtl/sfc_pkg.sv",
    "rtl/analysis_fb.sv",
    "rtl/band_config.sv",
    "rtl/band_sequencer.sv",
    "rtl/canceller.sv",
    "rtl/canceller_estimate.sv",
    "rtl/canceller_update.sv",
    "rtl/clock_gate.sv",
    "rtl/fft16.sv",
    "rtl/gain_bank.sv",
    "rtl/product_pool.sv",
    "rtl/sfc_band.sv",
    "rtl/split_multiplier.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/state_memory_ctrl.sv",
    "rtl/synthesis_fb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "retezat_sfc_tb",
    "files": [
      "rtl/bandd_sequencer.sv",
      "rtl/carrier_sums.sv",
      "rtl/column_hub.sv",
      "rtl/column_stage.sv",
      "rtl/config_sender.sv",
      "rtl/event_counter.sv",
      "rtl/gain_limiter.sv",
      "rtl/gated_register.sv",
      "rtl/input_hold.sv",
      "rtl/input_stage.sv",
      "rtl/iso_clamp.sv",
      "rtl/isolation_estimator.sv",
      "rtl/linear_gain.sv",
      "rtl/log_unit.sv",
      "rtl/output_combiner.sv",
      "rtl/power_integrator.sv",
      "rtl/prefix_adder.sv",
      "rtl/reg_file.sv",
      "rtl/reg_port.sv",
      "rtl/reset_sync.sv",
      "rtl/retezat_sfc.sv",
      "rtl/sample_sequencer.sv",
      "rtl/sram_1p_64x64.sv",
      "rtl/sync_2ff.sv",
      "model/sfc_model.sv",
      "tb/retezat_sfc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_band_a",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=rst_core +seed=2",
      "+test=rst_reg +seed=3",
      "+test=reg_collide +seed=4",
      "+test=limiter +seed=5",
      "+test=slip +seed=6",
      "+test=integ_read +seed=7",
      "+test=bandd_cycle +seed=8",
      "+test=closed_loop +seed=9",
      "+test=weak_carrier +seed=10",
      "+test=registers +seed=11",
      "+test=relock_tone +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sfc_band/config.mk",
    "sdc": [
      "constraints/sfc_band.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
