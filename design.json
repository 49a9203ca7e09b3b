{
  "top": "cwe_top",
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
    "rtl/cwe_slice.sv",
    "rtl/cwe_clock_mux.sv",
    "rtl/cwe_test_clocks.sv",
    "rtl/cwe_reset_pipe.sv",
    "rtl/cwe_recon_pipe.sv",
    "rtl/cwe_group_pool.sv",
    "rtl/cwe_evaluator.sv",
    "rtl/cwe_result_merge.sv",
    "rtl/cwe_axi_regs.sv",
    "rtl/cwe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cwe_tb",
    "files": ["tb/cwe_tb_if.sv", "tb/cwe_tb_ref.sv", "tb/cwe_tb_env.sv", "tb/cwe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=groups",
      "+test=order",
      "+test=backpressure",
      "+test=axi",
      "+test=weights",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+3",
      "+test=scan_seq",
      "+test=commit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cwe_model.py",
  "macros": ["fakeram7_128x64", "cwe_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/cwe_top.sdc"]},
  "goal": {"figure": "bench_pair_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
