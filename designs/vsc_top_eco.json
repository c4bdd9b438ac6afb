{
  "top": "vsc_top",
  "files": [
    "build/eco/src/rtl/vsc_sram_l0.sv",
    "build/eco/src/rtl/vsc_sram_l1.sv",
    "build/eco/src/rtl/vsc_banks.sv",
    "build/eco/src/rtl/vsc_pyramid.sv",
    "build/eco/src/rtl/vsc_coord.sv",
    "build/eco/src/rtl/vsc_interp.sv",
    "build/eco/src/rtl/vsc_lane_fifo.sv",
    "build/eco/src/rtl/vsc_lane.sv",
    "build/eco/src/rtl/vsc_clkgate.sv",
    "build/eco/src/rtl/vsc_outpack.sv",
    "build/eco/src/rtl/vsc_slice.sv",
    "build/eco/src/rtl/vsc_sync.sv",
    "build/eco/src/rtl/vsc_sync_reset.sv",
    "build/eco/src/rtl/vsc_sram_hdr.sv",
    "build/eco/src/rtl/vsc_hdrq.sv",
    "build/eco/src/rtl/vsc_deframer.sv",
    "build/eco/src/rtl/vsc_router.sv",
    "build/eco/src/rtl/vsc_collector.sv",
    "build/eco/src/rtl/vsc_regs.sv",
    "build/eco/src/rtl/vsc_top.sv"
  ],
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/vsc_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsc_tb",
    "files": [
      "build/eco/src/tb/vsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure +seed=1",
      "+test=nearfield",
      "+test=malformed",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min +seed=3",
      "+test=registers",
      "+test=busy",
      "+test=restart"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "vsc_slice"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/vsc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_voxels_per_cycle",
    "claimed": null
  }
}
