{
  "top": "dahlgren_ec",
  "files": [
    "build/overrange/src/rtl/ec_clock_gate.sv",
    "build/overrange/src/rtl/ec_reset_pipe.sv",
    "build/overrange/src/rtl/ec_sram_coef.sv",
    "build/overrange/src/rtl/ec_sram_spectrum.sv",
    "build/overrange/src/rtl/ec_sram_work.sv",
    "build/overrange/src/rtl/ec_twiddle_rom.sv",
    "build/overrange/src/rtl/ec_transform_bank.sv",
    "build/overrange/src/rtl/ec_complex_multiplier.sv",
    "build/overrange/src/rtl/ec_transform.sv",
    "build/overrange/src/rtl/ec_sample_stream.sv",
    "build/overrange/src/rtl/ec_sample_in.sv",
    "build/overrange/src/rtl/ec_sequencer.sv",
    "build/overrange/src/rtl/ec_mac.sv",
    "build/overrange/src/rtl/ec_update.sv",
    "build/overrange/src/rtl/ec_error.sv",
    "build/overrange/src/rtl/ec_link_port.sv",
    "build/overrange/src/rtl/ec_chain_node.sv",
    "build/overrange/src/rtl/ec_channel.sv",
    "build/overrange/src/rtl/ec_engine_twiddle_rom.sv",
    "build/overrange/src/rtl/ec_engine_datapath.sv",
    "build/overrange/src/rtl/ec_constraint_engine.sv",
    "build/overrange/src/rtl/ec_frame_timer.sv",
    "build/overrange/src/rtl/ec_config_decoder.sv",
    "build/overrange/src/rtl/ec_output_stage.sv",
    "build/overrange/src/rtl/dahlgren_ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.35,
      "target_ns": 7.35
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
      "build/overrange/src/tb/dahlgren_ec_tb.sv"
    ],
    "inc": [
      "build/overrange/src/tb"
    ],
    "data": [
      "build/overrange/src/tests/cases"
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
  "model": "build/overrange/src/model/ec_model.py",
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