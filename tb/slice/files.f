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
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/slice/cwe_slice_ref.sv
tb/slice/cwe_slice_tb.sv
