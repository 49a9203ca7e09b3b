// Residuals r0 = s - p0 and r1 = s - p1 of one beat, registered as a buffer word
module residual_former
  import cwe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  beat_take,
  input  logic [QUADS_LSB-1:0]  beat_data,

  output logic                  word_valid,
  output logic [WORD_BITS-1:0]  word
);

  localparam int LANE_BITS = 2 * RESIDUAL_BITS;
  localparam int DATA_BITS = LANES * LANE_BITS;

  logic [DATA_BITS-1:0] residuals;
  logic [DATA_BITS-1:0] residual_q;
  logic                 residual_clk;

  // per-lane subtract
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      residuals[lane*LANE_BITS +: RESIDUAL_BITS] =
        {1'b0, beat_data[SRC_LSB + lane*SAMPLE_BITS +: SAMPLE_BITS]}
        - {1'b0, beat_data[PRED0_LSB + lane*SAMPLE_BITS +: SAMPLE_BITS]};
      residuals[lane*LANE_BITS + RESIDUAL_BITS +: RESIDUAL_BITS] =
        {1'b0, beat_data[SRC_LSB + lane*SAMPLE_BITS +: SAMPLE_BITS]}
        - {1'b0, beat_data[PRED1_LSB + lane*SAMPLE_BITS +: SAMPLE_BITS]};
    end
  end

  // residual register
  cwe_clock_gate u_residual_gate (
    .clk        (clk),
    .enable     (beat_take),
    .test_enable(scan_en),
    .gated_clk  (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_q <= residuals;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= beat_take;
    end
  end

  assign word = {{(WORD_BITS - DATA_BITS){1'b0}}, residual_q};

endmodule
