{
  "top": "dde",
  "files": [
    "rtl/dde_clock_gate.sv",
    "rtl/dde_reset_sync.sv",
    "rtl/dde_sram_256x128.sv",
    "rtl/dde_sram_256x64.sv",
    "rtl/dde_sram_256x32.sv",
    "rtl/dde_station.sv",
    "rtl/dde_input.sv",
    "rtl/dde_axi_regs.sv",
    "rtl/dde_front.sv",
    "rtl/dde_hfilter.sv",
    "rtl/dde_slice.sv",
    "rtl/dde_gather.sv",
    "rtl/dde_lanes_entry.sv",
    "rtl/dde_square_sum.sv",
    "rtl/dde_isqrt.sv",
    "rtl/dde_reciprocal.sv",
    "rtl/dde_lanes.sv",
    "rtl/dde_slot_control.sv",
    "rtl/dde_output.sv",
    "rtl/dde_feedthrough.sv",
    "rtl/dde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.684,
      "target_ns": 1.684
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dde_tb",
    "files": [
      "tb/dde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=idle",
      "+test=wide",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=markers",
      "+test=registers +then=output_stall",
      "+test=ready_toggle",
      "+test=frame_sent +then=frame_sent_edges",
      "+test=frame_sent_cuts +then=frame_sent_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dde_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
