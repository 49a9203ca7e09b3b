// Reset from unknown state: no control output of cwe_top is X after both resets
`timescale 1ps/1ps
module reset_x_tb;
  import cwe_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 64;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic [SLICES-1:0]              pred_valid = '0;
  logic [SLICES-1:0]              pred_ready;
  logic [PRED_BITS-1:0]           pred_data = '0;
  logic                           res_valid;
  logic                           res_ready = 1'b1;
  logic [RES_BITS-1:0]            res_data;
  logic [RECON_BITS-1:0]          recon_in = '0;
  logic [RECON_BITS-1:0]          recon_out;
  logic                           awvalid = 1'b0;
  logic                           awready;
  logic [AXI_ADDR_BITS-1:0]       awaddr = '0;
  logic                           wvalid = 1'b0;
  logic                           wready;
  logic [AXI_DATA_BITS-1:0]       wdata = '0;
  logic [3:0]                     wstrb = '0;
  logic                           bvalid;
  logic                           bready = 1'b1;
  logic [1:0]                     bresp;
  logic                           arvalid = 1'b0;
  logic                           arready;
  logic [AXI_ADDR_BITS-1:0]       araddr = '0;
  logic                           rvalid;
  logic                           rready = 1'b1;
  logic [AXI_DATA_BITS-1:0]       rdata;
  logic [1:0]                     rresp;
  logic                           scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]         scan_in = '0;
  logic [SCAN_CHAINS-1:0]         scan_out;

  int unsigned errors = 0;
  int unsigned samples = 0;
  int unsigned responses = 0;
  bit watching = 1'b0;

  // clk at 1 GHz, axi_clk rising on every other clk edge
  always #500 clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  cwe_top dut (
    .clk, .rst_n, .axi_clk, .axi_rst_n,
    .pred0_valid(pred_valid[0]), .pred0_ready(pred_ready[0]), .pred0_data(pred_data),
    .pred1_valid(pred_valid[1]), .pred1_ready(pred_ready[1]), .pred1_data(pred_data),
    .pred2_valid(pred_valid[2]), .pred2_ready(pred_ready[2]), .pred2_data(pred_data),
    .pred3_valid(pred_valid[3]), .pred3_ready(pred_ready[3]), .pred3_data(pred_data),
    .pred4_valid(pred_valid[4]), .pred4_ready(pred_ready[4]), .pred4_data(pred_data),
    .pred5_valid(pred_valid[5]), .pred5_ready(pred_ready[5]), .pred5_data(pred_data),
    .pred6_valid(pred_valid[6]), .pred6_ready(pred_ready[6]), .pred6_data(pred_data),
    .pred7_valid(pred_valid[7]), .pred7_ready(pred_ready[7]), .pred7_data(pred_data),
    .res_valid, .res_ready, .res_data,
    .recon_in, .recon_out,
    .s_axi_awvalid(awvalid), .s_axi_awready(awready), .s_axi_awaddr(awaddr),
    .s_axi_wvalid(wvalid), .s_axi_wready(wready), .s_axi_wdata(wdata), .s_axi_wstrb(wstrb),
    .s_axi_bvalid(bvalid), .s_axi_bready(bready), .s_axi_bresp(bresp),
    .s_axi_arvalid(arvalid), .s_axi_arready(arready), .s_axi_araddr(araddr),
    .s_axi_rvalid(rvalid), .s_axi_rready(rready), .s_axi_rdata(rdata), .s_axi_rresp(rresp),
    .scan_en, .scan_in, .scan_out
  );

  function automatic void report_x(string name);
    if (errors < 20) $display("X at %0t ps: %s", $time, name);
    errors = errors + 1;
  endfunction

  // Sample half a cycle after each clk edge, once the outputs have settled.
  always @(negedge clk) if (watching) begin
    samples++;
    if ($isunknown(pred_ready)) report_x("pred_ready[7:0]");
    if ($isunknown(res_valid)) report_x("res_valid");
    if ($isunknown(awready)) report_x("s_axi_awready");
    if ($isunknown(wready)) report_x("s_axi_wready");
    if ($isunknown(bvalid)) report_x("s_axi_bvalid");
    if ($isunknown(arready)) report_x("s_axi_arready");
    if ($isunknown(rvalid)) report_x("s_axi_rvalid");
    if (bvalid === 1'b1) begin
      responses++;
      if ($isunknown(bresp)) report_x("s_axi_bresp");
    end
    if (rvalid === 1'b1) begin
      responses++;
      if ($isunknown(rresp)) report_x("s_axi_rresp");
    end
  end

  task automatic axi_cycles(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  // one write and one read, to see bresp and rresp with their valids high
  task automatic axi_write(logic [AXI_ADDR_BITS-1:0] address, logic [AXI_DATA_BITS-1:0] data);
    @(posedge axi_clk);
    awvalid <= 1'b1;
    wvalid <= 1'b1;
    awaddr <= address;
    wdata <= data;
    wstrb <= 4'hF;
    do @(posedge axi_clk); while (awready !== 1'b1);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    do @(posedge axi_clk); while (bvalid !== 1'b1);
  endtask

  task automatic axi_read(logic [AXI_ADDR_BITS-1:0] address);
    @(posedge axi_clk);
    arvalid <= 1'b1;
    araddr <= address;
    do @(posedge axi_clk); while (arready !== 1'b1);
    arvalid <= 1'b0;
    do @(posedge axi_clk); while (rvalid !== 1'b1);
  endtask

  // The design's assertions wait for the reset stages to fill, because an
  // unknown reset does not disable them and they would fire on the X start.
  initial begin
    $assertoff(0, dut);
    repeat (3) @(posedge clk);
    $asserton(0, dut);
  end

  // Both resets start together and each lasts exactly its minimum length.
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        axi_rst_n <= 1'b1;
      end
    join
    watching = 1'b1;

    repeat (WATCH_CYCLES) @(posedge clk);
    fork
      begin
        repeat (400) @(posedge clk);
        $display("reset-x: no AXI response within 400 cycles");
        errors++;
      end
      begin
        axi_write(12'h010, 32'h0000_1234);
        axi_read(12'h000);
        axi_read(12'h7F0);
      end
    join_any
    disable fork;
    axi_cycles(8);

    if (responses == 0) begin
      $display("reset-x: no response was seen, so bresp and rresp went unchecked");
      errors++;
    end
    if (errors == 0) begin
      $display("reset-x: PASS, %0d samples, %0d with a response, no unknown control output", samples, responses);
    end else begin
      $display("reset-x: FAIL, %0d faults in %0d samples", errors, samples);
      $error("reset-x failed");
    end
    $finish;
  end

endmodule
