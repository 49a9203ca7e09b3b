// Self-checking testbench of cwe_top, one run for each +test=NAME
`timescale 1ns / 1ps

module cwe_tb;
  import cwe_pkg::*;
  import cwe_tb_env::*;

  cwe_tb_if bus ();
  cwe_bench bench;
  real period_ns = 1.0;

  // The classes write the port bundle through a virtual interface, and the
  // design takes a copy a tenth of a period after each falling edge. Verilator
  // did not pass such writes on to the design's input ports when the bundle
  // was connected to them directly, so the copy is made here.
  logic rst_n_in;
  logic axi_rst_n_in;
  logic [SLICES-1:0] pred_valid_in;
  logic res_ready_in;
  logic [RECON_BITS-1:0] recon_in_in;
  logic awvalid_in;
  logic [AXI_ADDR_BITS-1:0] awaddr_in;
  logic wvalid_in;
  logic [AXI_DATA_BITS-1:0] wdata_in;
  logic [3:0] wstrb_in;
  logic bready_in;
  logic arvalid_in;
  logic [AXI_ADDR_BITS-1:0] araddr_in;
  logic rready_in;
  logic scan_en_in;
  logic [SCAN_CHAINS-1:0] scan_in_in;
  logic [PRED_BITS-1:0] pred_data_in [SLICES];

  task automatic copy_inputs();
    rst_n_in = bus.rst_n;
    axi_rst_n_in = bus.axi_rst_n;
    pred_valid_in = bus.pred_valid;
    res_ready_in = bus.res_ready;
    recon_in_in = bus.recon_in;
    awvalid_in = bus.awvalid;
    awaddr_in = bus.awaddr;
    wvalid_in = bus.wvalid;
    wdata_in = bus.wdata;
    wstrb_in = bus.wstrb;
    bready_in = bus.bready;
    arvalid_in = bus.arvalid;
    araddr_in = bus.araddr;
    rready_in = bus.rready;
    scan_en_in = bus.scan_en;
    scan_in_in = bus.scan_in;
    for (int s = 0; s < SLICES; s++) pred_data_in[s] = bus.pred_data[s];
  endtask

  cwe_top dut (
    .clk(bus.clk), .rst_n(rst_n_in), .axi_clk(bus.axi_clk), .axi_rst_n(axi_rst_n_in),
    .pred0_valid(pred_valid_in[0]), .pred0_ready(bus.pred_ready[0]), .pred0_data(pred_data_in[0]),
    .pred1_valid(pred_valid_in[1]), .pred1_ready(bus.pred_ready[1]), .pred1_data(pred_data_in[1]),
    .pred2_valid(pred_valid_in[2]), .pred2_ready(bus.pred_ready[2]), .pred2_data(pred_data_in[2]),
    .pred3_valid(pred_valid_in[3]), .pred3_ready(bus.pred_ready[3]), .pred3_data(pred_data_in[3]),
    .pred4_valid(pred_valid_in[4]), .pred4_ready(bus.pred_ready[4]), .pred4_data(pred_data_in[4]),
    .pred5_valid(pred_valid_in[5]), .pred5_ready(bus.pred_ready[5]), .pred5_data(pred_data_in[5]),
    .pred6_valid(pred_valid_in[6]), .pred6_ready(bus.pred_ready[6]), .pred6_data(pred_data_in[6]),
    .pred7_valid(pred_valid_in[7]), .pred7_ready(bus.pred_ready[7]), .pred7_data(pred_data_in[7]),
    .res_valid(bus.res_valid), .res_ready(res_ready_in), .res_data(bus.res_data),
    .recon_in(recon_in_in), .recon_out(bus.recon_out),
    .s_axi_awvalid(awvalid_in), .s_axi_awready(bus.awready), .s_axi_awaddr(awaddr_in),
    .s_axi_wvalid(wvalid_in), .s_axi_wready(bus.wready), .s_axi_wdata(wdata_in), .s_axi_wstrb(wstrb_in),
    .s_axi_bvalid(bus.bvalid), .s_axi_bready(bready_in), .s_axi_bresp(bus.bresp),
    .s_axi_arvalid(arvalid_in), .s_axi_arready(bus.arready), .s_axi_araddr(araddr_in),
    .s_axi_rvalid(bus.rvalid), .s_axi_rready(rready_in), .s_axi_rdata(bus.rdata), .s_axi_rresp(bus.rresp),
    .scan_en(scan_en_in), .scan_in(scan_in_in), .scan_out(bus.scan_out)
  );

  // axi_clk toggles on every rising core edge, so its rising edges are aligned
  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    bus.clk = 1'b0;
    bus.axi_clk = 1'b0;
    fork
      forever begin
        #(period_ns / 10.0);
        copy_inputs();
        @(negedge bus.clk);
      end
    join_none
    forever begin
      #(period_ns / 2.0);
      bus.clk = 1'b1;
      bus.axi_clk = ~bus.axi_clk;
      #(period_ns / 2.0);
      bus.clk = 1'b0;
    end
  end

  // The design's assertions judge its state, which means nothing before the
  // first reset has acted (unknown or random start), so they wait for it.
  initial begin
    $assertoff(0, dut);
    @(posedge bus.clk);
    while (bench == null || !bench.core_armed || !bench.axi_armed) @(posedge bus.clk);
    $asserton(0, dut);
  end

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    bench = new(bus, period_ns);
    bench.main();
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", bench.test_name, bench.errors);
      $error("bench failed");
    end
    $finish;
  end

  initial begin
    real limit_us;
    if (!$value$plusargs("timeout_us=%f", limit_us)) limit_us = 400.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: run not finished after %0.0f us", limit_us);
    $error("watchdog");
    $finish;
  end
endmodule
