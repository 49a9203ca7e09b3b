// Register block: AXI4-Lite slave, shadow and active register sets, commit
//
// Software writes the shadow set on the AXI-domain clock and starts a commit
// through CONTROL, a four-phase handshake of commit_pending (AXI side) and
// commit_done (core side). The core side holds the evaluator's grants, waits
// for its pipeline to empty, copies the whole shadow set into the active set
// in one clk cycle and only then lets the evaluator grant again. Both clocks
// come from one source, so the handshake needs no synchronizer. A commit that
// is pending when the core reset ends is answered without a copy, because
// the AXI side may not have been reset yet and then holds an arbitrary set.
module cwe_axi_regs
  import cwe_pkg::*;
(
  input  logic                                            axi_clock,
  input  logic                                            axi_reset_n,
  input  logic                                            clk,
  input  logic                                            rst_n,
  input  logic                                            scan_enable,

  input  logic                                            s_axi_awvalid,
  output logic                                            s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]                        s_axi_awaddr,
  input  logic                                            s_axi_wvalid,
  output logic                                            s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]                        s_axi_wdata,
  input  logic [3:0]                                      s_axi_wstrb,
  output logic                                            s_axi_bvalid,
  input  logic                                            s_axi_bready,
  output logic [1:0]                                      s_axi_bresp,
  input  logic                                            s_axi_arvalid,
  output logic                                            s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]                        s_axi_araddr,
  output logic                                            s_axi_rvalid,
  input  logic                                            s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]                        s_axi_rdata,
  output logic [1:0]                                      s_axi_rresp,

  input  logic [SLICES-1:0]                               slice_busy,
  input  logic                                            evaluator_empty,
  output logic                                            hold,

  output logic [LAMBDA_BITS-1:0]                          lambda,
  output logic [INDICES-1:0]                              index_enable,
  output logic [INDICES-1:0][WEIGHT_BITS-1:0]             weights,
  output logic [CONTEXTS-1:0][INDICES-1:0][RATE_BITS-1:0] rates
);

  localparam int BYTES = AXI_DATA_BITS / 8;
  localparam int RATE_WORDS = CONTEXTS * INDICES / BYTES;
  localparam int SET_WORDS = 4 + RATE_WORDS;
  localparam int LAMBDA_WORD = 0;
  localparam int ENABLE_WORD = 1;
  localparam int WEIGHTS_WORD = 2;
  localparam int RATES_WORD = 4;

  // register map
  localparam logic [AXI_ADDR_BITS-1:0] ID_ADDR = 12'h000;
  localparam logic [AXI_ADDR_BITS-1:0] CONTROL_ADDR = 12'h004;
  localparam logic [AXI_ADDR_BITS-1:0] STATUS_ADDR = 12'h008;
  localparam logic [AXI_ADDR_BITS-1:0] LAMBDA_ADDR = 12'h010;
  localparam logic [AXI_ADDR_BITS-1:0] RATES_ADDR = 12'h100;
  localparam logic [AXI_ADDR_BITS-1:0] ACTIVE_ADDR = 12'h800;

  localparam logic [AXI_DATA_BITS-1:0] BLOCK_ID = 32'h4357_4531;
  localparam logic [AXI_DATA_BITS-1:0] WEIGHTS_LO_RESET = 32'h0806_0402;
  localparam logic [AXI_DATA_BITS-1:0] WEIGHTS_HI_RESET = 32'h100E_0C0A;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef struct packed {
    logic [LAMBDA_BITS-1:0]                     lambda;
    logic [INDICES-1:1]                         index_enable;
    logic [INDICES-1:0][WEIGHT_BITS-1:0]        weights;
    logic [CONTEXTS*INDICES-1:0][RATE_BITS-1:0] rates;
  } register_set_t;

  typedef logic [SET_WORDS-1:0][AXI_DATA_BITS-1:0] set_words_t;

  // reset values: LAMBDA 0, every index enabled, the default weights, rates 0
  function automatic register_set_t reset_set();
    register_set_t set;
    set.lambda = '0;
    set.index_enable = '1;
    for (int b = 0; b < BYTES; b++) begin
      set.weights[b] = WEIGHTS_LO_RESET[8 * b +: WEIGHT_BITS];
      set.weights[BYTES + b] = WEIGHTS_HI_RESET[8 * b +: WEIGHT_BITS];
    end
    set.rates = '0;
    return set;
  endfunction

  localparam register_set_t RESET_SET = reset_set();

  // a set as software sees it, one word a register
  function automatic set_words_t words_of(register_set_t set);
    set_words_t words;
    words = '0;
    words[LAMBDA_WORD][LAMBDA_BITS-1:0] = set.lambda;
    words[ENABLE_WORD][INDICES-1:0] = {set.index_enable, 1'b1};
    for (int i = 0; i < INDICES; i++) begin
      words[WEIGHTS_WORD + i / BYTES][8 * (i % BYTES) +: WEIGHT_BITS] = set.weights[i];
    end
    for (int r = 0; r < CONTEXTS * INDICES; r++) begin
      words[RATES_WORD + r / BYTES][8 * (r % BYTES) +: RATE_BITS] = set.rates[r];
    end
    return words;
  endfunction

  register_set_t                   shadow;
  register_set_t                   active;
  logic                            commit_pending;
  logic                            commit_done;
  logic                            commit_stale;
  logic                            copy;
  logic                            active_clock;
  logic [SLICES-1:0]               busy;

  logic                            write_ready;
  logic                            write_take;
  logic [AXI_ADDR_BITS-1:0]        write_addr;
  logic [AXI_ADDR_BITS-1:0]        write_offset;
  logic                            write_low_set;
  logic                            write_rates;
  logic                            write_to_set;
  logic [5:0]                      write_word;
  logic                            write_control;
  logic                            weight_too_big;
  logic                            write_ok;
  logic                            write_set_seen;
  logic [5:0]                      write_word_seen;
  logic [BYTES-1:0]                write_strobe_seen;
  logic                            write_ok_seen;
  logic                            commit_seen;
  logic [SET_WORDS-1:0][BYTES-1:0] byte_write;
  logic                            shadow_reset;

  logic                            read_ready;
  logic                            read_take;
  logic [AXI_ADDR_BITS-1:0]        read_addr;
  logic [AXI_ADDR_BITS-1:0]        read_offset;
  logic                            read_active;
  logic                            read_low_set;
  logic                            read_rates;
  logic [5:0]                      read_word;
  logic                            read_set_seen;
  logic                            read_active_seen;
  logic [5:0]                      read_word_seen;
  logic                            read_id_seen;
  logic                            read_status_seen;
  logic                            read_ok_seen;
  logic                            read_from_set;
  logic [AXI_DATA_BITS-1:0]        read_value;
  set_words_t                      shadow_words;
  set_words_t                      active_words;

  // write channel: awready and wready rise together, once both valids are up
  assign write_take = write_ready && s_axi_awvalid && s_axi_wvalid;
  // Set registers: LAMBDA to WEIGHTS_HI are set words 0 to 3 and the rates
  // follow from word 4.
  assign write_addr = s_axi_awaddr & ~AXI_ADDR_BITS'(3);
  assign write_offset = write_addr & ~ACTIVE_ADDR;
  assign write_low_set = (write_offset & ~AXI_ADDR_BITS'(4 * RATES_WORD - 1)) == LAMBDA_ADDR;
  assign write_rates = (write_offset & ~AXI_ADDR_BITS'(4 * RATE_WORDS - 1)) == RATES_ADDR;
  assign write_to_set = write_addr == write_offset && (write_low_set || write_rates);
  assign write_word = write_rates ? 6'(write_offset[AXI_ADDR_BITS-2:2]) - 6'(RATES_ADDR >> 2) + 6'(RATES_WORD)
                                  : 6'(write_offset[AXI_ADDR_BITS-2:2]) - 6'(LAMBDA_ADDR >> 2);
  assign write_control = write_addr == CONTROL_ADDR;

  // a written weight above 16 refuses the whole write
  always_comb begin
    weight_too_big = 1'b0;
    for (int b = 0; b < BYTES; b++) begin
      if (s_axi_wstrb[b] && s_axi_wdata[8 * b +: 8] > 8'(MAX_WEIGHT)) begin
        weight_too_big = 1'b1;
      end
    end
    weight_too_big &= write_to_set && write_word[5:1] == 5'(WEIGHTS_WORD / 2);
  end

  assign write_ok = (write_to_set && !weight_too_big) || write_control;

  // The address and data stay put while awvalid and wvalid wait for their
  // readies, so we decode them a cycle ahead of the handshake and keep the
  // input ports off the clock gate enables.
  always_ff @(posedge axi_clock) begin
    if (!write_ready) begin
      write_set_seen <= write_to_set && !weight_too_big;
      write_word_seen <= write_word;
      write_strobe_seen <= s_axi_wstrb;
      write_ok_seen <= write_ok;
      commit_seen <= write_control && s_axi_wstrb[0] && s_axi_wdata[0];
    end
  end

  always_ff @(posedge axi_clock) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= !write_ready && !s_axi_bvalid && !commit_pending && !commit_done
                     && s_axi_awvalid && s_axi_wvalid;
      if (write_take) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clock) begin
    if (write_take) begin
      s_axi_bresp <= write_ok_seen ? OKAY : SLVERR;
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // shadow set, one clock gate for each byte of each register
  assign shadow_reset = !axi_reset_n;

  always_comb begin
    for (int w = 0; w < SET_WORDS; w++) begin
      byte_write[w] = (write_take && write_set_seen && write_word_seen == 6'(w)) ? write_strobe_seen : '0;
    end
  end

  for (genvar b = 0; b < LAMBDA_BITS / 8; b++) begin : g_lambda
    logic byte_clock;

    cwe_clock_gate u_gate (
      .clk        (axi_clock),
      .enable     (shadow_reset || byte_write[LAMBDA_WORD][b]),
      .test_enable(scan_enable),
      .gated_clk  (byte_clock)
    );

    logic [7:0] value;

    always_ff @(posedge byte_clock) begin
      value <= shadow_reset ? RESET_SET.lambda[8 * b +: 8] : s_axi_wdata[8 * b +: 8];
    end

    assign shadow.lambda[8 * b +: 8] = value;
  end

  logic                enable_clock;
  logic [INDICES-1:1]  enable_value;

  cwe_clock_gate u_enable_gate (
    .clk        (axi_clock),
    .enable     (shadow_reset || byte_write[ENABLE_WORD][0]),
    .test_enable(scan_enable),
    .gated_clk  (enable_clock)
  );

  always_ff @(posedge enable_clock) begin
    enable_value <= shadow_reset ? RESET_SET.index_enable : s_axi_wdata[INDICES-1:1];
  end

  assign shadow.index_enable = enable_value;

  for (genvar i = 0; i < INDICES; i++) begin : g_weight
    logic byte_clock;

    cwe_clock_gate u_gate (
      .clk        (axi_clock),
      .enable     (shadow_reset || byte_write[WEIGHTS_WORD + i / BYTES][i % BYTES]),
      .test_enable(scan_enable),
      .gated_clk  (byte_clock)
    );

    logic [WEIGHT_BITS-1:0] value;

    always_ff @(posedge byte_clock) begin
      value <= shadow_reset ? RESET_SET.weights[i] : s_axi_wdata[8 * (i % BYTES) +: WEIGHT_BITS];
    end

    assign shadow.weights[i] = value;
  end

  for (genvar r = 0; r < CONTEXTS * INDICES; r++) begin : g_rate
    logic byte_clock;

    cwe_clock_gate u_gate (
      .clk        (axi_clock),
      .enable     (shadow_reset || byte_write[RATES_WORD + r / BYTES][r % BYTES]),
      .test_enable(scan_enable),
      .gated_clk  (byte_clock)
    );

    logic [RATE_BITS-1:0] value;

    always_ff @(posedge byte_clock) begin
      value <= shadow_reset ? RESET_SET.rates[r] : s_axi_wdata[8 * (r % BYTES) +: RATE_BITS];
    end

    assign shadow.rates[r] = value;
  end

  // commit, AXI side
  always_ff @(posedge axi_clock) begin
    if (!axi_reset_n) begin
      commit_pending <= 1'b0;
    end else if (commit_done) begin
      commit_pending <= 1'b0;
    end else if (write_take && commit_seen) begin
      commit_pending <= 1'b1;
    end
  end

  // Commit, core side. Every request seen from the core reset until the
  // first cycle without one is stale: it is cancelled, answered with
  // commit_done and no copy.
  assign copy = commit_pending && !commit_done && !commit_stale && evaluator_empty;
  assign hold = commit_pending || commit_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_stale <= 1'b1;
    end else if (!commit_pending) begin
      commit_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
    end else if (copy || (commit_pending && commit_stale)) begin
      commit_done <= 1'b1;
    end else if (!commit_pending) begin
      commit_done <= 1'b0;
    end
  end

  // active set
  cwe_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (!rst_n || copy),
    .test_enable(scan_enable),
    .gated_clk  (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active <= rst_n ? shadow : RESET_SET;
  end

  assign lambda = active.lambda;
  assign index_enable = {active.index_enable, 1'b1};
  assign weights = active.weights;
  assign rates = active.rates;

  // slice busy, registered at the top side of the link
  always_ff @(posedge clk) begin
    busy <= slice_busy;
  end

  // read channel
  assign read_take = read_ready && s_axi_arvalid;
  assign read_addr = s_axi_araddr & ~AXI_ADDR_BITS'(3);
  assign read_offset = read_addr & ~ACTIVE_ADDR;
  assign read_active = read_addr != read_offset;
  assign read_low_set = (read_offset & ~AXI_ADDR_BITS'(4 * RATES_WORD - 1)) == LAMBDA_ADDR;
  assign read_rates = (read_offset & ~AXI_ADDR_BITS'(4 * RATE_WORDS - 1)) == RATES_ADDR;
  assign read_from_set = read_low_set || read_rates;
  assign read_word = read_rates ? 6'(read_offset[AXI_ADDR_BITS-2:2]) - 6'(RATES_ADDR >> 2) + 6'(RATES_WORD)
                                : 6'(read_offset[AXI_ADDR_BITS-2:2]) - 6'(LAMBDA_ADDR >> 2);
  assign shadow_words = words_of(shadow);
  assign active_words = words_of(active);

  // read decode, a cycle ahead of the handshake as for writes
  always_ff @(posedge axi_clock) begin
    if (!read_ready) begin
      read_set_seen <= read_from_set;
      read_active_seen <= read_active;
      read_word_seen <= read_word;
      read_id_seen <= read_addr == ID_ADDR;
      read_status_seen <= read_addr == STATUS_ADDR;
      read_ok_seen <= read_from_set || read_addr == ID_ADDR || read_addr == STATUS_ADDR
                      || read_addr == CONTROL_ADDR;
    end
  end

  always_comb begin
    read_value = '0;
    if (read_set_seen) begin
      for (int w = 0; w < SET_WORDS; w++) begin
        if (read_word_seen == 6'(w)) begin
          read_value = read_active_seen ? active_words[w] : shadow_words[w];
        end
      end
    end else if (read_id_seen) begin
      read_value = BLOCK_ID;
    end else if (read_status_seen) begin
      read_value[0] = commit_pending && !commit_done;
      read_value[8 +: SLICES] = busy;
    end
  end

  always_ff @(posedge axi_clock) begin
    if (!axi_reset_n) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= !read_ready && !s_axi_rvalid && s_axi_arvalid;
      if (read_take) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clock) begin
    if (read_take) begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_ok_seen ? OKAY : SLVERR;
    end
  end

  assign s_axi_arready = read_ready;

endmodule
