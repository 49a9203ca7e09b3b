// Registered sum, weight and cost interfaces to the top
module slice_link
  import cwe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            sums_valid,
  input  logic [SUM_BITS-1:0]             s00,
  input  logic [SUM_BITS-1:0]             s11,
  input  logic [SUM_BITS-1:0]             s01,
  input  logic                            sum_two,
  input  logic [PRED_BITS-QUADS_LSB-1:0]  sum_tag,
  output logic                            sum_valid,
  output logic [SUMREQ_BITS-1:0]          sum_data,

  input  logic                            awaiting_weight,
  input  logic                            wt_valid,
  input  logic [INDEX_BITS-1:0]           wt_index,
  input  logic [WEIGHT_BITS-1:0]          wt_weight,
  output logic                            weight_valid,
  output logic [WEIGHT_BITS-1:0]          weight,

  input  logic                            pass_cost_valid,
  input  logic [SLICE_COST_BITS-1:0]      pass_cost,
  output logic                            cost_valid,
  input  logic                            cost_ready,
  output logic [COSTREQ_BITS-1:0]         cost_data
);

  localparam int TAG_CTX_LSB = CTX_LSB - QUADS_LSB;
  localparam int TAG_ID_LSB = ID_LSB - QUADS_LSB;

  logic                   weight_take;
  logic [INDEX_BITS-1:0]  index;
  logic                   sum_clk;
  logic                   cost_clk;

  // sums
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= sums_valid;
    end
  end

  cwe_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sums_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_data[SUMREQ_S00_LSB +: SUM_BITS] <= s00;
    sum_data[SUMREQ_S11_LSB +: SUM_BITS] <= s11;
    sum_data[SUMREQ_S01_LSB +: SUM_BITS] <= s01;
    sum_data[SUMREQ_TWO_LSB] <= sum_two;
    sum_data[SUMREQ_QUADS_LSB +: QUADS_BITS] <= sum_tag[0 +: QUADS_BITS];
    sum_data[SUMREQ_CTX_LSB +: CTX_BITS] <= sum_tag[TAG_CTX_LSB +: CTX_BITS];
    sum_data[SUMREQ_ID_LSB +: ID_BITS] <= sum_tag[TAG_ID_LSB +: ID_BITS];
  end

  // Only an index that answers waiting sums is taken, so a stray pulse can
  // never change the weight of a pass two in progress.
  assign weight_take = wt_valid & awaiting_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else begin
      weight_valid <= weight_take;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_take) begin
      index <= wt_index;
      weight <= wt_weight;
    end
  end

  // cost, held until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else if (pass_cost_valid) begin
      cost_valid <= 1'b1;
    end else if (cost_ready) begin
      cost_valid <= 1'b0;
    end
  end

  cwe_clock_gate u_cost_gate (
    .clk        (clk),
    .enable     (pass_cost_valid),
    .test_enable(scan_en),
    .gated_clk  (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost_data[COSTREQ_COST_LSB +: SLICE_COST_BITS] <= pass_cost;
    cost_data[COSTREQ_TWO_LSB] <= sum_data[SUMREQ_TWO_LSB];
    cost_data[COSTREQ_QUADS_LSB +: QUADS_BITS] <= sum_data[SUMREQ_QUADS_LSB +: QUADS_BITS];
    cost_data[COSTREQ_ID_LSB +: ID_BITS] <= sum_data[SUMREQ_ID_LSB +: ID_BITS];
    cost_data[COSTREQ_INDEX_LSB +: INDEX_BITS] <= index;
    cost_data[COSTREQ_WEIGHT_LSB +: WEIGHT_BITS] <= weight;
  end

  cost_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    pass_cost_valid |-> !cost_valid);

endmodule
