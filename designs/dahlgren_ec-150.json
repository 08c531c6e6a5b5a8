{
  "top": "dahlgren_ec",
  "files": [
    "rtl/ec_clock_gate.sv",
    "rtl/ec_reset_pipe.sv",
    "rtl/ec_sram_coef.sv",
    "rtl/ec_sram_spectrum.sv",
    "rtl/ec_sram_work.sv",
    "rtl/ec_twiddle_rom.sv",
    "rtl/ec_transform_bank.sv",
    "rtl/ec_complex_multiplier.sv",
    "rtl/ec_transform.sv",
    "rtl/ec_sample_stream.sv",
    "rtl/ec_sample_in.sv",
    "rtl/ec_sequencer.sv",
    "rtl/ec_mac.sv",
    "rtl/ec_update.sv",
    "rtl/ec_error.sv",
    "rtl/ec_link_port.sv",
    "rtl/ec_chain_node.sv",
    "rtl/ec_channel.sv",
    "rtl/ec_engine_twiddle_rom.sv",
    "rtl/ec_engine_multiplier.sv",
    "rtl/ec_engine_datapath.sv",
    "rtl/ec_constraint_engine.sv",
    "rtl/ec_frame_timer.sv",
    "rtl/ec_config_decoder.sv",
    "rtl/ec_output_stage.sv",
    "rtl/dahlgren_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dahlgren_ec_tb",
    "files": [
      "tb/dahlgren_ec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phase_sweep",
      "+test=frame_edge",
      "+test=config +seed=1",
      "+test=freeze",
      "+test=reconfigure",
      "+test=reset_mid_traffic",
      "+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_repeated +verilator+rand+reset+2 +verilator+seed+9",
      "+test=underrun_overflow",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+13",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ec_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ec_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dahlgren_ec/setup.tcl",
    "sdc": [
      "constraints/dahlgren_ec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
