{
  "top": "acm",
  "files": [
    "rtl/acm.sv",
    "rtl/acm_bank.sv",
    "rtl/acm_calibrator.sv",
    "rtl/acm_capture.sv",
    "rtl/acm_clock_gate.sv",
    "rtl/acm_coefficient_store.sv",
    "rtl/acm_complex_multiplier.sv",
    "rtl/acm_core_control.sv",
    "rtl/acm_correct.sv",
    "rtl/acm_crossbar.sv",
    "rtl/acm_entry_round.sv",
    "rtl/acm_entry_step.sv",
    "rtl/acm_gain_product.sv",
    "rtl/acm_group_pair.sv",
    "rtl/acm_integrator.sv",
    "rtl/acm_lane.sv",
    "rtl/acm_multiplier.sv",
    "rtl/acm_operand_tiles.sv",
    "rtl/acm_pass_sequencer.sv",
    "rtl/acm_registers.sv",
    "rtl/acm_reset_sync.sv",
    "rtl/acm_result_port.sv",
    "rtl/acm_round.sv",
    "rtl/acm_sample_store.sv",
    "rtl/acm_solve.sv",
    "rtl/acm_sram_256x128.sv",
    "rtl/acm_sram_256x64.sv",
    "rtl/acm_stream_pass.sv",
    "rtl/acm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acm_tb",
    "files": [
      "model/acm_model_pkg.sv",
      "tb/acm_pins.sv",
      "tb/acm_bench_pkg.sv",
      "tb/acm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=stalls",
      "+test=two_solves",
      "+test=framing",
      "+test=overrun",
      "+test=commands",
      "+test=strips +seed=1",
      "+test=strips +seed=2",
      "+test=strips +seed=3",
      "+test=extremes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/acm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/acm_func.sdc"
    ]
  },
  "goal": {
    "figure": "sample_cycles_over_ideal",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
