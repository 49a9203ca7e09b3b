rtl/cwe_pkg.sv
rtl/cwe_clock_gate.sv
rtl/cwe_sram_128x64.sv
rtl/slice_ingress.sv
rtl/residual_former.sv
rtl/pingpong_buffer.sv
rtl/pass_one.sv
rtl/pass_two.sv
rtl/slice_ctrl.sv
rtl/slice_link.sv
rtl/cwe_slice.sv
rtl/cwe_clock_mux.sv
rtl/cwe_test_clocks.sv
rtl/cwe_reset_pipe.sv
rtl/cwe_recon_pipe.sv
rtl/cwe_group_pool.sv
rtl/cwe_evaluator.sv
rtl/cwe_result_merge.sv
rtl/cwe_axi_regs.sv
rtl/cwe_top.sv
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/cwe_tb_if.sv
tb/cwe_tb_ref.sv
tb/cwe_tb_env.sv
tb/cwe_tb.sv
