{
  "top": "ingress_packer",
  "files": [
    "build/eco_credit31/src/rtl/ipk_pkg.sv",
    "build/eco_credit31/src/rtl/common/clock_mux.sv",
    "build/eco_credit31/src/rtl/common/synchronizer.sv",
    "build/eco_credit31/src/rtl/common/reset_sync.sv",
    "build/eco_credit31/src/rtl/common/fakeregfile_128x64.sv",
    "build/eco_credit31/src/rtl/common/lane_fifo_ram.sv",
    "build/eco_credit31/src/rtl/common/clock_gate.sv",
    "build/eco_credit31/src/rtl/common/fakeregfile_64x64.sv",
    "build/eco_credit31/src/rtl/common/slice_ram.sv",
    "build/eco_credit31/src/rtl/port_deskew/lane_input.sv",
    "build/eco_credit31/src/rtl/port_deskew/deskew_control.sv",
    "build/eco_credit31/src/rtl/port_deskew/lane_crossbar.sv",
    "build/eco_credit31/src/rtl/port_deskew/marker_strip.sv",
    "build/eco_credit31/src/rtl/port_deskew/gearbox.sv",
    "build/eco_credit31/src/rtl/port_deskew/status_push.sv",
    "build/eco_credit31/src/rtl/port_deskew/ring_node.sv",
    "build/eco_credit31/src/rtl/port_deskew/port_deskew.sv",
    "build/eco_credit31/src/rtl/ingress_packer/event_crossing.sv",
    "build/eco_credit31/src/rtl/ingress_packer/clock_root.sv",
    "build/eco_credit31/src/rtl/ingress_packer/write_calendar.sv",
    "build/eco_credit31/src/rtl/ingress_packer/write_bus.sv",
    "build/eco_credit31/src/rtl/ingress_packer/output_fifo.sv",
    "build/eco_credit31/src/rtl/ingress_packer/read_scheduler.sv",
    "build/eco_credit31/src/rtl/ingress_packer/ring_head.sv",
    "build/eco_credit31/src/rtl/ingress_packer/ingress_packer.sv"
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
      "build/eco_credit31/src/tb/ingress_packer_tb_pkg.sv",
      "build/eco_credit31/src/tb/ring_master.sv",
      "build/eco_credit31/src/tb/credit_decoder.sv",
      "build/eco_credit31/src/tb/packer_scoreboard.sv",
      "build/eco_credit31/src/tb/ingress_packer_tb.sv"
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
