{
  "top": "bistre_sc",
  "files": [
    "build/flow/eco2/src/rtl/bistre_sc_pkg.sv",
    "build/flow/eco2/src/rtl/sync_2ff.sv",
    "build/flow/eco2/src/rtl/reset_sync.sv",
    "build/flow/eco2/src/rtl/reset_ctrl.sv",
    "build/flow/eco2/src/rtl/clock_gate.sv",
    "build/flow/eco2/src/rtl/clock_rate_mux.sv",
    "build/flow/eco2/src/rtl/rate_sequencer.sv",
    "build/flow/eco2/src/rtl/record_ram.sv",
    "build/flow/eco2/src/rtl/dirty_ram.sv",
    "build/flow/eco2/src/rtl/egress_ram.sv",
    "build/flow/eco2/src/rtl/die_ingress.sv",
    "build/flow/eco2/src/rtl/partial_xbar.sv",
    "build/flow/eco2/src/rtl/dirty_buffer.sv",
    "build/flow/eco2/src/rtl/record_bank.sv",
    "build/flow/eco2/src/rtl/egress_arbiter.sv",
    "build/flow/eco2/src/rtl/egress_fifo.sv",
    "build/flow/eco2/src/rtl/config_regs.sv",
    "build/flow/eco2/src/rtl/bistre_sc.sv"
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
      "build/flow/eco2/src/tb/bistre_sc_tb_pkg.sv",
      "build/flow/eco2/src/tb/bistre_sc_scoreboard_pkg.sv",
      "build/flow/eco2/src/tb/die_driver.sv",
      "build/flow/eco2/src/tb/home_agent.sv",
      "build/flow/eco2/src/tb/clock_controller.sv",
      "build/flow/eco2/src/tb/bistre_sc_tb.sv"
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
      "+test=resets",
      "+test=rateswitch",
      "+test=rate_b",
      "+test=counterexamples"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/flow/eco2/src/model/bistre_sc_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
