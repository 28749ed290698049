{
  "top": "pochard_cde",
  "files": [
    "build/eco2/src/rtl/cde_sync.v",
    "build/eco2/src/rtl/cde_reset_sync.v",
    "build/eco2/src/rtl/cde_clock_gate.v",
    "build/eco2/src/rtl/cde_sram_256x64.v",
    "build/eco2/src/rtl/cde_sram_256x32.v",
    "build/eco2/src/rtl/cde_rf_64x64.v",
    "build/eco2/src/rtl/cde_capture.v",
    "build/eco2/src/rtl/cde_cmul.v",
    "build/eco2/src/rtl/cde_butterfly.v",
    "build/eco2/src/rtl/cde_bank_ctrl.v",
    "build/eco2/src/rtl/cde_datapath.v",
    "build/eco2/src/rtl/cde_phasor.v",
    "build/eco2/src/rtl/cde_correlator.v",
    "build/eco2/src/rtl/cde_search.v",
    "build/eco2/src/rtl/cde_apb_clk_side.v",
    "build/eco2/src/rtl/cde_apb.v",
    "build/eco2/src/rtl/cde_through_bus.v",
    "build/eco2/src/rtl/pochard_cde.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pochard_cde_window_tb",
    "files": [
      "build/eco2/src/model/cde_model_pkg.sv",
      "build/eco2/src/tb/pochard_cde_tb.sv",
      "tests/power/sweep_window.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=blocks +seed=2",
      "+test=config +seed=3",
      "+test=apb +seed=4",
      "+test=busy +seed=5",
      "+test=abort +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_both +seed=9",
      "+test=tone +seed=10",
      "+test=impulse +seed=11",
      "+test=revision +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/cde_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pochard_cde/setup.tcl",
    "sdc": [
      "constraints/pochard_cde.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
