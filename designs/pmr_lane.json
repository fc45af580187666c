{
  "top": "pmr_lane",
  "files": [
    "rtl/pmr_pkg.sv",
    "rtl/pmr_sync.sv",
    "rtl/pmr_reset_sync.sv",
    "rtl/pmr_clock_gate.sv",
    "rtl/pmr_clock_mux.sv",
    "rtl/pmr_lane_rx.sv",
    "rtl/pmr_lane_fifo.sv",
    "rtl/pmr_lane_wpq.sv",
    "rtl/pmr_lane_rrb.sv",
    "rtl/pmr_lane_tx.sv",
    "rtl/pmr_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "core_clk_tx",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmr_tb",
    "files": [
      "rtl/pmr_sram_256x128.sv",
      "rtl/pmr_sram_256x32.sv",
      "rtl/pmr_cmd.sv",
      "rtl/pmr_tracker.sv",
      "rtl/pmr_wpq_tags.sv",
      "rtl/pmr_stage.sv",
      "rtl/pmr_release.sv",
      "rtl/pmr_media.sv",
      "rtl/pmr_drain.sv",
      "rtl/pmr_csr.sv",
      "rtl/pmr_top.sv",
      "tb/cells/*.sv",
      "model/macros/*.sv",
      "tb/pmr_tb_pkg.sv",
      "model/pmr_ref_model.sv",
      "tb/pmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=training,measure_idle,slip_odd",
      "+test=errors",
      "+test=powerfail",
      "+test=reset_alone,reset_measure",
      "+test=reset_min",
      "+test=apb_table",
      "+test=ordering",
      "+test=fifo_loss,scan_rx,measure_lost,restart_lock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pmr_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/lane.tcl",
    "sdc": [
      "constraints/pmr_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
