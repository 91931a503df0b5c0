{
  "top": "ibe_channel",
  "files": [
    "rtl/common/ibe_pkg.sv",
    "rtl/common/ibe_channel.sv",
    "rtl/common/ibe_channel_input.sv",
    "rtl/common/ibe_channel_regs.sv",
    "rtl/common/ibe_clean_count.sv",
    "rtl/common/ibe_correlator.sv",
    "rtl/common/ibe_csa_tree.sv",
    "rtl/common/ibe_detector.sv",
    "rtl/common/ibe_gain_blank.sv",
    "rtl/common/ibe_lane.sv",
    "rtl/common/ibe_lane_feed.sv",
    "rtl/common/ibe_pass_control.sv",
    "rtl/common/ibe_peak_unit.sv",
    "rtl/common/ibe_reciprocal.sv",
    "rtl/common/ibe_residual.sv",
    "rtl/common/ibe_score_multiplier.sv",
    "rtl/common/ibe_sram_collar.sv",
    "rtl/common/ibe_tap_line.sv",
    "rtl/common/ibe_window_writer.sv",
    "rtl/ihp/ibe_clock_gate.sv",
    "rtl/ihp/ibe_sram_256x16.sv",
    "rtl/ihp/ibe_sram_512x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bist_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibe_top_tb",
    "files": [
      "rtl/common/ibe_bist_collar.sv",
      "rtl/common/ibe_bist_controller.sv",
      "rtl/common/ibe_code_table.sv",
      "rtl/common/ibe_config_decoder.sv",
      "rtl/common/ibe_echo_fifo.sv",
      "rtl/common/ibe_echo_merger.sv",
      "rtl/common/ibe_frontend_ports.sv",
      "rtl/common/ibe_link_output.sv",
      "rtl/common/ibe_reset_control.sv",
      "rtl/common/ibe_shot_sequencer.sv",
      "rtl/common/ibe_top.sv",
      "rtl/common/ibe_top_registers.sv",
      "rtl/ihp/ibe_fifo_ram_256x32.sv",
      "rtl/ihp/ibe_reset_sync.sv",
      "rtl/ihp/ibe_sram_256x32.sv",
      "rtl/ihp/ibe_sync.sv",
      "model/ibe_model_pkg.sv",
      "tb/ibe_tb_pkg.sv",
      "tb/ibe_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=workload +seed=2",
      "+test=workload +seed=3",
      "+test=backpressure",
      "+test=bist",
      "+test=edges",
      "+test=config",
      "+test=restart",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=reset_outcomes",
      "+test=reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ibe_channel.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
