{
  "top": "cgt_lane",
  "files": [
    "rtl/common/cgt_clock_mux.sv",
    "rtl/common/cgt_clock_gate.sv",
    "rtl/common/cgt_reset_sync.sv",
    "rtl/common/cgt_sram_2p_256x32.sv",
    "rtl/common/cgt_sram_2p_512x32.sv",
    "rtl/common/cgt_slot_control_compact.sv",
    "rtl/lane/cgt_sine_rom.sv",
    "rtl/lane/cgt_nco.sv",
    "rtl/lane/cgt_rotator.sv",
    "rtl/lane/cgt_input_register.sv",
    "rtl/lane/cgt_serializer.sv",
    "rtl/lane/cgt_sof_compare.sv",
    "rtl/lane/cgt_probe.sv",
    "rtl/lane/cgt_input_time_stage.sv",
    "rtl/lane/cgt_table_port.sv",
    "rtl/lane/cgt_lane_reset.sv",
    "rtl/lane/cgt_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_d4",
      "period_ns": 34.78,
      "target_ns": 34.78
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_d4_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "altair_cgt_tb",
    "files": [
      "rtl/top/cgt_clocking.sv",
      "rtl/top/cgt_frame_timer.sv",
      "rtl/top/cgt_config_parser.sv",
      "rtl/top/cgt_space_stage.sv",
      "rtl/top/cgt_output_stage.sv",
      "rtl/top/cgt_packer.sv",
      "rtl/top/cgt_status.sv",
      "rtl/top/altair_cgt.sv",
      "tests/cases/cgt_cases_pkg.sv",
      "tb/cgt_model_pkg.sv",
      "tb/altair_cgt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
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
  "model": "tb/cgt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cgt_lane.func.sdc"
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
