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

  // BODY

endmodule
