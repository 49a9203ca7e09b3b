// Evaluator slice: one candidate pair in each bank of a ping-pong buffer
module cwe_slice
  import cwe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      pred_valid,
  output logic                      pred_ready,
  input  logic [PRED_BITS-1:0]      pred_data,

  output logic                      sum_valid,
  output logic [SUMREQ_BITS-1:0]    sum_data,
  input  logic                      wt_valid,
  input  logic [INDEX_BITS-1:0]     wt_index,
  input  logic [WEIGHT_BITS-1:0]    wt_weight,
  output logic                      cost_valid,
  input  logic                      cost_ready,
  output logic [COSTREQ_BITS-1:0]   cost_data,
  output logic                      busy,

  input  logic                      scan_en,
  input  logic [SLICE_CHAINS-1:0]   scan_in,
  output logic [SLICE_CHAINS-1:0]   scan_out
);

  // BODY

endmodule
