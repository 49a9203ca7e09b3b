// Bank states, pass sequencing and group-of-16 pairing
//
// Pairs go into the banks in turn, so the bank being loaded and the bank
// being processed each follow a one-bit pointer. A bank is full from its
// last write until the last pass two read of it. Processing runs pass one,
// waits for the index, then runs pass two, and a pair tagged quads = 4 takes
// the pair after it, in the other bank, as its second quadrant.
module slice_ctrl
  import cwe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                ingress_holding,
  input  logic [PRED_BITS-QUADS_LSB-1:0]      ingress_tag,
  output logic                                beat_ready,

  input  logic                                word_valid,
  output logic                                write_bank,
  output logic [$clog2(BEATS_PER_BLOCK)-1:0]  write_addr,

  output logic                                read_enable,
  output logic                                read_bank,
  output logic [$clog2(BEATS_PER_BLOCK)-1:0]  read_addr,
  output logic                                read_last,
  output logic [1:0]                          read_row,
  output logic                                pass_one_read,
  output logic                                pass_two_read,
  input  logic                                pass_two_active,

  output logic                                sum_two,
  output logic [PRED_BITS-QUADS_LSB-1:0]      sum_tag,
  output logic                                awaiting_weight,
  input  logic                                weight_valid,
  input  logic                                cost_valid,
  input  logic                                cost_ready,
  output logic                                busy
);

  localparam int ADDR_BITS = $clog2(BEATS_PER_BLOCK);
  localparam int TAG_BITS = PRED_BITS - QUADS_LSB;
  localparam logic [QUADS_BITS-1:0] PAIRED_QUADS = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    PASS_ONE,
    AWAIT_WEIGHT,
    WEIGHT_HELD,
    PASS_TWO
  } state_t;

  state_t                 state;
  state_t                 state_next;
  logic                   load_bank;
  logic [1:0]             full;
  logic [TAG_BITS-1:0]    tag_0;
  logic [TAG_BITS-1:0]    tag_1;
  logic                   last_write;
  logic                   process_bank;
  logic                   half;
  logic                   two;
  logic [ADDR_BITS-1:0]   read_count;
  logic                   bank_end;
  logic                   pass_end;
  logic                   cost_free;
  logic                   start_tag_paired;

  // loading
  assign last_write = word_valid & (write_addr == '1);
  assign write_bank = load_bank;

  // The load bank turns only at the end of a pair's last write, so the next
  // beat is held off in that cycle to avoid checking the old bank.
  assign beat_ready = ~full[load_bank] & ~last_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      load_bank <= 1'b0;
    end else if (word_valid) begin
      write_addr <= write_addr + 1'b1;
      if (last_write) begin
        load_bank <= ~load_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && write_addr == '0) begin
      if (load_bank) begin
        tag_1 <= ingress_tag;
      end else begin
        tag_0 <= ingress_tag;
      end
    end
  end

  // bank full flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (last_write && load_bank == 1'(bank)) begin
          full[bank] <= 1'b1;
        end else if (pass_two_read && bank_end && read_bank == 1'(bank)) begin
          full[bank] <= 1'b0;
        end
      end
    end
  end

  // reads
  assign read_bank = process_bank ^ half;
  assign read_enable = (state == PASS_ONE || state == PASS_TWO) && full[read_bank];
  assign pass_one_read = read_enable && state == PASS_ONE;
  assign pass_two_read = read_enable && state == PASS_TWO;
  assign bank_end = read_count == '1;
  assign pass_end = bank_end & (half | ~two);
  assign read_last = pass_end;
  assign read_row = read_count[1:0];

  // Pass two reads word 16t + 4k + c with the row k counting fastest
  assign read_addr = (state == PASS_TWO)
                   ? {read_count[6:4], read_count[1:0], read_count[3:2]}
                   : read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      half <= 1'b0;
    end else if (read_enable) begin
      read_count <= read_count + 1'b1;
      if (bank_end) begin
        half <= ~pass_end;
      end
    end
  end

  // pass sequencing
  //
  // Pass two starts only when the cost register will be free, so a stalled
  // result side holds the weight and the banks rather than losing a cost.
  assign cost_free = ~cost_valid | cost_ready;
  assign start_tag_paired = (process_bank ? tag_1[QUADS_BITS-1:0] : tag_0[QUADS_BITS-1:0]) == PAIRED_QUADS;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (full[process_bank]) begin
          state_next = PASS_ONE;
        end
      end
      PASS_ONE: begin
        if (read_enable && pass_end) begin
          state_next = AWAIT_WEIGHT;
        end
      end
      AWAIT_WEIGHT: begin
        if (weight_valid) begin
          state_next = cost_free ? PASS_TWO : WEIGHT_HELD;
        end
      end
      WEIGHT_HELD: begin
        if (cost_free) begin
          state_next = PASS_TWO;
        end
      end
      PASS_TWO: begin
        if (read_enable && pass_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      process_bank <= 1'b0;
      two <= 1'b0;
    end else begin
      state <= state_next;
      if (state == IDLE && full[process_bank]) begin
        two <= start_tag_paired;
      end
      if (pass_two_read && pass_end && !two) begin
        process_bank <= ~process_bank;
      end
    end
  end

  // link side
  assign sum_two = two;
  assign sum_tag = process_bank ? tag_1 : tag_0;
  assign awaiting_weight = state == AWAIT_WEIGHT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= ingress_holding | word_valid | (|full) | (state != IDLE)
            | pass_two_active | (cost_valid & ~cost_ready);
    end
  end

  // invariants
  full_bank_not_loaded: assert property (@(posedge clk) disable iff (!rst_n)
    last_write |-> !full[load_bank]);

  pass_two_reads_full_banks: assert property (@(posedge clk) disable iff (!rst_n)
    state == PASS_TWO |-> full[read_bank]);

  pass_two_starts_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (state_next == PASS_TWO && state != PASS_TWO) |-> !pass_two_active);

endmodule
