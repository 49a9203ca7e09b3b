{
  "top": "cwe_slice",
  "files": [
    "rtl/cwe_pkg.sv",
    "rtl/cwe_clock_gate.sv",
    "rtl/cwe_sram_128x64.sv",
    "rtl/slice_ingress.sv",
    "rtl/residual_former.sv",
    "rtl/pingpong_buffer.sv",
    "rtl/pass_one.sv",
    "rtl/pass_two.sv",
    "rtl/slice_ctrl.sv",
    "rtl/slice_link.sv",
    "rtl/cwe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cwe_slice_tb",
    "files": [
      "tb/slice/cwe_slice_ref.sv",
      "tb/slice/cwe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=cases",
      "+test=weights",
      "+test=groups",
      "+test=backpressure",
      "+test=reset",
      "+test=reset_random +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cwe_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/cwe_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
