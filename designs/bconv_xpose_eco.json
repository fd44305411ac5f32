{
  "top": "bconv_xpose",
  "files": [
    "build/bconv_xpose_eco/rtl/bconv_pkg.sv",
    "build/bconv_xpose_eco/rtl/bconv_sram_256x32.sv",
    "build/bconv_xpose_eco/rtl/bconv_clock_gate.sv",
    "build/bconv_xpose_eco/rtl/bconv_bank.sv",
    "build/bconv_xpose_eco/rtl/bconv_crossbar.sv",
    "build/bconv_xpose_eco/rtl/bconv_sched.sv",
    "build/bconv_xpose_eco/rtl/bconv_xpose.sv",
    "build/bconv_xpose_eco/rtl/bconv_xpose_staging.sv",
    "build/bconv_xpose_eco/rtl/bconv_xpose_write.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bconv_tile_tb",
    "files": [
      "build/bconv_xpose_eco/rtl/bconv_accum.sv",
      "build/bconv_xpose_eco/rtl/bconv_config.sv",
      "build/bconv_xpose_eco/rtl/bconv_lane.sv",
      "build/bconv_xpose_eco/rtl/bconv_lane_moduli.sv",
      "build/bconv_xpose_eco/rtl/bconv_lane_regfile.sv",
      "build/bconv_xpose_eco/rtl/bconv_lane_sequencer.sv",
      "build/bconv_xpose_eco/rtl/bconv_mult.sv",
      "build/bconv_xpose_eco/rtl/bconv_mult_array.sv",
      "build/bconv_xpose_eco/rtl/bconv_mult_tree.sv",
      "build/bconv_xpose_eco/rtl/bconv_output.sv",
      "build/bconv_xpose_eco/rtl/bconv_queue_input.sv",
      "build/bconv_xpose_eco/rtl/bconv_queue_result.sv",
      "build/bconv_xpose_eco/rtl/bconv_reduce.sv",
      "build/bconv_xpose_eco/rtl/bconv_reset.sv",
      "build/bconv_xpose_eco/rtl/bconv_tile.sv",
      "build/bconv_xpose_eco/rtl/bconv_tile_channel.sv",
      "tb/bconv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=backpressure",
      "+case=reconfig",
      "+case=reset",
      "+case=small_s2t1",
      "+case=small_s2t3",
      "+case=port_s1t24",
      "+case=parity",
      "+case=config_inside",
      "+case=config_past_end"
    ],
    "instance": "dut.u_xpose"
  },
  "spec": "doc/spec.rst",
  "model": "model/bconv_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bconv_xpose/config.mk",
    "sdc": [
      "constraints/bconv_xpose.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_coefficient",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
