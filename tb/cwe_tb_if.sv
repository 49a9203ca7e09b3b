// Port bundle of cwe_top for the testbench classes
interface cwe_tb_if;
  import cwe_pkg::*;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  logic [SLICES-1:0] pred_valid;
  logic [SLICES-1:0] pred_ready;
  logic [PRED_BITS-1:0] pred_data [SLICES];

  logic res_valid;
  logic res_ready;
  logic [RES_BITS-1:0] res_data;

  logic [RECON_BITS-1:0] recon_in;
  logic [RECON_BITS-1:0] recon_out;

  logic awvalid;
  logic awready;
  logic [AXI_ADDR_BITS-1:0] awaddr;
  logic wvalid;
  logic wready;
  logic [AXI_DATA_BITS-1:0] wdata;
  logic [3:0] wstrb;
  logic bvalid;
  logic bready;
  logic [1:0] bresp;
  logic arvalid;
  logic arready;
  logic [AXI_ADDR_BITS-1:0] araddr;
  logic rvalid;
  logic rready;
  logic [AXI_DATA_BITS-1:0] rdata;
  logic [1:0] rresp;

  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
endinterface
