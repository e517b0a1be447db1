{
  "top": "path_stepper",
  "files": [
    "rtl/ps_front_pkg.sv",
    "rtl/ps_back_pkg.sv",
    "rtl/ps_clock_gate.sv",
    "rtl/ps_sync.sv",
    "rtl/ps_reset_sync.sv",
    "rtl/ps_sram_64x256.sv",
    "rtl/ps_sram_128x64.sv",
    "rtl/ps_sram_64x28.sv",
    "rtl/ps_exp2_rom.sv",
    "rtl/ps_exp2.sv",
    "rtl/ps_logexp.sv",
    "rtl/ps_mac.sv",
    "rtl/ps_correlation.sv",
    "rtl/ps_out_buffer.sv",
    "rtl/ps_bridge_mult.sv",
    "rtl/ps_bridge.sv",
    "rtl/ps_staging.sv",
    "rtl/ps_path_bank.sv",
    "rtl/ps_reg_port.sv",
    "rtl/ps_regs.sv",
    "rtl/ps_tables.sv",
    "rtl/ps_front_seq.sv",
    "rtl/ps_back_seq.sv",
    "rtl/ps_input.sv",
    "rtl/ps_lane_front.sv",
    "rtl/ps_lane_back.sv",
    "rtl/ps_lane.sv",
    "rtl/ps_output.sv",
    "rtl/ps_through_bus.sv",
    "rtl/path_stepper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "path_stepper_tb",
    "files": [
      "tb/path_stepper_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=stalls",
      "+test=registers",
      "+test=ranges",
      "+test=bypass",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_fabric",
      "+test=bus"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/path_stepper_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/path_stepper_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_path_cycles",
    "claimed": 144
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "PATH_STEPPER_LANES=4"
  ]
}
