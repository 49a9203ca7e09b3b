// Antalya-CWE top: eight slices, the shared evaluator, result merge and registers
module cwe_top
  import cwe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_clk,
  input  logic                      axi_rst_n,

  input  logic                      pred0_valid,
  output logic                      pred0_ready,
  input  logic [PRED_BITS-1:0]      pred0_data,
  input  logic                      pred1_valid,
  output logic                      pred1_ready,
  input  logic [PRED_BITS-1:0]      pred1_data,
  input  logic                      pred2_valid,
  output logic                      pred2_ready,
  input  logic [PRED_BITS-1:0]      pred2_data,
  input  logic                      pred3_valid,
  output logic                      pred3_ready,
  input  logic [PRED_BITS-1:0]      pred3_data,
  input  logic                      pred4_valid,
  output logic                      pred4_ready,
  input  logic [PRED_BITS-1:0]      pred4_data,
  input  logic                      pred5_valid,
  output logic                      pred5_ready,
  input  logic [PRED_BITS-1:0]      pred5_data,
  input  logic                      pred6_valid,
  output logic                      pred6_ready,
  input  logic [PRED_BITS-1:0]      pred6_data,
  input  logic                      pred7_valid,
  output logic                      pred7_ready,
  input  logic [PRED_BITS-1:0]      pred7_data,

  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [RES_BITS-1:0]       res_data,

  input  logic [RECON_BITS-1:0]     recon_in,
  output logic [RECON_BITS-1:0]     recon_out,

  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]  s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]  s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]  s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]  s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  input  logic                      scan_en,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  localparam int GROUPS = SLICES / 2;

  logic [GROUPS-1:0]                    group_clock;
  logic                                 core_clock;
  logic                                 axi_clock;
  logic [SLICES:0]                      scan_enable;
  logic [SLICES:0]                      port_open;
  logic                                 axi_ports_quiet;
  logic [SLICES-1:0]                    slice_reset_n;
  logic                                 core_reset_n;
  logic                                 axi_reset_n;

  logic [SLICES-1:0]                    pred_valid;
  logic [SLICES-1:0]                    slice_ready;
  logic [SLICES-1:0]                    sum_valid;
  logic [SLICES-1:0][SUMREQ_BITS-1:0]   sum_data;
  logic [SLICES-1:0]                    wt_valid;
  logic [INDEX_BITS-1:0]                wt_index;
  logic [WEIGHT_BITS-1:0]               wt_weight;
  logic [SLICES-1:0]                    cost_valid;
  logic [SLICES-1:0]                    cost_ready;
  logic [SLICES-1:0][COSTREQ_BITS-1:0]  cost_data;
  logic [SLICES-1:0]                    slice_busy;
  logic [SLICES-1:0][SLICE_CHAINS-1:0]  slice_scan_out;

  logic                                 hold;
  logic                                 evaluator_empty;
  logic [LAMBDA_BITS-1:0]               lambda;
  logic [INDICES-1:0]                   index_enable;
  logic [INDICES-1:0][WEIGHT_BITS-1:0]  weights;
  logic [CONTEXTS-1:0][INDICES-1:0][RATE_BITS-1:0] rates;

  logic                                 result_valid;
  logic                                 axi_awready;
  logic                                 axi_wready;
  logic                                 axi_bvalid;
  logic                                 axi_arready;
  logic                                 axi_rvalid;

  // clocks and scan enable
  cwe_test_clocks u_test_clocks (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .group_clock     (group_clock),
    .axi_domain_clock(axi_clock),
    .scan_enable     (scan_enable),
    .port_open       (port_open),
    .axi_ports_quiet (axi_ports_quiet)
  );

  assign core_clock = group_clock[0];

  // resets
  cwe_reset_pipe u_reset_pipe (
    .clk          (core_clock),
    .rst_n        (rst_n),
    .axi_clock    (axi_clock),
    .axi_rst_n    (axi_rst_n),
    .slice_reset_n(slice_reset_n),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n)
  );

  // Prediction ports. The hold closes both sides of each handshake, so the
  // port and the slice always agree on what was taken.
  assign pred_valid = {pred7_valid, pred6_valid, pred5_valid, pred4_valid,
                       pred3_valid, pred2_valid, pred1_valid, pred0_valid} & port_open[SLICES-1:0];
  assign {pred7_ready, pred6_ready, pred5_ready, pred4_ready,
          pred3_ready, pred2_ready, pred1_ready, pred0_ready} = slice_ready & port_open[SLICES-1:0];

  // slices, group g clocking slices 2g and 2g + 1
  cwe_slice u_slice0 (
    .clk       (group_clock[0]),
    .rst_n     (slice_reset_n[0]),
    .pred_valid(pred_valid[0]),
    .pred_ready(slice_ready[0]),
    .pred_data (pred0_data),
    .sum_valid (sum_valid[0]),
    .sum_data  (sum_data[0]),
    .wt_valid  (wt_valid[0]),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid[0]),
    .cost_ready(cost_ready[0]),
    .cost_data (cost_data[0]),
    .busy      (slice_busy[0]),
    .scan_en   (scan_enable[0]),
    .scan_in   (scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[0])
  );

  cwe_slice u_slice1 (
    .clk       (group_clock[0]),
    .rst_n     (slice_reset_n[1]),
    .pred_valid(pred_valid[1]),
    .pred_ready(slice_ready[1]),
    .pred_data (pred1_data),
    .sum_valid (sum_valid[1]),
    .sum_data  (sum_data[1]),
    .wt_valid  (wt_valid[1]),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid[1]),
    .cost_ready(cost_ready[1]),
    .cost_data (cost_data[1]),
    .busy      (slice_busy[1]),
    .scan_en   (scan_enable[1]),
    .scan_in   (scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[1])
  );

  cwe_slice u_slice2 (
    .clk       (group_clock[1]),
    .rst_n     (slice_reset_n[2]),
    .pred_valid(pred_valid[2]),
    .pred_ready(slice_ready[2]),
    .pred_data (pred2_data),
    .sum_valid (sum_valid[2]),
    .sum_data  (sum_data[2]),
    .wt_valid  (wt_valid[2]),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid[2]),
    .cost_ready(cost_ready[2]),
    .cost_data (cost_data[2]),
    .busy      (slice_busy[2]),
    .scan_en   (scan_enable[2]),
    .scan_in   (scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[2])
  );

  cwe_slice u_slice3 (
    .clk       (group_clock[1]),
    .rst_n     (slice_reset_n[3]),
    .pred_valid(pred_valid[3]),
    .pred_ready(slice_ready[3]),
    .pred_data (pred3_data),
    .sum_valid (sum_valid[3]),
    .sum_data  (sum_data[3]),
    .wt_valid  (wt_valid[3]),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid[3]),
    .cost_ready(cost_ready[3]),
    .cost_data (cost_data[3]),
    .busy      (slice_busy[3]),
    .scan_en   (scan_enable[3]),
    .scan_in   (scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[3])
  );

  cwe_slice u_slice4 (
    .clk       (group_clock[2]),
    .rst_n     (slice_reset_n[4]),
    .pred_valid(pred_valid[4]),
    .pred_ready(slice_ready[4]),
    .pred_data (pred4_data),
    .sum_valid (sum_valid[4]),
    .sum_data  (sum_data[4]),
    .wt_valid  (wt_valid[4]),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid[4]),
    .cost_ready(cost_ready[4]),
    .cost_data (cost_data[4]),
    .busy      (slice_busy[4]),
    .scan_en   (scan_enable[4]),
    .scan_in   (scan_in[4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[4])
  );

  cwe_slice u_slice5 (
    .clk       (group_clock[2]),
    .rst_n     (slice_reset_n[5]),
    .pred_valid(pred_valid[5]),
    .pred_ready(slice_ready[5]),
    .pred_data (pred5_data),
    .sum_valid (sum_valid[5]),
    .sum_data  (sum_data[5]),
    .wt_valid  (wt_valid[5]),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid[5]),
    .cost_ready(cost_ready[5]),
    .cost_data (cost_data[5]),
    .busy      (slice_busy[5]),
    .scan_en   (scan_enable[5]),
    .scan_in   (scan_in[5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[5])
  );

  cwe_slice u_slice6 (
    .clk       (group_clock[3]),
    .rst_n     (slice_reset_n[6]),
    .pred_valid(pred_valid[6]),
    .pred_ready(slice_ready[6]),
    .pred_data (pred6_data),
    .sum_valid (sum_valid[6]),
    .sum_data  (sum_data[6]),
    .wt_valid  (wt_valid[6]),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid[6]),
    .cost_ready(cost_ready[6]),
    .cost_data (cost_data[6]),
    .busy      (slice_busy[6]),
    .scan_en   (scan_enable[6]),
    .scan_in   (scan_in[6 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[6])
  );

  cwe_slice u_slice7 (
    .clk       (group_clock[3]),
    .rst_n     (slice_reset_n[7]),
    .pred_valid(pred_valid[7]),
    .pred_ready(slice_ready[7]),
    .pred_data (pred7_data),
    .sum_valid (sum_valid[7]),
    .sum_data  (sum_data[7]),
    .wt_valid  (wt_valid[7]),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid[7]),
    .cost_ready(cost_ready[7]),
    .cost_data (cost_data[7]),
    .busy      (slice_busy[7]),
    .scan_en   (scan_enable[7]),
    .scan_in   (scan_in[7 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out  (slice_scan_out[7])
  );

  // The slices' chains connect straight to the scan ports. The top's own
  // chains are stitched in layout, so they read zero here.
  assign scan_out = {{TOP_CHAINS{1'b0}}, slice_scan_out};

  // evaluator
  cwe_evaluator u_evaluator (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_enable (scan_enable[SLICES]),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .wt_valid    (wt_valid),
    .wt_index    (wt_index),
    .wt_weight   (wt_weight),
    .hold        (hold),
    .empty       (evaluator_empty),
    .lambda      (lambda),
    .index_enable(index_enable),
    .weights     (weights),
    .rates       (rates)
  );

  // result port
  cwe_result_merge u_result_merge (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_enable(scan_enable[SLICES]),
    .cost_valid (cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .res_valid  (result_valid),
    .res_ready  (res_ready && port_open[SLICES]),
    .res_data   (res_data)
  );

  assign res_valid = result_valid && port_open[SLICES];

  // registers
  cwe_axi_regs u_axi_regs (
    .axi_clock      (axi_clock),
    .axi_reset_n    (axi_reset_n),
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_enable    (scan_enable[SLICES]),
    .s_axi_awvalid  (s_axi_awvalid && !axi_ports_quiet),
    .s_axi_awready  (axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid && !axi_ports_quiet),
    .s_axi_wready   (axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (axi_bvalid),
    .s_axi_bready   (s_axi_bready && !axi_ports_quiet),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid && !axi_ports_quiet),
    .s_axi_arready  (axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (axi_rvalid),
    .s_axi_rready   (s_axi_rready && !axi_ports_quiet),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .slice_busy     (slice_busy),
    .evaluator_empty(evaluator_empty),
    .hold           (hold),
    .lambda         (lambda),
    .index_enable   (index_enable),
    .weights        (weights),
    .rates          (rates)
  );

  // AXI ports, held on both sides of each handshake as the others
  assign s_axi_awready = axi_awready && !axi_ports_quiet;
  assign s_axi_wready = axi_wready && !axi_ports_quiet;
  assign s_axi_bvalid = axi_bvalid && !axi_ports_quiet;
  assign s_axi_arready = axi_arready && !axi_ports_quiet;
  assign s_axi_rvalid = axi_rvalid && !axi_ports_quiet;

  // reconstruction bus
  cwe_recon_pipe u_recon_pipe (
    .clk      (core_clock),
    .recon_in (recon_in),
    .recon_out(recon_out)
  );

  // The commit copies the active set only into an empty evaluator, so an
  // evaluation never sees two sets. The check rests in reset and in shift,
  // where the open clock gates load the set without a commit, and at the
  // first edge after shift, whose previous sample is a shift edge's. It uses
  // the rst_n port as well because the registered copies start unknown.
  active_set_stable: assert property (@(posedge core_clock) disable iff (!rst_n || !core_reset_n || scan_enable[SLICES])
    !evaluator_empty && !$past(scan_enable[SLICES]) |-> $stable({lambda, index_enable, weights, rates}));

endmodule
