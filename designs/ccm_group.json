{
  "top": "ccm_group",
  "files": [
    "rtl/ccm_reset_sync.sv",
    "rtl/ccm_sync.sv",
    "rtl/ccm_clock_gate.sv",
    "rtl/ccm_fifo_ram.sv",
    "rtl/ccm_write_side.sv",
    "rtl/ccm_flush_ctrl.sv",
    "rtl/ccm_prefetch.sv",
    "rtl/ccm_decision.sv",
    "rtl/ccm_aligner.sv",
    "rtl/ccm_counters.sv",
    "rtl/ccm_group_regs.sv",
    "rtl/ccm_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mac_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ccm_tb",
    "files": [
      "rtl/ccm_calendar.sv",
      "rtl/ccm_lane_select.sv",
      "rtl/ccm_lane.sv",
      "rtl/ccm_cfg_skid.sv",
      "rtl/ccm_cfg_decoder.sv",
      "rtl/ccm.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/ccm_tb_pkg.sv",
      "tb/ccm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1fs",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=ppm_plus",
      "+test=ppm_minus",
      "+test=resets",
      "+test=reset_sweep",
      "+test=mode_change",
      "+test=parity +corrupt_ram=u_ram4 +corrupt_write=400 +corrupt_bit=36",
      "+test=alignment",
      "+test=prefetch",
      "+test=config",
      "+test=refill_underflow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ccm_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
