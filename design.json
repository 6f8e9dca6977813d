{
  "top": "cse",
  "files": [
    "rtl/cse_clock_gate.sv",
    "rtl/cse_sync.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_sram_256x64.sv",
    "rtl/cse_rf_128x64.sv",
    "rtl/cse_rf_64x64.sv",
    "rtl/cse_meso_fifo.sv",
    "rtl/cse_rx_lane.sv",
    "rtl/cse_tx_lane.sv",
    "rtl/cse_cmd_monitor.sv",
    "rtl/cse_fault_injector.sv",
    "rtl/cse_predictor_slice.sv",
    "rtl/cse_predictor.sv",
    "rtl/cse_mark_table.sv",
    "rtl/cse_write_checker.sv",
    "rtl/cse_outcome_log.sv",
    "rtl/cse_cfg_bridge.sv",
    "rtl/cse_regs.sv",
    "rtl/cse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk0", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk1", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cse_tb",
    "files": ["model/cse_model_pkg.sv", "tb/cse_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=inject",
      "+test=marks",
      "+test=window",
      "+test=log",
      "+test=resets",
      "+test=phases",
      "+test=descriptors",
      "+test=module_errors",
      "+test=loop",
      "+test=once"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cse_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cse/setup.tcl", "sdc": ["constraints/cse.sdc"]},
  "goal": {"figure": "bench_halfbursts_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
