// Two banks of three SRAMs, one residual word per beat, and the read register
module pingpong_buffer
  import cwe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                write_enable,
  input  logic                                write_bank,
  input  logic [$clog2(BEATS_PER_BLOCK)-1:0]  write_addr,
  input  logic [WORD_BITS-1:0]                write_word,

  input  logic                                read_enable,
  input  logic                                read_bank,
  input  logic [$clog2(BEATS_PER_BLOCK)-1:0]  read_addr,
  output logic [LANES*2*RESIDUAL_BITS-1:0]    read_word
);

  localparam int ADDR_BITS = $clog2(BEATS_PER_BLOCK);
  localparam int DATA_BITS = LANES * 2 * RESIDUAL_BITS;
  localparam int RAM_BITS = 64;

  logic                   access_0;
  logic                   access_1;
  logic                   write_0;
  logic                   write_1;
  logic [ADDR_BITS-1:0]   addr_0;
  logic [ADDR_BITS-1:0]   addr_1;
  logic [WORD_BITS-1:0]   data_0;
  logic [WORD_BITS-1:0]   data_1;
  logic                   read_pending;
  logic                   read_bank_q;
  logic                   read_clk;

  // bank select
  assign write_0 = write_enable & ~write_bank;
  assign write_1 = write_enable & write_bank;
  assign access_0 = write_0 | (read_enable & ~read_bank);
  assign access_1 = write_1 | (read_enable & read_bank);
  assign addr_0 = write_0 ? write_addr : read_addr;
  assign addr_1 = write_1 ? write_addr : read_addr;

  // bank 0
  cwe_sram_128x64 u_bank0_ram0 (
    .clk    (clk),
    .scan_en(scan_en),
    .access (access_0),
    .write  (write_0),
    .addr   (addr_0),
    .wdata  (write_word[0 +: RAM_BITS]),
    .rdata  (data_0[0 +: RAM_BITS])
  );

  cwe_sram_128x64 u_bank0_ram1 (
    .clk    (clk),
    .scan_en(scan_en),
    .access (access_0),
    .write  (write_0),
    .addr   (addr_0),
    .wdata  (write_word[RAM_BITS +: RAM_BITS]),
    .rdata  (data_0[RAM_BITS +: RAM_BITS])
  );

  cwe_sram_128x64 u_bank0_ram2 (
    .clk    (clk),
    .scan_en(scan_en),
    .access (access_0),
    .write  (write_0),
    .addr   (addr_0),
    .wdata  (write_word[2*RAM_BITS +: RAM_BITS]),
    .rdata  (data_0[2*RAM_BITS +: RAM_BITS])
  );

  // bank 1
  cwe_sram_128x64 u_bank1_ram0 (
    .clk    (clk),
    .scan_en(scan_en),
    .access (access_1),
    .write  (write_1),
    .addr   (addr_1),
    .wdata  (write_word[0 +: RAM_BITS]),
    .rdata  (data_1[0 +: RAM_BITS])
  );

  cwe_sram_128x64 u_bank1_ram1 (
    .clk    (clk),
    .scan_en(scan_en),
    .access (access_1),
    .write  (write_1),
    .addr   (addr_1),
    .wdata  (write_word[RAM_BITS +: RAM_BITS]),
    .rdata  (data_1[RAM_BITS +: RAM_BITS])
  );

  cwe_sram_128x64 u_bank1_ram2 (
    .clk    (clk),
    .scan_en(scan_en),
    .access (access_1),
    .write  (write_1),
    .addr   (addr_1),
    .wdata  (write_word[2*RAM_BITS +: RAM_BITS]),
    .rdata  (data_1[2*RAM_BITS +: RAM_BITS])
  );

  // read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_q <= read_bank;
    end
  end

  // The SRAM has a typical timing view only, so its read data goes straight
  // into a register and no arithmetic sits behind the macro.
  cwe_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_bank_q ? data_1[DATA_BITS-1:0] : data_0[DATA_BITS-1:0];
  end

  read_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable && read_bank == write_bank));

endmodule
