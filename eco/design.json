{
  "top": "dde",
  "files": [
    "build/eco/src/rtl/dde_clock_gate.sv",
    "build/eco/src/rtl/dde_reset_sync.sv",
    "build/eco/src/rtl/dde_sram_256x128.sv",
    "build/eco/src/rtl/dde_sram_256x64.sv",
    "build/eco/src/rtl/dde_sram_256x32.sv",
    "build/eco/src/rtl/dde_station.sv",
    "build/eco/src/rtl/dde_input.sv",
    "build/eco/src/rtl/dde_axi_regs.sv",
    "build/eco/src/rtl/dde_front.sv",
    "build/eco/src/rtl/dde_hfilter.sv",
    "build/eco/src/rtl/dde_slice.sv",
    "build/eco/src/rtl/dde_gather.sv",
    "build/eco/src/rtl/dde_lanes_entry.sv",
    "build/eco/src/rtl/dde_square_sum.sv",
    "build/eco/src/rtl/dde_isqrt.sv",
    "build/eco/src/rtl/dde_reciprocal.sv",
    "build/eco/src/rtl/dde_lanes.sv",
    "build/eco/src/rtl/dde_slot_control.sv",
    "build/eco/src/rtl/dde_output.sv",
    "build/eco/src/rtl/dde_feedthrough.sv",
    "build/eco/src/rtl/dde.sv"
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
      "build/eco/src/tb/dde_tb.sv"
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
