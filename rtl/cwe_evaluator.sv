// Shared weight evaluator: slice sum links, group pooling and the cost pipeline
//
// Each slice's sums wait in its own link register until granted, one a
// cycle, lowest slice first. Single pairs go straight on and group quadrants
// are pooled by id until the group is complete. Five stages then evaluate
// all eight indices in parallel (A and B, the two products, J and a
// two-step minimum), carrying the candidate weights along, and the chosen
// index and weight return to every slice of the group at once.
module cwe_evaluator
  import cwe_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_enable,

  input  logic [SLICES-1:0]                               sum_valid,
  input  logic [SLICES-1:0][SUMREQ_BITS-1:0]              sum_data,
  output logic [SLICES-1:0]                               wt_valid,
  output logic [INDEX_BITS-1:0]                           wt_index,
  output logic [WEIGHT_BITS-1:0]                          wt_weight,

  input  logic                                            hold,
  output logic                                            empty,

  input  logic [LAMBDA_BITS-1:0]                          lambda,
  input  logic [INDICES-1:0]                              index_enable,
  input  logic [INDICES-1:0][WEIGHT_BITS-1:0]             weights,
  input  logic [CONTEXTS-1:0][INDICES-1:0][RATE_BITS-1:0] rates
);

  // J is below 2^42 plus the rate term, so 43 bits hold it exactly. Every
  // intermediate is kept modulo 2^J_BITS, which leaves J exact even though
  // w^2 A and 32 w B alone can be wider.
  localparam int J_BITS = POOL_BITS + 8;
  localparam int RATE_TERM_BITS = LAMBDA_BITS + RATE_BITS;
  localparam int HALF = INDICES / 2;
  localparam int POOLED_BITS = SLICES + 3 * POOL_BITS;
  localparam int STAGES = 6;

  typedef struct packed {
    logic [SLICES-1:0]    mask;
    logic [POOL_BITS-1:0] s01;
    logic [POOL_BITS-1:0] s11;
    logic [POOL_BITS-1:0] s00;
  } pooled_t;

  typedef struct packed {
    logic [J_BITS-1:0]      cost;
    logic [INDEX_BITS-1:0]  index;
    logic [WEIGHT_BITS-1:0] weight;
  } candidate_t;

  // slice links
  logic [SLICES-1:0]                   link_valid;
  logic [SLICES-1:0][SUMREQ_BITS-1:0]  link_data;
  logic [SLICES-1:0]                   link_clock;
  logic [SLICES-1:0][ID_BITS-1:0]      link_id;
  logic [SLICES-1:0][QUADS_BITS-1:0]   link_quads;
  logic [SLICES-1:0]                   link_two;

  // arbitration and pooling
  logic [SLICES-1:0]                   waiting;
  logic [SLICES-1:0]                   grant;
  logic [SUMREQ_BITS-1:0]              request;
  pooled_t                             pooled;
  pooled_t                             merged;
  logic                                complete;

  // stage valids, stage 0 being the pooled request
  logic [STAGES-1:0]                   stage_valid;
  logic [STAGES-1:0]                   stage_load;
  logic [STAGES-1:0]                   stage_clock;

  // stage 0
  pooled_t                             sums;
  logic [CTX_BITS-1:0]                 sums_ctx;

  // stage 1
  logic [J_BITS-1:0]                   a1;
  logic [J_BITS-1:0]                   b1;
  logic [POOL_BITS-1:0]                s11_1;
  logic [SLICES-1:0]                   mask_1;
  logic [LAMBDA_BITS-1:0]              lambda_1;
  logic [INDICES-1:0]                  enable_1;
  logic [INDICES-1:0][WEIGHT_BITS-1:0] weight_1;
  logic [INDICES-1:0][RATE_BITS-1:0]   rate_1;

  // stage 2
  logic [INDICES-1:0][J_BITS-1:0]         product_2;
  logic [INDICES-1:0][RATE_TERM_BITS-1:0] rate_term_2;
  logic [POOL_BITS-1:0]                   s11_2;
  logic [SLICES-1:0]                      mask_2;
  logic [INDICES-1:0]                     enable_2;
  logic [INDICES-1:0][WEIGHT_BITS-1:0]    weight_2;

  // stage 3
  logic [INDICES-1:0][J_BITS-1:0]      cost_3;
  logic [SLICES-1:0]                   mask_3;
  logic [INDICES-1:0][WEIGHT_BITS-1:0] weight_3;

  // stage 4
  candidate_t [1:0]                    best_4;
  logic [SLICES-1:0]                   mask_4;
  candidate_t [1:0]                    best_in_half;

  // stage 5
  logic [INDEX_BITS-1:0]               index_5;
  logic [WEIGHT_BITS-1:0]              weight_5;
  logic [SLICES-1:0]                   mask_5;

  // Link registers. A slice sends again only after its index has returned,
  // so a waiting request is never overwritten.
  for (genvar s = 0; s < SLICES; s++) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid[s] <= 1'b0;
      end else if (sum_valid[s]) begin
        link_valid[s] <= 1'b1;
      end else if (grant[s]) begin
        link_valid[s] <= 1'b0;
      end
    end

    cwe_clock_gate u_link_gate (
      .clk        (clk),
      .enable     (sum_valid[s]),
      .test_enable(scan_enable),
      .gated_clk  (link_clock[s])
    );

    logic [SUMREQ_BITS-1:0] data;

    always_ff @(posedge link_clock[s]) begin
      data <= sum_data[s];
    end

    assign link_data[s] = data;

    assign link_id[s] = link_data[s][SUMREQ_ID_LSB +: ID_BITS];
    assign link_quads[s] = link_data[s][SUMREQ_QUADS_LSB +: QUADS_BITS];
    assign link_two[s] = link_data[s][SUMREQ_TWO_LSB];
  end

  // lowest waiting slice first, none while a commit is pending
  assign waiting = hold ? '0 : link_valid;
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
    .DATA_BITS(POOLED_BITS)
  ) u_pool (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .grant        (grant),
    .request_id   (link_id),
    .request_quads(link_quads),
    .request_two  (link_two),
    .pooled_data  (pooled),
    .merged_data  (merged),
    .complete     (complete)
  );

  assign merged.mask = pooled.mask | grant;
  assign merged.s00 = pooled.s00 + POOL_BITS'(request[SUMREQ_S00_LSB +: SUM_BITS]);
  assign merged.s11 = pooled.s11 + POOL_BITS'(request[SUMREQ_S11_LSB +: SUM_BITS]);
  assign merged.s01 = pooled.s01 + POOL_BITS'(signed'(request[SUMREQ_S01_LSB +: SUM_BITS]));

  // stage valids and the clock gates of the stage registers
  assign stage_load = {stage_valid[STAGES-2:0], complete};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage_gate
    cwe_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[k]),
      .test_enable(scan_enable),
      .gated_clk  (stage_clock[k])
    );
  end

  assign empty = stage_valid == '0;

  // stage 0: pooled sums
  always_ff @(posedge stage_clock[0]) begin
    sums <= merged;
    sums_ctx <= request[SUMREQ_CTX_LSB +: CTX_BITS];
  end

  // stage 1: A, B and the active set
  always_ff @(posedge stage_clock[1]) begin
    a1 <= J_BITS'(sums.s00) + J_BITS'(sums.s11) - (J_BITS'(signed'(sums.s01)) << 1);
    b1 <= J_BITS'(signed'(sums.s01)) - J_BITS'(sums.s11);
    s11_1 <= sums.s11;
    mask_1 <= sums.mask;
    lambda_1 <= lambda;
    enable_1 <= index_enable | INDICES'(1);
    weight_1 <= weights;
    rate_1 <= rates[sums_ctx];
  end

  // stage 2: w A + 32 B and lambda times rate
  always_ff @(posedge stage_clock[2]) begin
    for (int i = 0; i < INDICES; i++) begin
      product_2[i] <= J_BITS'(weight_1[i]) * a1 + (b1 << 5);
      rate_term_2[i] <= RATE_TERM_BITS'(lambda_1) * RATE_TERM_BITS'(rate_1[i]);
    end
    s11_2 <= s11_1;
    mask_2 <= mask_1;
    enable_2 <= enable_1;
    weight_2 <= weight_1;
  end

  // stage 3: J = w (w A + 32 B) + 256 S11 + lambda R, disabled indices at the top
  always_ff @(posedge stage_clock[3]) begin
    for (int i = 0; i < INDICES; i++) begin
      cost_3[i] <= (J_BITS'(weight_2[i]) * product_2[i] + (J_BITS'(s11_2) << 8)
                    + J_BITS'(rate_term_2[i])) | {J_BITS{!enable_2[i]}};
    end
    mask_3 <= mask_2;
    weight_3 <= weight_2;
  end

  // stage 4: best of each half, every pair compared at once
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [HALF-1:0] wins;

    always_comb begin
      for (int i = 0; i < HALF; i++) begin
        wins[i] = 1'b1;
        for (int j = 0; j < HALF; j++) begin
          if (j < i && cost_3[HALF * h + j] <= cost_3[HALF * h + i]) begin
            wins[i] = 1'b0;
          end
          if (j > i && cost_3[HALF * h + j] < cost_3[HALF * h + i]) begin
            wins[i] = 1'b0;
          end
        end
      end

      best_in_half[h] = '0;
      for (int i = 0; i < HALF; i++) begin
        if (wins[i]) begin
          best_in_half[h].cost |= cost_3[HALF * h + i];
          best_in_half[h].index |= INDEX_BITS'(HALF * h + i);
          best_in_half[h].weight |= weight_3[HALF * h + i];
        end
      end
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    best_4 <= best_in_half;
    mask_4 <= mask_3;
  end

  // stage 5: lower half wins ties
  always_ff @(posedge stage_clock[5]) begin
    if (best_4[1].cost < best_4[0].cost) begin
      index_5 <= best_4[1].index;
      weight_5 <= best_4[1].weight;
    end else begin
      index_5 <= best_4[0].index;
      weight_5 <= best_4[0].weight;
    end
    mask_5 <= mask_4;
  end

  // output register to every slice of the group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_valid <= '0;
    end else begin
      wt_valid <= stage_valid[STAGES-1] ? mask_5 : '0;
    end
  end

  always_ff @(posedge clk) begin
    wt_index <= index_5;
    wt_weight <= weight_5;
  end

endmodule
