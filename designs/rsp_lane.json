{
  "top": "rsp_lane",
  "files": [
    "rtl/rsp_pkg.sv",
    "rtl/rsp_sync.sv",
    "rtl/rsp_clock_gate.sv",
    "rtl/rsp_sram_sp.sv",
    "rtl/rsp_rf_1r1w.sv",
    "rtl/rsp_lane_address.sv",
    "rtl/rsp_lane_align.sv",
    "rtl/rsp_lane_cursor.sv",
    "rtl/rsp_lane_inbound.sv",
    "rtl/rsp_lane_lines.sv",
    "rtl/rsp_lane_refill.sv",
    "rtl/rsp_lane_residue.sv",
    "rtl/rsp_lane_segment.sv",
    "rtl/rsp_lane_writer.sv",
    "rtl/rsp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rsp_tb",
    "files": [
      "rtl/rsp_reset_sync.sv",
      "rtl/rsp_clock_ctrl.sv",
      "rtl/rsp_apb_regs.sv",
      "rtl/rsp_ingress.sv",
      "rtl/rsp_directory.sv",
      "rtl/rsp_slot_alloc.sv",
      "rtl/rsp_xbar.sv",
      "rtl/rsp_refill.sv",
      "rtl/rsp_write_arb.sv",
      "rtl/rsp_top.sv",
      "tb/rsp_ref_model.sv",
      "tb/rsp_tb_bus.sv",
      "tb/rsp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=one_lane",
      "+test=idle",
      "+test=latency",
      "+test=rates",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=refill",
      "+test=evict",
      "+test=residue",
      "+test=errors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsp_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rsp_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}