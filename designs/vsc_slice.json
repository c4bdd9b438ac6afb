{
  "top": "vsc_slice",
  "files": [
    "rtl/vsc_sram_l0.sv",
    "rtl/vsc_sram_l1.sv",
    "rtl/vsc_banks.sv",
    "rtl/vsc_pyramid.sv",
    "rtl/vsc_coord.sv",
    "rtl/vsc_interp.sv",
    "rtl/vsc_lane_fifo.sv",
    "rtl/vsc_lane.sv",
    "rtl/vsc_clkgate.sv",
    "rtl/vsc_outpack.sv",
    "rtl/vsc_slice.sv"
  ],
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/vsc_model.py",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vsc_tb",
    "files": [
      "rtl/vsc_sync.sv",
      "rtl/vsc_sync_reset.sv",
      "rtl/vsc_sram_hdr.sv",
      "rtl/vsc_hdrq.sv",
      "rtl/vsc_deframer.sv",
      "rtl/vsc_router.sv",
      "rtl/vsc_collector.sv",
      "rtl/vsc_regs.sv",
      "rtl/vsc_top.sv",
      "tb/vsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
    "fakeram7_256x32"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/vsc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_voxels_per_cycle",
    "claimed": null
  }
}
