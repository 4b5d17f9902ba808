{
  "generated": "by scripts/grade_designs.py from designs/rast_lane.json and constraints/grades.toml (grade 1500); edit those, not this file",
  "top": "rast_lane",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_ring_node.sv",
    "rtl/rast_sram_256x64.sv",
    "rtl/rast_sram_128x64.sv",
    "rtl/lane_render.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_window.sv",
    "rtl/lane_conv.sv",
    "rtl/lane_quant.sv",
    "rtl/lane_error_store.sv",
    "rtl/lane_ctrl.sv",
    "rtl/rast_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lorcha_rast_tb",
    "files": [
      "rtl/rast_sram_256x128.sv",
      "rtl/rast_reset_sync.sv",
      "rtl/rast_input.sv",
      "rtl/rast_clip.sv",
      "rtl/rast_queue.sv",
      "rtl/rast_calib.sv",
      "rtl/rast_drive_map.sv",
      "rtl/lorcha_rast.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/lorcha_rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=edges",
      "+test=frames",
      "+test=queue",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=dense",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lorcha_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rast_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spots_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
