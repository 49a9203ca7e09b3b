// Result merge: slice cost links, group pooling and the result port
//
// Each slice's cost lands in its own link register, whose ready goes low
// until the cost has been granted. Costs are granted one a cycle, lowest
// slice first, and only while the result register is empty. A single pair
// goes straight to the result register and a group's costs are pooled by id
// until the last one arrives; the result then stays on the port until it is
// taken.
module cwe_result_merge
  import cwe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_enable,

  input  logic [SLICES-1:0]                  cost_valid,
  output logic [SLICES-1:0]                  cost_ready,
  input  logic [SLICES-1:0][COSTREQ_BITS-1:0] cost_data,

  output logic                               res_valid,
  input  logic                               res_ready,
  output logic [RES_BITS-1:0]                res_data
);

  logic [SLICES-1:0]                    link_valid;
  logic [SLICES-1:0][COSTREQ_BITS-1:0]  link_data;
  logic [SLICES-1:0]                    link_clock;
  logic [SLICES-1:0]                    take;
  logic [SLICES-1:0][ID_BITS-1:0]       link_id;
  logic [SLICES-1:0][QUADS_BITS-1:0]    link_quads;
  logic [SLICES-1:0]                    link_two;

  logic [SLICES-1:0]                    waiting;
  logic [SLICES-1:0]                    grant;
  logic [COSTREQ_BITS-1:0]              request;
  logic [COST_BITS-1:0]                 pooled_cost;
  logic [COST_BITS-1:0]                 merged_cost;
  logic                                 complete;
  logic                                 result_clock;
  logic [RES_USED_BITS-1:0]             result;

  // link registers
  assign take = cost_valid & cost_ready;

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    logic [COSTREQ_BITS-1:0] data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid[s] <= 1'b0;
        cost_ready[s] <= 1'b0;
      end else if (take[s]) begin
        link_valid[s] <= 1'b1;
        cost_ready[s] <= 1'b0;
      end else if (grant[s]) begin
        link_valid[s] <= 1'b0;
        cost_ready[s] <= 1'b1;
      end else begin
        cost_ready[s] <= !link_valid[s];
      end
    end

    cwe_clock_gate u_link_gate (
      .clk        (clk),
      .enable     (take[s]),
      .test_enable(scan_enable),
      .gated_clk  (link_clock[s])
    );

    always_ff @(posedge link_clock[s]) begin
      data <= cost_data[s];
    end

    assign link_data[s] = data;
    assign link_id[s] = data[COSTREQ_ID_LSB +: ID_BITS];
    assign link_quads[s] = data[COSTREQ_QUADS_LSB +: QUADS_BITS];
    assign link_two[s] = data[COSTREQ_TWO_LSB];
  end

  // lowest waiting slice first, while the result register is empty
  assign waiting = res_valid ? '0 : link_valid;
  assign grant = waiting & (~waiting + SLICES'(1));

  always_comb begin
    request = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        request |= link_data[s];
      end
    end
  end

  // pooling
  cwe_group_pool #(
    .DATA_BITS(COST_BITS)
  ) u_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .grant        (grant),
    .request_id   (link_id),
    .request_quads(link_quads),
    .request_two  (link_two),
    .pooled_data  (pooled_cost),
    .merged_data  (merged_cost),
    .complete     (complete)
  );

  assign merged_cost = pooled_cost + COST_BITS'(request[COSTREQ_COST_LSB +: SLICE_COST_BITS]);

  // result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (complete) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  cwe_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (complete),
    .test_enable(scan_enable),
    .gated_clk  (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result[RES_COST_LSB +: COST_BITS] <= merged_cost;
    result[RES_WEIGHT_LSB +: WEIGHT_BITS] <= request[COSTREQ_WEIGHT_LSB +: WEIGHT_BITS];
    result[RES_INDEX_LSB +: INDEX_BITS] <= request[COSTREQ_INDEX_LSB +: INDEX_BITS];
    result[RES_ID_LSB +: ID_BITS] <= request[COSTREQ_ID_LSB +: ID_BITS];
    result[RES_QUADS_LSB +: QUADS_BITS] <= request[COSTREQ_QUADS_LSB +: QUADS_BITS];
  end

  assign res_data = {{(RES_BITS - RES_USED_BITS){1'b0}}, result};

endmodule
