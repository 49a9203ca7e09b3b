// Pass two: reblend at the chosen weight and take the 4x4 Hadamard cost
//
// Words arrive as 8x4 tiles, one row a cycle, rows 0 to 3 of two 4x4 blocks.
// Each half row gets its horizontal transform as it arrives, and 32
// accumulators build the vertical transform over the four rows. Once a tile
// is complete its coefficients are summed in absolute value, the tile cost is
// added to the pass cost, and the word flagged last closes the pass.
module pass_two
  import cwe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              read_enable,
  input  logic [1:0]                        read_row,
  input  logic                              read_last,
  input  logic [LANES*2*RESIDUAL_BITS-1:0]  read_word,
  input  logic [WEIGHT_BITS-1:0]            weight,

  output logic                              cost_valid,
  output logic [SLICE_COST_BITS-1:0]        cost,
  output logic                              active
);

  localparam int LANE_BITS = 2 * RESIDUAL_BITS;
  localparam int ROWS = 4;
  localparam int SCALED_BITS = RESIDUAL_BITS + $clog2(MAX_WEIGHT);
  localparam int BLEND_BITS = SCALED_BITS + 1;
  localparam int ROW_BITS = RESIDUAL_BITS + 2;
  localparam int COEFF_BITS = ROW_BITS + 2;
  localparam int MAGNITUDE_BITS = COEFF_BITS - 1;
  localparam int GROUPS = ROWS * LANES / 4;
  localparam int GROUP_BITS = MAGNITUDE_BITS + 2;
  localparam int TILE_BITS = GROUP_BITS + $clog2(GROUPS);

  typedef logic signed [RESIDUAL_BITS-1:0] residual_t;

  // flags along the pipeline
  logic       sram_valid;
  logic [1:0] sram_row;
  logic       sram_last;
  logic       word_valid;
  logic [1:0] word_row;
  logic       word_last;
  logic       scale_valid;
  logic [1:0] scale_row;
  logic       scale_last;
  logic       row_valid;
  logic       row_load;
  logic       row_close;
  logic [3:0] row_negate;
  logic       row_last;
  logic       tile_valid;
  logic       tile_last;
  logic       group_valid;
  logic       group_last;
  logic       tile_cost_valid;
  logic       tile_cost_last;
  logic       cost_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      word_valid <= 1'b0;
      scale_valid <= 1'b0;
      row_valid <= 1'b0;
      tile_valid <= 1'b0;
      group_valid <= 1'b0;
      tile_cost_valid <= 1'b0;
      cost_valid <= 1'b0;
      cost_empty <= 1'b1;
    end else begin
      sram_valid <= read_enable;
      word_valid <= sram_valid;
      scale_valid <= word_valid;
      row_valid <= scale_valid;
      tile_valid <= row_valid & row_close;
      group_valid <= tile_valid;
      tile_cost_valid <= group_valid;
      cost_valid <= tile_cost_valid & tile_cost_last;
      if (tile_cost_valid) begin
        cost_empty <= tile_cost_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_row <= read_row;
    sram_last <= read_last;
    word_row <= sram_row;
    word_last <= sram_last;
    scale_row <= word_row;
    scale_last <= word_last;
    row_load <= scale_row == 2'd0;
    row_close <= scale_row == 2'd3;
    row_last <= scale_last;
    tile_last <= row_last;
    group_last <= tile_last;
    tile_cost_last <= group_last;
  end

  // Row k is subtracted from vertical coefficient u where u & k has odd
  // parity. The controls are decoded a stage early because each one steers
  // a quarter of the 32 accumulators.
  always_ff @(posedge clk) begin
    for (int u = 0; u < ROWS; u++) begin
      row_negate[u] <= ^(2'(u) & scale_row);
    end
  end

  assign active = sram_valid | word_valid | scale_valid | row_valid | tile_valid
                | group_valid | tile_cost_valid | cost_valid;

  // stage 1: w * r0 and (16 - w) * r1
  residual_t                     r0 [LANES];
  residual_t                     r1 [LANES];
  logic signed [SCALED_BITS-1:0] weight_0;
  logic signed [SCALED_BITS-1:0] weight_1;
  logic signed [SCALED_BITS-1:0] scaled_0 [LANES];
  logic signed [SCALED_BITS-1:0] scaled_1 [LANES];
  logic                          scale_clk;

  assign weight_0 = SCALED_BITS'(weight);
  assign weight_1 = SCALED_BITS'(WEIGHT_BITS'(MAX_WEIGHT) - weight);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      r0[lane] = read_word[lane*LANE_BITS +: RESIDUAL_BITS];
      r1[lane] = read_word[lane*LANE_BITS + RESIDUAL_BITS +: RESIDUAL_BITS];
    end
  end

  cwe_clock_gate u_scale_gate (
    .clk        (clk),
    .enable     (word_valid),
    .test_enable(scan_en),
    .gated_clk  (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled_0[lane] <= weight_0 * SCALED_BITS'(r0[lane]);
      scaled_1[lane] <= weight_1 * SCALED_BITS'(r1[lane]);
    end
  end

  // stage 2: reblended residual and horizontal transform of each half row
  logic signed [BLEND_BITS-1:0]     blend [LANES];
  residual_t                        reblended [LANES];
  logic signed [RESIDUAL_BITS:0]    pair_sum [LANES/2];
  logic signed [RESIDUAL_BITS:0]    pair_difference [LANES/2];
  logic signed [ROW_BITS-1:0]       row_coeff [LANES];
  logic signed [ROW_BITS-1:0]       row_q [LANES];
  logic                             row_clk;

  // Adding 7 before the floor shift gives the same residual as rounding the
  // blended prediction with +8, because the residual is the negated blend.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      blend[lane] = BLEND_BITS'(scaled_0[lane]) + BLEND_BITS'(scaled_1[lane]) + BLEND_BITS'(7);
      reblended[lane] = blend[lane][4 +: RESIDUAL_BITS];
    end
    for (int pair = 0; pair < LANES / 2; pair++) begin
      pair_sum[pair] = reblended[2*pair] + reblended[2*pair+1];
      pair_difference[pair] = reblended[2*pair] - reblended[2*pair+1];
    end
    for (int half = 0; half < LANES / 4; half++) begin
      row_coeff[4*half] = pair_sum[2*half] + pair_sum[2*half+1];
      row_coeff[4*half+1] = pair_difference[2*half] + pair_difference[2*half+1];
      row_coeff[4*half+2] = pair_sum[2*half] - pair_sum[2*half+1];
      row_coeff[4*half+3] = pair_difference[2*half] - pair_difference[2*half+1];
    end
  end

  cwe_clock_gate u_row_gate (
    .clk        (clk),
    .enable     (scale_valid),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= row_coeff;
  end

  // stage 3: vertical transform
  logic signed [COEFF_BITS-1:0] coeff [ROWS][LANES];
  logic                         coeff_clk;

  cwe_clock_gate u_coeff_gate (
    .clk        (clk),
    .enable     (row_valid),
    .test_enable(scan_en),
    .gated_clk  (coeff_clk)
  );

  always_ff @(posedge coeff_clk) begin
    for (int u = 0; u < ROWS; u++) begin
      for (int column = 0; column < LANES; column++) begin
        if (row_negate[u]) begin
          coeff[u][column] <= (row_load ? '0 : coeff[u][column]) - COEFF_BITS'(row_q[column]);
        end else begin
          coeff[u][column] <= (row_load ? '0 : coeff[u][column]) + COEFF_BITS'(row_q[column]);
        end
      end
    end
  end

  // stage 4: magnitudes summed in groups of four
  //
  // A magnitude is taken as the ones' complement of a negative coefficient,
  // and its sign bit is added into the same sum, which saves an incrementer
  // on each of the 32 coefficients.
  logic [MAGNITUDE_BITS-1:0] folded [ROWS*LANES];
  logic                      negative [ROWS*LANES];
  logic [GROUP_BITS-1:0]     group_sum [GROUPS];
  logic                      group_clk;

  always_comb begin
    for (int u = 0; u < ROWS; u++) begin
      for (int column = 0; column < LANES; column++) begin
        negative[u*LANES + column] = coeff[u][column][COEFF_BITS-1];
        folded[u*LANES + column] = MAGNITUDE_BITS'(coeff[u][column] ^ {COEFF_BITS{negative[u*LANES + column]}});
      end
    end
  end

  cwe_clock_gate u_group_gate (
    .clk        (clk),
    .enable     (tile_valid),
    .test_enable(scan_en),
    .gated_clk  (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] <= GROUP_BITS'(folded[4*group]) + GROUP_BITS'(folded[4*group+1])
                        + GROUP_BITS'(folded[4*group+2]) + GROUP_BITS'(folded[4*group+3])
                        + GROUP_BITS'(negative[4*group]) + GROUP_BITS'(negative[4*group+1])
                        + GROUP_BITS'(negative[4*group+2]) + GROUP_BITS'(negative[4*group+3]);
    end
  end

  // stage 5: tile cost
  logic [TILE_BITS-1:0] tile_cost;
  logic                 tile_clk;

  cwe_clock_gate u_tile_gate (
    .clk        (clk),
    .enable     (group_valid),
    .test_enable(scan_en),
    .gated_clk  (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_cost <= TILE_BITS'(group_sum[0]) + TILE_BITS'(group_sum[1])
               + TILE_BITS'(group_sum[2]) + TILE_BITS'(group_sum[3])
               + TILE_BITS'(group_sum[4]) + TILE_BITS'(group_sum[5])
               + TILE_BITS'(group_sum[6]) + TILE_BITS'(group_sum[7]);
  end

  // stage 6: pass cost
  logic cost_clk;

  cwe_clock_gate u_cost_gate (
    .clk        (clk),
    .enable     (tile_cost_valid),
    .test_enable(scan_en),
    .gated_clk  (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    if (cost_empty) begin
      cost <= SLICE_COST_BITS'(tile_cost);
    end else begin
      cost <= cost + SLICE_COST_BITS'(tile_cost);
    end
  end

endmodule
