// Pass one: r0*r0, r1*r1 and r0*r1 over every sample of one or two banks
//
// Each product is split on the second operand into a signed high part and an
// unsigned low part of SPLIT bits. Stage 1 registers the two partial
// products, stage 2 joins them and adds lanes in pairs, stage 3 finishes the
// tree and stage 4 accumulates. A pass ends with the word flagged last, and
// the next word after it starts new sums.
module pass_one
  import cwe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              read_enable,
  input  logic                              read_last,
  input  logic [LANES*2*RESIDUAL_BITS-1:0]  read_word,

  output logic                              sums_valid,
  output logic [SUM_BITS-1:0]               s00,
  output logic [SUM_BITS-1:0]               s11,
  output logic [SUM_BITS-1:0]               s01
);

  localparam int LANE_BITS = 2 * RESIDUAL_BITS;
  localparam int PAIRS = LANES / 2;
  localparam int SPLIT = 6;
  localparam int HIGH_BITS = 2 * RESIDUAL_BITS - SPLIT;
  localparam int LOW_BITS = RESIDUAL_BITS + SPLIT;
  localparam int PRODUCT_BITS = 2 * RESIDUAL_BITS - 1;
  localparam int SQUARE_BITS = 2 * SAMPLE_BITS;
  localparam int SQUARE_PAIR_BITS = SQUARE_BITS + 1;
  localparam int CROSS_PAIR_BITS = PRODUCT_BITS + 1;
  localparam int SQUARE_TREE_BITS = SQUARE_BITS + $clog2(LANES);
  localparam int CROSS_TREE_BITS = PRODUCT_BITS + $clog2(LANES);

  typedef logic signed [RESIDUAL_BITS-1:0] residual_t;
  typedef logic signed [HIGH_BITS-1:0] high_t;
  typedef logic signed [LOW_BITS-1:0] low_t;

  function automatic high_t high_part(residual_t a, logic signed [RESIDUAL_BITS-SPLIT-1:0] b_high);
    return HIGH_BITS'(a) * HIGH_BITS'(b_high);
  endfunction

  function automatic low_t low_part(residual_t a, logic [SPLIT-1:0] b_low);
    return LOW_BITS'(a) * $signed(LOW_BITS'(b_low));
  endfunction

  function automatic logic signed [PRODUCT_BITS-1:0] product(high_t high, low_t low);
    return (PRODUCT_BITS'(high) <<< SPLIT) + PRODUCT_BITS'(low);
  endfunction

  // A square fits SQUARE_BITS unsigned, so it is formed at that width
  function automatic logic [SQUARE_BITS-1:0] square(high_t high, low_t low);
    return (SQUARE_BITS'(high) <<< SPLIT) + SQUARE_BITS'(low);
  endfunction

  // flags along the pipeline
  logic sram_valid;
  logic sram_last;
  logic word_valid;
  logic word_last;
  logic part_valid;
  logic part_last;
  logic pair_valid;
  logic pair_last;
  logic tree_valid;
  logic tree_last;
  logic sums_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      word_valid <= 1'b0;
      part_valid <= 1'b0;
      pair_valid <= 1'b0;
      tree_valid <= 1'b0;
      sums_valid <= 1'b0;
      sums_empty <= 1'b1;
    end else begin
      sram_valid <= read_enable;
      word_valid <= sram_valid;
      part_valid <= word_valid;
      pair_valid <= part_valid;
      tree_valid <= pair_valid;
      sums_valid <= tree_valid & tree_last;
      if (tree_valid) begin
        sums_empty <= tree_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_last <= read_last;
    word_last <= sram_last;
    part_last <= word_last;
    pair_last <= part_last;
    tree_last <= pair_last;
  end

  // stage 1: partial products
  residual_t r0 [LANES];
  residual_t r1 [LANES];
  high_t     high_00 [LANES];
  high_t     high_11 [LANES];
  high_t     high_01 [LANES];
  low_t      low_00 [LANES];
  low_t      low_11 [LANES];
  low_t      low_01 [LANES];
  logic      part_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      r0[lane] = read_word[lane*LANE_BITS +: RESIDUAL_BITS];
      r1[lane] = read_word[lane*LANE_BITS + RESIDUAL_BITS +: RESIDUAL_BITS];
    end
  end

  cwe_clock_gate u_part_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clk  (part_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      high_00[lane] <= high_part(r0[lane], r0[lane][RESIDUAL_BITS-1:SPLIT]);
      low_00[lane] <= low_part(r0[lane], r0[lane][SPLIT-1:0]);
      high_11[lane] <= high_part(r1[lane], r1[lane][RESIDUAL_BITS-1:SPLIT]);
      low_11[lane] <= low_part(r1[lane], r1[lane][SPLIT-1:0]);
      high_01[lane] <= high_part(r0[lane], r1[lane][RESIDUAL_BITS-1:SPLIT]);
      low_01[lane] <= low_part(r0[lane], r1[lane][SPLIT-1:0]);
    end
  end

  // stage 2: products, lanes added in pairs
  logic        [SQUARE_BITS-1:0]      square_00 [LANES];
  logic        [SQUARE_BITS-1:0]      square_11 [LANES];
  logic signed [PRODUCT_BITS-1:0]     cross_01 [LANES];
  logic        [SQUARE_PAIR_BITS-1:0] pair_00 [PAIRS];
  logic        [SQUARE_PAIR_BITS-1:0] pair_11 [PAIRS];
  logic signed [CROSS_PAIR_BITS-1:0]  pair_01 [PAIRS];
  logic                               pair_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      square_00[lane] = square(high_00[lane], low_00[lane]);
      square_11[lane] = square(high_11[lane], low_11[lane]);
      cross_01[lane] = product(high_01[lane], low_01[lane]);
    end
  end

  cwe_clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (part_valid),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_00[pair] <= SQUARE_PAIR_BITS'(square_00[2*pair]) + SQUARE_PAIR_BITS'(square_00[2*pair+1]);
      pair_11[pair] <= SQUARE_PAIR_BITS'(square_11[2*pair]) + SQUARE_PAIR_BITS'(square_11[2*pair+1]);
      pair_01[pair] <= CROSS_PAIR_BITS'(cross_01[2*pair]) + CROSS_PAIR_BITS'(cross_01[2*pair+1]);
    end
  end

  // stage 3: rest of the tree
  logic        [SQUARE_TREE_BITS-1:0] tree_00;
  logic        [SQUARE_TREE_BITS-1:0] tree_11;
  logic signed [CROSS_TREE_BITS-1:0]  tree_01;
  logic                               tree_clk;

  cwe_clock_gate u_tree_gate (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(scan_en),
    .gated_clk  (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_00 <= SQUARE_TREE_BITS'(pair_00[0]) + SQUARE_TREE_BITS'(pair_00[1])
             + SQUARE_TREE_BITS'(pair_00[2]) + SQUARE_TREE_BITS'(pair_00[3]);
    tree_11 <= SQUARE_TREE_BITS'(pair_11[0]) + SQUARE_TREE_BITS'(pair_11[1])
             + SQUARE_TREE_BITS'(pair_11[2]) + SQUARE_TREE_BITS'(pair_11[3]);
    tree_01 <= CROSS_TREE_BITS'(pair_01[0]) + CROSS_TREE_BITS'(pair_01[1])
             + CROSS_TREE_BITS'(pair_01[2]) + CROSS_TREE_BITS'(pair_01[3]);
  end

  // stage 4: accumulators
  logic signed [SUM_BITS-1:0] sum_01;
  logic                       sum_clk;

  cwe_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (tree_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (sums_empty) begin
      s00 <= SUM_BITS'(tree_00);
      s11 <= SUM_BITS'(tree_11);
      sum_01 <= SUM_BITS'(tree_01);
    end else begin
      s00 <= s00 + SUM_BITS'(tree_00);
      s11 <= s11 + SUM_BITS'(tree_11);
      sum_01 <= sum_01 + SUM_BITS'(tree_01);
    end
  end

  assign s01 = sum_01;

endmodule
