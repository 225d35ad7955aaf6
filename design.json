{
  "top": "hist_engine",
  "files": [
    "rtl/hist_bank.sv",
    "rtl/hist_bank_mux.sv",
    "rtl/hist_bank_ram.sv",
    "rtl/hist_block_control.sv",
    "rtl/hist_carry_save.sv",
    "rtl/hist_clock_gate.sv",
    "rtl/hist_cost_lane.sv",
    "rtl/hist_cost_unit.sv",
    "rtl/hist_engine.sv",
    "rtl/hist_hist_output.sv",
    "rtl/hist_lane.sv",
    "rtl/hist_lane_ram.sv",
    "rtl/hist_log_table.sv",
    "rtl/hist_merge_adder.sv",
    "rtl/hist_merge_chain.sv",
    "rtl/hist_merge_control.sv",
    "rtl/hist_partition.sv",
    "rtl/hist_pass_slice.sv",
    "rtl/hist_register_file.sv",
    "rtl/hist_reset_sync.sv",
    "rtl/hist_sensor_interface.sv",
    "rtl/hist_sensor_macro.sv",
    "rtl/hist_stream_control.sv",
    "rtl/hist_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "sensor_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hist_engine_tb",
    "files": [
      "tb/pm_sensor_stimulus.sv",
      "tb/hist_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=long",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=bank_wait",
      "+test=registers +seed=3",
      "+test=core_reset +seed=4",
      "+test=core_reset +seed=6",
      "+test=sensor +seed=5",
      "+test=enables +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hist_model.py",
  "macros": [
    "hist_partition",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "pm_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hist_engine/hist_engine.mk",
    "sdc": [
      "constraints/hist_engine.func.sdc",
      "constraints/hist_engine.shift.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
