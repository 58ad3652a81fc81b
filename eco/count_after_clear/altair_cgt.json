{
  "top": "altair_cgt",
  "files": [
    "build/eco/count_after_clear/source/rtl/common/cgt_clock_mux.sv",
    "build/eco/count_after_clear/source/rtl/common/cgt_reset_sync.sv",
    "build/eco/count_after_clear/source/rtl/common/cgt_sram_2p_256x32.sv",
    "build/eco/count_after_clear/source/rtl/common/cgt_sram_2p_512x32.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_sine_rom.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_nco.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_rotator.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_input_register.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_serializer.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_sof_compare.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_probe.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_input_time_stage.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_table_port.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_lane_reset.sv",
    "build/eco/count_after_clear/source/rtl/lane/cgt_lane.sv",
    "build/eco/count_after_clear/source/rtl/top/cgt_clocking.sv",
    "build/eco/count_after_clear/source/rtl/top/cgt_frame_timer.sv",
    "build/eco/count_after_clear/source/rtl/top/cgt_config_parser.sv",
    "build/eco/count_after_clear/source/rtl/top/cgt_space_stage.sv",
    "build/eco/count_after_clear/source/rtl/top/cgt_output_stage.sv",
    "build/eco/count_after_clear/source/rtl/top/cgt_packer.sv",
    "build/eco/count_after_clear/source/rtl/top/cgt_status.sv",
    "build/eco/count_after_clear/source/rtl/top/altair_cgt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "altair_cgt_tb",
    "files": [
      "build/eco/count_after_clear/source/tests/cases/cgt_cases_pkg.sv",
      "build/eco/count_after_clear/source/tb/cgt_model_pkg.sv",
      "build/eco/count_after_clear/source/tb/altair_cgt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +period_ns=8.695",
      "+test=retune +period_ns=8.695",
      "+test=config_errors +period_ns=8.695",
      "+test=versions +period_ns=8.695",
      "+test=routes +period_ns=8.695",
      "+test=frames +period_ns=8.695",
      "+test=early_status +period_ns=8.695",
      "+test=resets +period_ns=8.695",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7 +period_ns=8.695",
      "+test=sync +period_ns=8.695",
      "+test=saturation +period_ns=8.695",
      "+test=clear +period_ns=8.695"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/count_after_clear/source/tb/cgt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "cgt_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/altair_cgt.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
