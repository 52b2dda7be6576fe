{
  "top": "xpc",
  "files": [
    "rtl/xpc_pkg.sv",
    "rtl/xpc_axi.sv",
    "rtl/xpc_banks.sv",
    "rtl/xpc_clock_gate.sv",
    "rtl/xpc_complex_partial.sv",
    "rtl/xpc_fft.sv",
    "rtl/xpc_fft_first_butterfly.sv",
    "rtl/xpc_fft_first_butterfly_ram.sv",
    "rtl/xpc_fft_multiply.sv",
    "rtl/xpc_fft_second_butterfly.sv",
    "rtl/xpc_fft_twiddle.sv",
    "rtl/xpc_input.sv",
    "rtl/xpc_lane.sv",
    "rtl/xpc_lms.sv",
    "rtl/xpc_loopback.sv",
    "rtl/xpc_output.sv",
    "rtl/xpc_pass_control.sv",
    "rtl/xpc_ram_128x64.sv",
    "rtl/xpc_ram_256x32.sv",
    "rtl/xpc_ram_256x64.sv",
    "rtl/xpc_ram_32x46.sv",
    "rtl/xpc_reset_sync.sv",
    "rtl/xpc_rotator.sv",
    "rtl/xpc_sequencer.sv",
    "rtl/xpc_sync.sv",
    "rtl/xpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xpc_tb",
    "files": [
      "tb/xpc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=l2_workload",
      "+test=l2_latency",
      "+test=l2_resets",
      "+test=l2_flow",
      "+test=l2_lms",
      "+test=l2_tables",
      "+test=l2_regs",
      "+test=l2_power_core",
      "+test=l2_power_axi",
      "+test=l2_crossing",
      "+test=l2_loopback_gap",
      "+test=l2_reset_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xpc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "XPC_LANES=2"
  ]
}
