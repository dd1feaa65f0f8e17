{
  "top": "ffa_engine",
  "files": [
    "rtl/ffa_pkg.sv",
    "rtl/ffa_reset_sync.sv",
    "rtl/ffa_clock_gate.sv",
    "rtl/ffa_sram.sv",
    "rtl/ffa_buffer.sv",
    "rtl/ffa_axis_in.sv",
    "rtl/ffa_config.sv",
    "rtl/ffa_normalizer.sv",
    "rtl/ffa_rotator.sv",
    "rtl/ffa_butterfly.sv",
    "rtl/ffa_permute.sv",
    "rtl/ffa_boxcar_peak.sv",
    "rtl/ffa_scorer.sv",
    "rtl/ffa_candidates.sv",
    "rtl/ffa_axis_out.sv",
    "rtl/ffa_control.sv",
    "rtl/ffa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ffa_engine_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/ffa_model_pkg.sv",
      "tb/ffa_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=profiles +seed=3",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=framing +seed=1",
      "+test=framing +seed=2",
      "+test=extremes +seed=1",
      "+test=review +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ffa_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Nordin, Hoe and Pueschel, Discrete Fourier Transform IP Generator, section Generation of Discrete Fourier Transform"
    ]
  }
}
