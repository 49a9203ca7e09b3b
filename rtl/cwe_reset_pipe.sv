// Two register stages for each reset, one copy for each consumer
module cwe_reset_pipe
  import cwe_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_clock,
  input  logic              axi_rst_n,
  output logic [SLICES-1:0] slice_reset_n,
  output logic              core_reset_n,
  output logic              axi_reset_n
);

  logic [SLICES-1:0] slice_stage;
  logic              core_stage;
  logic              axi_stage;

  // core reset, one chain for each slice and one for the top
  always_ff @(posedge clk) begin
    slice_stage <= {SLICES{rst_n}};
    slice_reset_n <= slice_stage;
    core_stage <= rst_n;
    core_reset_n <= core_stage;
  end

  // register reset
  always_ff @(posedge axi_clock) begin
    axi_stage <= axi_rst_n;
    axi_reset_n <= axi_stage;
  end

endmodule
