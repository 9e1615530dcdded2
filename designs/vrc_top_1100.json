{
  "top": "vrc_top",
  "files": [
    "build/grade1100/src/rtl/vrc_pkg.sv",
    "build/grade1100/src/rtl/vrc_lane_pkg.sv",
    "build/grade1100/src/rtl/vrc_clock_gate.sv",
    "build/grade1100/src/rtl/vrc_sram_256x64.sv",
    "build/grade1100/src/rtl/vrc_sram_256x32.sv",
    "build/grade1100/src/rtl/vrc_fifo.sv",
    "build/grade1100/src/rtl/vrc_part_ports.sv",
    "build/grade1100/src/rtl/vrc_ray_setup.sv",
    "build/grade1100/src/rtl/vrc_lane.sv",
    "build/grade1100/src/rtl/vrc_xbar.sv",
    "build/grade1100/src/rtl/vrc_fill_write.sv",
    "build/grade1100/src/rtl/vrc_occupancy.sv",
    "build/grade1100/src/rtl/vrc_hit_queue.sv",
    "build/grade1100/src/rtl/vrc_mbist.sv",
    "build/grade1100/src/rtl/vrc_part.sv",
    "build/grade1100/src/rtl/vrc_sync.sv",
    "build/grade1100/src/rtl/vrc_reset_sync.sv",
    "build/grade1100/src/rtl/vrc_clock_mux.sv",
    "build/grade1100/src/rtl/vrc_cdc_handshake.sv",
    "build/grade1100/src/rtl/vrc_skid_buffer.sv",
    "build/grade1100/src/rtl/vrc_tap.sv",
    "build/grade1100/src/rtl/vrc_apb_regs.sv",
    "build/grade1100/src/rtl/vrc_dispatch.sv",
    "build/grade1100/src/rtl/vrc_fill_bcast.sv",
    "build/grade1100/src/rtl/vrc_depth_in.sv",
    "build/grade1100/src/rtl/vrc_head_fifo.sv",
    "build/grade1100/src/rtl/vrc_merge.sv",
    "build/grade1100/src/rtl/vrc_tile_buffer.sv",
    "build/grade1100/src/rtl/vrc_result_out.sv",
    "build/grade1100/src/rtl/vrc_tile_ctrl.sv",
    "build/grade1100/src/rtl/vrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrc_tb",
    "files": [
      "build/grade1100/src/tb/vrc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=stream +period_ns=0.909",
      "+test=directed +period_ns=0.909",
      "+test=malformed +period_ns=0.909",
      "+test=reset +period_ns=0.909",
      "+test=apb +period_ns=0.909",
      "+test=tap +period_ns=0.909",
      "+test=order +period_ns=0.909",
      "+test=review +period_ns=0.909",
      "+test=ties +period_ns=0.909",
      "+test=tie_window +period_ns=0.909",
      "+test=tie_reset +period_ns=0.909"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade1100/src/model/vrc_model.py",
  "macros": [
    "vrc_part",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/grade/vrc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
