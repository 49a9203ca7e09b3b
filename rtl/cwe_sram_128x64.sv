// 128x64 single-port SRAM behind its own clock gate
//
// The kit's view charges every clock edge, so the clock runs only on cycles
// with an access and never in shift. Reads return data one cycle after the
// access; a write leaves rdata as it was.
module cwe_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clk;
  logic clock_enable;

  assign clock_enable = access & ~scan_en;

  cwe_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(1'b0),
    .gated_clk  (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk    (ram_clk),
    .ce_in  (access),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
