{
  "top": "ldpc_engine",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_engine_pkg.sv",
    "rtl/ldpc_reset_sync.sv",
    "rtl/ldpc_sync2.sv",
    "rtl/ldpc_clock_gate.sv",
    "rtl/ldpc_sram_256x128.sv",
    "rtl/ldpc_rf_64x64.sv",
    "rtl/ldpc_schedule_rom.sv",
    "rtl/ldpc_engine_app_memory.sv",
    "rtl/ldpc_engine_check_memory.sv",
    "rtl/ldpc_engine_funnel.sv",
    "rtl/ldpc_engine_lane.sv",
    "rtl/ldpc_engine_load_unload.sv",
    "rtl/ldpc_engine_row_state.sv",
    "rtl/ldpc_engine_sequencer.sv",
    "rtl/ldpc_engine_termination.sv",
    "rtl/ldpc_engine_v2c_buffer.sv",
    "rtl/ldpc_engine_write_back.sv",
    "rtl/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "rtl/ldpc_sram_256x256.sv",
      "rtl/ldpc_dec_channel_buffer.sv",
      "rtl/ldpc_dec_config_port.sv",
      "rtl/ldpc_dec_dispatcher.sv",
      "rtl/ldpc_dec_input_packer.sv",
      "rtl/ldpc_dec_load_bus.sv",
      "rtl/ldpc_dec_output_skid.sv",
      "rtl/ldpc_dec_output_streamer.sv",
      "rtl/ldpc_dec_passthrough.sv",
      "rtl/ldpc_dec_register_file.sv",
      "rtl/ldpc_dec_retirement.sv",
      "rtl/ldpc_dec.sv",
      "tb/ldpc_dec_tb_passthrough.sv",
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 14,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pressure +last_hold=40",
      "+test=flush",
      "+test=saturation",
      "+test=rotation",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ds",
      "+test=reset_cfg",
      "+test=reset_all +seed=3",
      "+test=termination",
      "+test=pressure_load"
    ],
    "instance": "dut.u_engine_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ldpc_engine/config.mk",
    "sdc": [
      "constraints/ldpc_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
