{
  "top": "rubicon_rot",
  "files": [
    "rtl/rot_pkg.sv",
    "rtl/rot_clock_gate.sv",
    "rtl/rot_cmul.sv",
    "rtl/rot_ctrl.sv",
    "rtl/rot_engine.sv",
    "rtl/rot_fft_butterfly.sv",
    "rtl/rot_fft_delay.sv",
    "rtl/rot_fft_fwd.sv",
    "rtl/rot_fft_inv.sv",
    "rtl/rot_fft_stage.sv",
    "rtl/rot_fft_twiddle.sv",
    "rtl/rot_in_pack.sv",
    "rtl/rot_out_trim.sv",
    "rtl/rot_phase_gen.sv",
    "rtl/rot_pipe.sv",
    "rtl/rot_reset_sync.sv",
    "rtl/rot_ring.sv",
    "rtl/rot_rotator.sv",
    "rtl/rot_sine_rom.sv",
    "rtl/rot_sram.sv",
    "rtl/rot_sync.sv",
    "rtl/rot_tile_buf.sv",
    "rtl/rubicon_rot.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rubicon_rot_tb",
    "files": [
      "tb/rubicon_rot_tb.sv"
    ],
    "inc": [
      "."
    ],
    "data": [
      "tests/cases/p64",
      "tests/cases/p32"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=ring",
      "+test=ring_reset",
      "+test=clk_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=both_resets +seed=2 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=framing",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rot_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}