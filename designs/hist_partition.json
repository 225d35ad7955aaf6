{
  "top": "hist_partition",
  "files": [
    "rtl/hist_clock_gate.sv",
    "rtl/hist_lane.sv",
    "rtl/hist_lane_ram.sv",
    "rtl/hist_merge_chain.sv",
    "rtl/hist_merge_control.sv",
    "rtl/hist_partition.sv",
    "rtl/hist_pass_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hist_partition_tb",
    "files": [
      "tb/hist_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=repeats",
      "+test=counters +turn=0",
      "+test=counters +turn=2",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=stalls +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hist_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hist_partition.mk",
    "sdc": [
      "constraints/hist_partition.func.sdc",
      "constraints/hist_partition.shift.sdc"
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
