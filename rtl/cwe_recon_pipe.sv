// Reconstruction bus pass-through, two register stages
module cwe_recon_pipe
  import cwe_pkg::*;
(
  input  logic                  clk,
  input  logic [RECON_BITS-1:0] recon_in,
  output logic [RECON_BITS-1:0] recon_out
);

  // The two stages are placed by the timing-driven placer, so neither may
  // be merged with other logic or given a reset.
  logic [RECON_BITS-1:0] recon_middle;

  always_ff @(posedge clk) begin
    recon_middle <= recon_in;
    recon_out <= recon_middle;
  end

endmodule
