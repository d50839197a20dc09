{
  "top": "port_deskew",
  "files": [
    "rtl/ipk_pkg.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/fakeregfile_128x64.sv",
    "rtl/common/lane_fifo_ram.sv",
    "rtl/port_deskew/lane_input.sv",
    "rtl/port_deskew/deskew_control.sv",
    "rtl/port_deskew/lane_crossbar.sv",
    "rtl/port_deskew/marker_strip.sv",
    "rtl/port_deskew/gearbox.sv",
    "rtl/port_deskew/status_push.sv",
    "rtl/port_deskew/ring_node.sv",
    "rtl/port_deskew/port_deskew.sv"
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
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_reset",
      "active": "high",
      "sync": true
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
    }
  ],
  "bench": {
    "top": "ingress_packer_tb",
    "files": [
      "rtl/common/fakeregfile_64x64.sv",
      "rtl/common/slice_ram.sv",
      "rtl/ingress_packer/event_crossing.sv",
      "rtl/ingress_packer/clock_root.sv",
      "rtl/ingress_packer/write_calendar.sv",
      "rtl/ingress_packer/write_bus.sv",
      "rtl/ingress_packer/output_fifo.sv",
      "rtl/ingress_packer/read_scheduler.sv",
      "rtl/ingress_packer/ring_head.sv",
      "rtl/ingress_packer/ingress_packer.sv",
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
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=normal",
      "+test=skew_small",
      "+test=skew_large",
      "+test=wander",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=lane_reset",
      "+test=lock_loss",
      "+test=credit_stall",
      "+test=ring_gated",
      "+test=model_cases",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/port_deskew/config.mk",
    "sdc": [
      "constraints/port_deskew.func.sdc"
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
