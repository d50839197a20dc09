{
  "top": "ingress_packer",
  "files": [
    "rtl/ipk_pkg.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/fakeregfile_128x64.sv",
    "rtl/common/lane_fifo_ram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/fakeregfile_64x64.sv",
    "rtl/common/slice_ram.sv",
    "rtl/port_deskew/lane_input.sv",
    "rtl/port_deskew/deskew_control.sv",
    "rtl/port_deskew/lane_crossbar.sv",
    "rtl/port_deskew/marker_strip.sv",
    "rtl/port_deskew/gearbox.sv",
    "rtl/port_deskew/status_push.sv",
    "rtl/port_deskew/ring_node.sv",
    "rtl/port_deskew/port_deskew.sv",
    "rtl/ingress_packer/event_crossing.sv",
    "rtl/ingress_packer/clock_root.sv",
    "rtl/ingress_packer/write_calendar.sv",
    "rtl/ingress_packer/write_bus.sv",
    "rtl/ingress_packer/output_fifo.sv",
    "rtl/ingress_packer/read_scheduler.sv",
    "rtl/ingress_packer/ring_head.sv",
    "rtl/ingress_packer/ingress_packer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_4",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_5",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_6",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_7",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_8",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_9",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_10",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_11",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_12",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_13",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_14",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "rx_clk_15",
      "period_ns": 1.2045,
      "target_ns": 1.2045
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_15",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ingress_packer_tb",
    "files": [
      "tb/ingress_packer_tb_pkg.sv",
      "tb/ring_master.sv",
      "tb/credit_decoder.sv",
      "tb/packer_scoreboard.sv",
      "tb/ingress_packer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=normal",
      "+test=skew_small",
      "+test=skew_large",
      "+test=wander",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=lane_reset",
      "+test=lock_loss +silent_limit_below_count",
      "+test=credit_stall",
      "+test=ring_gated",
      "+test=model_cases",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "port_deskew"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ingress_packer/config.mk",
    "sdc": [
      "constraints/ingress_packer.func.sdc"
    ]
  },
  "goal": {
    "figure": "port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
