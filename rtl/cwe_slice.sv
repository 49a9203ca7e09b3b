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

  localparam int ADDR_BITS = $clog2(BEATS_PER_BLOCK);
  localparam int TAG_BITS = PRED_BITS - QUADS_LSB;
  localparam int DATA_BITS = LANES * 2 * RESIDUAL_BITS;

  logic                       beat_valid;
  logic                       beat_ready;
  logic                       beat_take;
  logic [QUADS_LSB-1:0]       beat_data;
  logic [TAG_BITS-1:0]        ingress_tag;
  logic                       ingress_holding;
  logic                       word_valid;
  logic [WORD_BITS-1:0]       word;
  logic                       write_bank;
  logic [ADDR_BITS-1:0]       write_addr;
  logic                       read_enable;
  logic                       read_bank;
  logic [ADDR_BITS-1:0]       read_addr;
  logic                       read_last;
  logic [1:0]                 read_row;
  logic [DATA_BITS-1:0]       read_word;
  logic                       pass_one_read;
  logic                       pass_two_read;
  logic                       sums_valid;
  logic [SUM_BITS-1:0]        s00;
  logic [SUM_BITS-1:0]        s11;
  logic [SUM_BITS-1:0]        s01;
  logic                       pass_cost_valid;
  logic [SLICE_COST_BITS-1:0] pass_cost;
  logic                       pass_two_active;
  logic                       sum_two;
  logic [TAG_BITS-1:0]        sum_tag;
  logic                       awaiting_weight;
  logic                       weight_valid;
  logic [WEIGHT_BITS-1:0]     weight;

  assign beat_take = beat_valid & beat_ready;

  slice_ingress u_ingress (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data (pred_data),
    .beat_valid(beat_valid),
    .beat_take (beat_take),
    .beat_data (beat_data),
    .tag       (ingress_tag),
    .holding   (ingress_holding)
  );

  residual_former u_residual (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .beat_take (beat_take),
    .beat_data (beat_data),
    .word_valid(word_valid),
    .word      (word)
  );

  pingpong_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_enable(word_valid),
    .write_bank  (write_bank),
    .write_addr  (write_addr),
    .write_word  (word),
    .read_enable (read_enable),
    .read_bank   (read_bank),
    .read_addr   (read_addr),
    .read_word   (read_word)
  );

  pass_one u_pass_one (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_enable(pass_one_read),
    .read_last  (read_last),
    .read_word  (read_word),
    .sums_valid (sums_valid),
    .s00        (s00),
    .s11        (s11),
    .s01        (s01)
  );

  pass_two u_pass_two (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_enable(pass_two_read),
    .read_row   (read_row),
    .read_last  (read_last),
    .read_word  (read_word),
    .weight     (weight),
    .cost_valid (pass_cost_valid),
    .cost       (pass_cost),
    .active     (pass_two_active)
  );

  slice_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_holding(ingress_holding),
    .ingress_tag    (ingress_tag),
    .beat_ready     (beat_ready),
    .word_valid     (word_valid),
    .write_bank     (write_bank),
    .write_addr     (write_addr),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_addr      (read_addr),
    .read_last      (read_last),
    .read_row       (read_row),
    .pass_one_read  (pass_one_read),
    .pass_two_read  (pass_two_read),
    .pass_two_active(pass_two_active),
    .sum_two        (sum_two),
    .sum_tag        (sum_tag),
    .awaiting_weight(awaiting_weight),
    .weight_valid   (weight_valid),
    .cost_valid     (cost_valid),
    .cost_ready     (cost_ready),
    .busy           (busy)
  );

  slice_link u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sums_valid     (sums_valid),
    .s00            (s00),
    .s11            (s11),
    .s01            (s01),
    .sum_two        (sum_two),
    .sum_tag        (sum_tag),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .awaiting_weight(awaiting_weight),
    .wt_valid       (wt_valid),
    .wt_index       (wt_index),
    .wt_weight      (wt_weight),
    .weight_valid   (weight_valid),
    .weight         (weight),
    .pass_cost_valid(pass_cost_valid),
    .pass_cost      (pass_cost),
    .cost_valid     (cost_valid),
    .cost_ready     (cost_ready),
    .cost_data      (cost_data)
  );

  // Chains are stitched in layout
  assign scan_out = '0;

endmodule
