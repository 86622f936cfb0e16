{
  "top": "tap_slice",
  "files": [
    "rtl/jaluit_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/slice_chain.sv",
    "rtl/slice_fir.sv",
    "rtl/slice_store.sv",
    "rtl/slice_update.sv",
    "rtl/tap_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jaluit_eq_tb",
    "files": [
      "rtl/jaluit_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/eq_input.sv",
      "rtl/eq_agc.sv",
      "rtl/eq_timing_error.sv",
      "rtl/eq_tag_line.sv",
      "rtl/eq_combiner.sv",
      "rtl/eq_sincos.sv",
      "rtl/eq_phase.sv",
      "rtl/eq_rotator.sv",
      "rtl/eq_magnitude.sv",
      "rtl/eq_vectoring.sv",
      "rtl/eq_pilot_angle.sv",
      "rtl/eq_slicer.sv",
      "rtl/eq_error.sv",
      "rtl/eq_derotator.sv",
      "rtl/eq_loop.sv",
      "rtl/eq_output.sv",
      "rtl/jaluit_eq.sv",
      "tb/jaluit_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=acquire32",
      "+test=acquire64",
      "+test=config_fields",
      "+test=bubbles_packets",
      "+test=carrier_offset",
      "+test=reset_mid",
      "+test=mode_change",
      "+test=busy_packets",
      "+test=impulse",
      "+test=clear_acquire",
      "+test=agc_timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jaluit_eq_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tap_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}