{
  "top": "tcc",
  "files": [
    "rtl/tcc_clock_gate.v",
    "rtl/tcc_reset_pipe.v",
    "rtl/tcc_sram_512x32.v",
    "rtl/tcc_sram_256x32.v",
    "rtl/tcc_sram_1024x8.v",
    "rtl/tcc_saturate.v",
    "rtl/tcc_booth_rows.v",
    "rtl/tcc_carry_save_tree.v",
    "rtl/tcc_track_store.v",
    "rtl/tcc_error_table.v",
    "rtl/tcc_front_end.v",
    "rtl/tcc_track_loop.v",
    "rtl/tcc_bin_serializer.v",
    "rtl/tcc_range_table.v",
    "rtl/tcc_coder_lane.v",
    "rtl/tcc_framer.v",
    "rtl/tcc_frame_control.v",
    "rtl/tcc_register_counter.v",
    "rtl/tcc_register_core.v",
    "rtl/tcc_axi_slave.v",
    "rtl/tcc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "axi_clk", "period_ns": 24.0, "target_ns": 24.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "tcc_tb",
    "files": ["tb/tcc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=contexts",
      "+test=reference",
      "+test=markers",
      "+test=tables",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=state_limit,reset_axi_dropped,reset_core_responses"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tcc_flow.sdc"]},
  "goal": {"figure": "cycles_per_lane_bin", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
