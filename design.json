{
  "top": "bistre_sc",
  "files": [
    "rtl/bistre_sc_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_rate_mux.sv",
    "rtl/rate_sequencer.sv",
    "rtl/record_ram.sv",
    "rtl/dirty_ram.sv",
    "rtl/egress_ram.sv",
    "rtl/die_ingress.sv",
    "rtl/partial_xbar.sv",
    "rtl/dirty_buffer.sv",
    "rtl/record_bank.sv",
    "rtl/egress_arbiter.sv",
    "rtl/egress_fifo.sv",
    "rtl/config_regs.sv",
    "rtl/bistre_sc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_b", "period_ns": 1.3333, "target_ns": 1.3333},
    {"port": "clk_xs", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_scan", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_xs_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bistre_sc_tb",
    "files": [
      "tb/bistre_sc_tb_pkg.sv",
      "tb/bistre_sc_scoreboard_pkg.sv",
      "tb/die_driver.sv",
      "tb/home_agent.sv",
      "tb/clock_controller.sv",
      "tb/bistre_sc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lanes",
      "+test=banks",
      "+test=retries",
      "+test=pointers",
      "+test=config,drop_ports,counters",
      "+test=credits",
      "+test=resets,xs_stop_reset",
      "+test=rateswitch",
      "+test=rate_b",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bistre_sc_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
