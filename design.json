{
  "top": "seaspray_top",
  "files": [
    "rtl/seaspray_pkg.sv",
    "rtl/seaspray_ahb_slave.sv",
    "rtl/seaspray_bank_bridge.sv",
    "rtl/seaspray_bank_ram.sv",
    "rtl/seaspray_broadcast.sv",
    "rtl/seaspray_clock_gate.sv",
    "rtl/seaspray_control.sv",
    "rtl/seaspray_divider.sv",
    "rtl/seaspray_estimate_out.sv",
    "rtl/seaspray_handshake_request.sv",
    "rtl/seaspray_handshake_response.sv",
    "rtl/seaspray_reduce.sv",
    "rtl/seaspray_reset_bypass.sv",
    "rtl/seaspray_reset_pipeline.sv",
    "rtl/seaspray_reset_sync.sv",
    "rtl/seaspray_sequencer.sv",
    "rtl/seaspray_slope_ingress.sv",
    "rtl/seaspray_slope_ram.sv",
    "rtl/seaspray_slope_reader.sv",
    "rtl/seaspray_step.sv",
    "rtl/seaspray_sync.sv",
    "rtl/seaspray_tile.sv",
    "rtl/seaspray_tile_lane.sv",
    "rtl/seaspray_tile_multiplier.sv",
    "rtl/seaspray_tile_rhs.sv",
    "rtl/seaspray_tile_round.sv",
    "rtl/seaspray_tile_update.sv",
    "rtl/seaspray_tile_window.sv",
    "rtl/seaspray_top.sv",
    "rtl/seaspray_weight_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "seaspray_tb",
    "files": [
      "tb/seaspray_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=recovery",
      "+test=cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/seaspray_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "seaspray_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/seaspray_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}