{
  "top": "altair_cgt",
  "files": [
    "build/eco/clear_counters/source/rtl/common/cgt_clock_mux.sv",
    "build/eco/clear_counters/source/rtl/common/cgt_reset_sync.sv",
    "build/eco/clear_counters/source/rtl/common/cgt_sram_2p_256x32.sv",
    "build/eco/clear_counters/source/rtl/common/cgt_sram_2p_512x32.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_sine_rom.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_nco.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_rotator.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_input_register.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_serializer.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_sof_compare.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_probe.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_input_time_stage.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_table_port.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_lane_reset.sv",
    "build/eco/clear_counters/source/rtl/lane/cgt_lane.sv",
    "build/eco/clear_counters/source/rtl/top/cgt_clocking.sv",
    "build/eco/clear_counters/source/rtl/top/cgt_frame_timer.sv",
    "build/eco/clear_counters/source/rtl/top/cgt_config_parser.sv",
    "build/eco/clear_counters/source/rtl/top/cgt_space_stage.sv",
    "build/eco/clear_counters/source/rtl/top/cgt_output_stage.sv",
    "build/eco/clear_counters/source/rtl/top/cgt_packer.sv",
    "build/eco/clear_counters/source/rtl/top/cgt_status.sv",
    "build/eco/clear_counters/source/rtl/top/altair_cgt.sv"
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
      "build/eco/clear_counters/source/tests/cases/cgt_cases_pkg.sv",
      "build/eco/clear_counters/source/tb/cgt_model_pkg.sv",
      "build/eco/clear_counters/source/tb/altair_cgt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=retune",
      "+test=config_errors",
      "+test=versions",
      "+test=routes",
      "+test=frames",
      "+test=early_status",
      "+test=resets",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sync",
      "+test=saturation",
      "+test=clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/clear_counters/source/tb/cgt_model_pkg.sv",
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
