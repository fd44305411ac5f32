{
  "top": "bconv_lane",
  "files": [
    "rtl/bconv_pkg.sv",
    "rtl/bconv_sram_256x32.sv",
    "rtl/bconv_clock_gate.sv",
    "rtl/bconv_accum.sv",
    "rtl/bconv_lane.sv",
    "rtl/bconv_lane_moduli.sv",
    "rtl/bconv_lane_regfile.sv",
    "rtl/bconv_lane_sequencer.sv",
    "rtl/bconv_mult.sv",
    "rtl/bconv_mult_array.sv",
    "rtl/bconv_mult_tree.sv",
    "rtl/bconv_reduce.sv"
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
      "rtl/bconv_bank.sv",
      "rtl/bconv_config.sv",
      "rtl/bconv_crossbar.sv",
      "rtl/bconv_output.sv",
      "rtl/bconv_queue_input.sv",
      "rtl/bconv_queue_result.sv",
      "rtl/bconv_reset.sv",
      "rtl/bconv_sched.sv",
      "rtl/bconv_tile.sv",
      "rtl/bconv_tile_channel.sv",
      "rtl/bconv_xpose.sv",
      "rtl/bconv_xpose_staging.sv",
      "rtl/bconv_xpose_write.sv",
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
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/bconv_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bconv_lane/config.mk",
    "sdc": [
      "constraints/bconv_lane.func.sdc"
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
