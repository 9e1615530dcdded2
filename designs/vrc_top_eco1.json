{
  "top": "vrc_top",
  "files": [
    "build/eco1/src/rtl/vrc_pkg.sv",
    "build/eco1/src/rtl/vrc_lane_pkg.sv",
    "build/eco1/src/rtl/vrc_clock_gate.sv",
    "build/eco1/src/rtl/vrc_sram_256x64.sv",
    "build/eco1/src/rtl/vrc_sram_256x32.sv",
    "build/eco1/src/rtl/vrc_fifo.sv",
    "build/eco1/src/rtl/vrc_part_ports.sv",
    "build/eco1/src/rtl/vrc_ray_setup.sv",
    "build/eco1/src/rtl/vrc_lane.sv",
    "build/eco1/src/rtl/vrc_xbar.sv",
    "build/eco1/src/rtl/vrc_fill_write.sv",
    "build/eco1/src/rtl/vrc_occupancy.sv",
    "build/eco1/src/rtl/vrc_hit_queue.sv",
    "build/eco1/src/rtl/vrc_mbist.sv",
    "build/eco1/src/rtl/vrc_part.sv",
    "build/eco1/src/rtl/vrc_sync.sv",
    "build/eco1/src/rtl/vrc_reset_sync.sv",
    "build/eco1/src/rtl/vrc_clock_mux.sv",
    "build/eco1/src/rtl/vrc_cdc_handshake.sv",
    "build/eco1/src/rtl/vrc_skid_buffer.sv",
    "build/eco1/src/rtl/vrc_tap.sv",
    "build/eco1/src/rtl/vrc_apb_regs.sv",
    "build/eco1/src/rtl/vrc_dispatch.sv",
    "build/eco1/src/rtl/vrc_fill_bcast.sv",
    "build/eco1/src/rtl/vrc_depth_in.sv",
    "build/eco1/src/rtl/vrc_head_fifo.sv",
    "build/eco1/src/rtl/vrc_merge.sv",
    "build/eco1/src/rtl/vrc_tile_buffer.sv",
    "build/eco1/src/rtl/vrc_result_out.sv",
    "build/eco1/src/rtl/vrc_tile_ctrl.sv",
    "build/eco1/src/rtl/vrc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
      "build/eco1/src/tb/vrc_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=directed",
      "+test=malformed",
      "+test=reset",
      "+test=apb",
      "+test=tap",
      "+test=order",
      "+test=review",
      "+test=ties",
      "+test=tie_window",
      "+test=tie_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/vrc_model.py",
  "macros": [
    "vrc_part",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vrc_top_func.sdc"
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
