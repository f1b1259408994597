{
  "top": "gotland_lb",
  "files": [
    "rtl/lb_sync.sv",
    "rtl/lb_reset_sync.sv",
    "rtl/lb_clock_gate.sv",
    "rtl/lb_clock_mux.sv",
    "rtl/lb_ram_1r1w.sv",
    "rtl/lb_occ.sv",
    "rtl/lb_ahb_slave.sv",
    "rtl/lb_regs.sv",
    "rtl/lb_bus_pipe.sv",
    "rtl/lb_ingress.sv",
    "rtl/lb_hold_fifo.sv",
    "rtl/lb_parser.sv",
    "rtl/lb_hash.sv",
    "rtl/lb_table.sv",
    "rtl/lb_distributor.sv",
    "rtl/lb_marker.sv",
    "rtl/lb_out_queue.sv",
    "rtl/gotland_lb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "egr_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "port": "egr_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gotland_lb_tb",
    "files": [
      "tb/lb_ref_pkg.sv",
      "tb/gotland_lb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=parser",
      "+test=config",
      "+test=registers",
      "+test=markers",
      "+test=queues",
      "+test=core_reset",
      "+test=egr_reset",
      "+test=ahb_reset",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lb_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spread_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
