{
  "top": "pmr_top",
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
    "rtl/pmr_lane.sv",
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
    "rtl/pmr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmr_tb",
    "files": [
      "tb/cells/*.sv",
      "model/macros/*.sv",
      "tb/pmr_tb_pkg.sv",
      "model/pmr_ref_model.sv",
      "tb/pmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=training,fifo_loss,measure_lost,measure_idle,slip_odd,restart_lock",
      "+test=errors,credit_stream",
      "+test=powerfail,workload_long",
      "+test=reset_alone,reset_held_entry,apb_core_release,apb_core_assert",
      "+test=reset_min,reset_mid_drain",
      "+test=apb_table,scan_rx",
      "+test=ordering,forward_ready",
      "+test=hold_late,hold_early,hold_training,hold_lane_retrain,hold_pattern,hold_pattern_delay",
      "+test=hold_retrain,hold_events,hold_resets,hold_fifo_loss,hold_window,hold_rearm"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pmr_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "pmr_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/top.tcl",
    "sdc": [
      "constraints/pmr_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
