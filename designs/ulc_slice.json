{
  "top": "ulc_slice",
  "files": [
    "rtl/ulc_clock_gate.sv",
    "rtl/ulc_skid_buffer.sv",
    "rtl/ulc_sram_256x64.sv",
    "rtl/ulc_stream_track.sv",
    "rtl/ulc_window.sv",
    "rtl/ulc_refill.sv",
    "rtl/ulc_split.sv",
    "rtl/ulc_bank_ctrl.sv",
    "rtl/ulc_slice_regs.sv",
    "rtl/ulc_slice_bist.sv",
    "rtl/ulc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nassau_ulc_tb",
    "files": [
      "rtl/ulc_clock_mux.sv",
      "rtl/ulc_reset_sync.sv",
      "rtl/ulc_reset_ctrl.sv",
      "rtl/ulc_test_ctrl.sv",
      "rtl/ulc_ingress.sv",
      "rtl/ulc_xbar.sv",
      "rtl/ulc_cplane_dist.sv",
      "rtl/ulc_list_loader.sv",
      "rtl/ulc_cmd_egress.sv",
      "rtl/ulc_axil_slave.sv",
      "rtl/ulc_regs.sv",
      "rtl/ulc_mbist_ctrl.sv",
      "rtl/nassau_ulc.sv",
      "tb/models/fakeram_256x64.v",
      "tb/ulc_model.sv",
      "tb/nassau_ulc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=overlaps",
      "+test=far_streams",
      "+test=late_stream",
      "+test=boundary",
      "+test=silent",
      "+test=mixed",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=mbist",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ulc_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ulc_slice/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
