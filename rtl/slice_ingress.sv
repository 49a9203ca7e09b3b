// Prediction port: registered skid buffer, beat count and tag capture
module slice_ingress
  import cwe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            pred_valid,
  output logic                            pred_ready,
  input  logic [PRED_BITS-1:0]            pred_data,

  output logic                            beat_valid,
  input  logic                            beat_take,
  output logic [QUADS_LSB-1:0]            beat_data,
  output logic [PRED_BITS-QUADS_LSB-1:0]  tag,
  output logic                            holding
);

  localparam int COUNT_BITS = $clog2(BEATS_PER_BLOCK);
  localparam logic [QUADS_BITS-1:0] MAX_QUADS = 3'd4;

  logic                   accept;
  logic                   out_free;
  logic                   out_load;
  logic                   skid_load;
  logic                   skid_valid;
  logic [QUADS_LSB-1:0]   skid_data;
  logic [COUNT_BITS-1:0]  beat_count;
  logic [QUADS_BITS-1:0]  quads_in;
  logic [QUADS_BITS-1:0]  quads_taken;
  logic                   out_clk;
  logic                   skid_clk;

  assign accept = pred_valid & pred_ready;
  assign out_free = ~beat_valid | beat_take;
  assign out_load = out_free & (skid_valid | accept);
  assign skid_load = accept & ~out_free;

  // valid flags and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      pred_ready <= 1'b0;
    end else begin
      if (out_free) begin
        beat_valid <= skid_valid | accept;
      end
      skid_valid <= ~out_free & (skid_valid | accept);
      pred_ready <= ~(~out_free & (skid_valid | accept));
    end
  end

  // output register
  cwe_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    beat_data <= skid_valid ? skid_data : pred_data[QUADS_LSB-1:0];
  end

  // skid register
  cwe_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pred_data[QUADS_LSB-1:0];
  end

  // beat count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // tag of beat 0
  assign quads_in = pred_data[QUADS_LSB +: QUADS_BITS];
  assign quads_taken = (quads_in > MAX_QUADS) ? '0 : quads_in;

  always_ff @(posedge clk) begin
    if (accept && beat_count == '0) begin
      tag <= {pred_data[PRED_BITS-1:CTX_LSB], quads_taken};
    end
  end

  assign holding = accept | beat_valid | skid_valid | (beat_count != '0);

  no_accept_when_full: assert property (@(posedge clk) disable iff (!rst_n)
    skid_valid |-> !pred_ready);

endmodule
