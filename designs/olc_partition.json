{
  "top": "olc_partition",
  "files": [
    "rtl/olc_pkg.sv",
    "rtl/common/olc_clock_gate.sv",
    "rtl/common/olc_march_bist.sv",
    "rtl/common/olc_reset_sync.sv",
    "rtl/common/olc_sram_256x32.sv",
    "rtl/common/olc_sram_256x64.sv",
    "rtl/common/olc_sync.sv",
    "rtl/partition/olc_carrier_nco.sv",
    "rtl/partition/olc_channel.sv",
    "rtl/partition/olc_channel_registers.sv",
    "rtl/partition/olc_code_nco.sv",
    "rtl/partition/olc_coef_fetch.sv",
    "rtl/partition/olc_correlator.sv",
    "rtl/partition/olc_drain.sv",
    "rtl/partition/olc_lag_chips.sv",
    "rtl/partition/olc_partition.sv",
    "rtl/partition/olc_partition_input.sv",
    "rtl/partition/olc_request_slave.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "smp_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "smp_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fantail_olc_tb",
    "files": [
      "rtl/common/olc_sram_512x64.sv",
      "rtl/top/fantail_olc.sv",
      "rtl/top/olc_apb_slave.sv",
      "rtl/top/olc_bank_bist.sv",
      "rtl/top/olc_bias_estimator.sv",
      "rtl/top/olc_bias_multiplier.sv",
      "rtl/top/olc_bias_update.sv",
      "rtl/top/olc_bus_master.sv",
      "rtl/top/olc_cordic_rotate.sv",
      "rtl/top/olc_cordic_vector.sv",
      "rtl/top/olc_dump_collector.sv",
      "rtl/top/olc_dump_queue.sv",
      "rtl/top/olc_register_file.sv",
      "rtl/top/olc_sample_router.sv",
      "rtl/top/olc_time_base.sv",
      "model/olc_model_pkg.sv",
      "tb/olc_tb_pkg.sv",
      "tb/fantail_olc_tb.sv",
      "tb/olc_apb_master.sv",
      "tb/olc_stream_sink.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=timebase +seed=2",
      "+test=coefficients +seed=3",
      "+test=bias +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=stall +seed=5",
      "+test=registers +seed=6",
      "+test=bist +seed=7",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=restart +seed=8",
      "+test=long_epoch +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/olc_model_pkg.sv"
  ],
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/olc_partition/level.mk",
    "sdc": [
      "constraints/olc_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
