// Reference arithmetic, register sets and stimulus of the top-level testbench
package cwe_tb_ref;
  import cwe_pkg::*;

  function automatic int isqrt(int value);
    int root = 0;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  localparam int SAMPLES = BEATS_PER_BLOCK * LANES;
  localparam int SIDE = isqrt(SAMPLES);
  localparam int BEATS_PER_ROW = SIDE / LANES;
  localparam int SAMPLE_MAX = (1 << SAMPLE_BITS) - 1;
  localparam int WEIGHT_SHIFT = $clog2(MAX_WEIGHT);
  localparam int TAG_BITS = PRED_BITS - QUADS_LSB;
  localparam int MAX_QUADS = 4;
  localparam logic [15:0] WORST_SIGNS = 16'h0356;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h4357_4531;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_LAMBDA = 12'h010;
  localparam logic [11:0] A_ENABLE = 12'h014;
  localparam logic [11:0] A_WEIGHTS_LO = 12'h018;
  localparam logic [11:0] A_WEIGHTS_HI = 12'h01C;
  localparam logic [11:0] A_RATES = 12'h100;
  localparam logic [11:0] A_ACTIVE = 12'h800;
  localparam logic [11:0] A_SET_LAST = A_RATES + 12'(8 * CONTEXTS) - 12'd4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic int rnd(int low, int high);
    return low + int'($urandom_range(32'(high - low)));
  endfunction

  function automatic int clip(int value);
    return value < 0 ? 0 : (value > SAMPLE_MAX ? SAMPLE_MAX : value);
  endfunction

  function automatic int taken_quads(int quads);
    return quads <= MAX_QUADS ? quads : 0;
  endfunction

  function automatic bit is_set_address(logic [11:0] address);
    return (address >= A_LAMBDA && address <= A_WEIGHTS_HI) ||
           (address >= A_RATES && address <= A_SET_LAST);
  endfunction

  function automatic logic [31:0] byte_word(int b0, int b1, int b2, int b3);
    return {8'(b3), 8'(b2), 8'(b1), 8'(b0)};
  endfunction

  // one register set, shadow or active

  class regset;
    int lambda;
    int enable;
    int weights[INDICES];
    int rates[CONTEXTS][INDICES];

    function new();
      lambda = 0;
      enable = 8'hFF;
      for (int i = 0; i < INDICES; i++) weights[i] = 2 * (i + 1);
      foreach (rates[c, i]) rates[c][i] = 0;
    endfunction

    function regset copy();
      regset other = new();
      other.lambda = lambda;
      other.enable = enable;
      other.weights = weights;
      other.rates = rates;
      return other;
    endfunction

    function void randomize_all();
      case ($urandom_range(3))
        0: lambda = 0;
        1: lambda = int'($urandom_range(255));
        2: lambda = int'($urandom_range(65535));
        default: lambda = int'($urandom_range((1 << LAMBDA_BITS) - 1));
      endcase
      enable = int'($urandom_range(255) | $urandom_range(255));
      for (int i = 0; i < INDICES; i++) weights[i] = int'($urandom_range(MAX_WEIGHT));
      foreach (rates[c, i]) rates[c][i] = int'($urandom_range(255));
      // equal weights, and often equal rates too, so that costs tie
      for (int copies = rnd(0, 3); copies > 0; copies--) begin
        int from = rnd(0, INDICES - 2);
        int to = rnd(from + 1, INDICES - 1);
        weights[to] = weights[from];
        if ($urandom_range(1) == 1) for (int c = 0; c < CONTEXTS; c++) rates[c][to] = rates[c][from];
      end
    endfunction

    function bit same(regset other);
      if (lambda != other.lambda || (enable | 1) != (other.enable | 1)) return 1'b0;
      for (int i = 0; i < INDICES; i++) if (weights[i] != other.weights[i]) return 1'b0;
      foreach (rates[c, i]) if (rates[c][i] != other.rates[c][i]) return 1'b0;
      return 1'b1;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      int ctx, base;
      case (address)
        A_LAMBDA: return 32'(lambda);
        A_ENABLE: return 32'(enable | 1);
        A_WEIGHTS_LO: return byte_word(weights[0], weights[1], weights[2], weights[3]);
        A_WEIGHTS_HI: return byte_word(weights[4], weights[5], weights[6], weights[7]);
        default: begin
          ctx = int'(address - A_RATES) / 8;
          base = address[2] ? 4 : 0;
          return byte_word(rates[ctx][base], rates[ctx][base + 1], rates[ctx][base + 2], rates[ctx][base + 3]);
        end
      endcase
    endfunction

    // Returns 1 when the write is refused, and then changes nothing.
    function bit write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int ctx, base;
      case (address)
        A_LAMBDA:
          for (int b = 0; b < 3; b++)
            if (strobe[b]) lambda = (lambda & ~(255 << (8 * b))) | (int'(data[8*b +: 8]) << (8 * b));
        A_ENABLE:
          if (strobe[0]) enable = int'(data[7:0]);
        A_WEIGHTS_LO, A_WEIGHTS_HI: begin
          for (int b = 0; b < 4; b++) if (strobe[b] && data[8*b +: 8] > MAX_WEIGHT) return 1'b1;
          base = address == A_WEIGHTS_HI ? 4 : 0;
          for (int b = 0; b < 4; b++) if (strobe[b]) weights[base + b] = int'(data[8*b +: 8]);
        end
        default: begin
          ctx = int'(address - A_RATES) / 8;
          base = address[2] ? 4 : 0;
          for (int b = 0; b < 4; b++) if (strobe[b]) rates[ctx][base + b] = int'(data[8*b +: 8]);
        end
      endcase
      return 1'b0;
    endfunction
  endclass

  // distortion and choice

  function automatic longint d256(longint s00, longint s11, longint s01, int weight);
    longint a = s00 - 2 * s01 + s11;
    longint b = s01 - s11;
    longint w = longint'(weight);
    return w * w * a + 2 * MAX_WEIGHT * w * b + MAX_WEIGHT * MAX_WEIGHT * s11;
  endfunction

  function automatic int choose(longint s00, longint s11, longint s01, regset set, int ctx);
    longint best = 0, cost;
    int index = 0;
    for (int i = 0; i < INDICES; i++) begin
      if (i != 0 && set.enable[i] == 1'b0) continue;
      cost = d256(s00, s11, s01, set.weights[i]) + longint'(set.lambda) * longint'(set.rates[ctx][i]);
      if (i == 0 || cost < best) begin
        best = cost;
        index = i;
      end
    end
    return index;
  endfunction

  // one 32x32 pair

  class cwe_pair;
    int src[SAMPLES];
    int pred0[SAMPLES];
    int pred1[SAMPLES];
    longint s00, s11, s01;
    int costs[MAX_WEIGHT + 1];
    logic [TAG_BITS-1:0] tag0;
    bit tag_given;
    int port;
    int sent;
    longint first_cycle;
    longint last_cycle;
    cwe_pair after[$];

    function new();
      tag0 = '0;
      tag_given = 1'b0;
      port = 0;
      sent = 0;
      first_cycle = -1;
      last_cycle = -1;
    endfunction

    function void finish();
      longint r0, r1;
      s00 = 0;
      s11 = 0;
      s01 = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        r0 = longint'(src[i] - pred0[i]);
        r1 = longint'(src[i] - pred1[i]);
        s00 += r0 * r0;
        s11 += r1 * r1;
        s01 += r0 * r1;
      end
      for (int w = 0; w <= MAX_WEIGHT; w++) costs[w] = -1;
    endfunction

    function int cost(int weight);
      int x[4][4], row[4][4], total;
      if (weight < 0 || weight > MAX_WEIGHT) return -1;
      if (costs[weight] >= 0) return costs[weight];
      total = 0;
      for (int top = 0; top < SIDE; top += 4) begin
        for (int left = 0; left < SIDE; left += 4) begin
          for (int r = 0; r < 4; r++) begin
            for (int c = 0; c < 4; c++) begin
              int i = (top + r) * SIDE + left + c;
              x[r][c] = (weight * (src[i] - pred0[i]) + (MAX_WEIGHT - weight) * (src[i] - pred1[i])
                         + MAX_WEIGHT / 2 - 1) >>> WEIGHT_SHIFT;
            end
            row[r][0] = x[r][0] + x[r][1] + x[r][2] + x[r][3];
            row[r][1] = x[r][0] - x[r][1] + x[r][2] - x[r][3];
            row[r][2] = x[r][0] + x[r][1] - x[r][2] - x[r][3];
            row[r][3] = x[r][0] - x[r][1] - x[r][2] + x[r][3];
          end
          for (int c = 0; c < 4; c++) begin
            total += magnitude(row[0][c] + row[1][c] + row[2][c] + row[3][c]);
            total += magnitude(row[0][c] - row[1][c] + row[2][c] - row[3][c]);
            total += magnitude(row[0][c] + row[1][c] - row[2][c] - row[3][c]);
            total += magnitude(row[0][c] - row[1][c] - row[2][c] + row[3][c]);
          end
        end
      end
      costs[weight] = total;
      return total;
    endfunction

    static function int magnitude(int value);
      return value < 0 ? -value : value;
    endfunction

    function logic [PRED_BITS-1:0] beat(int number, logic [TAG_BITS-1:0] tag);
      logic [PRED_BITS-1:0] word = '0;
      int base = (number / BEATS_PER_ROW) * SIDE + (number % BEATS_PER_ROW) * LANES;
      for (int k = 0; k < LANES; k++) begin
        word[SRC_LSB + SAMPLE_BITS * k +: SAMPLE_BITS] = SAMPLE_BITS'(src[base + k]);
        word[PRED0_LSB + SAMPLE_BITS * k +: SAMPLE_BITS] = SAMPLE_BITS'(pred0[base + k]);
        word[PRED1_LSB + SAMPLE_BITS * k +: SAMPLE_BITS] = SAMPLE_BITS'(pred1[base + k]);
      end
      word[QUADS_LSB +: TAG_BITS] = tag;
      return word;
    endfunction

    function void load_beat(int number, logic [PRED_BITS-1:0] word);
      int base = (number / BEATS_PER_ROW) * SIDE + (number % BEATS_PER_ROW) * LANES;
      for (int k = 0; k < LANES; k++) begin
        src[base + k] = int'(word[SRC_LSB + SAMPLE_BITS * k +: SAMPLE_BITS]);
        pred0[base + k] = int'(word[PRED0_LSB + SAMPLE_BITS * k +: SAMPLE_BITS]);
        pred1[base + k] = int'(word[PRED1_LSB + SAMPLE_BITS * k +: SAMPLE_BITS]);
      end
    endfunction

    // stimulus kinds
    function void fill(int kind);
      int base, slope_x, slope_y, bias0, bias1, noise, flip;
      case (kind)
        0: begin
          base = rnd(100, 900);
          slope_x = rnd(-6, 6);
          slope_y = rnd(-6, 6);
          bias0 = rnd(0, 90);
          bias1 = rnd(0, 90);
          noise = rnd(0, 3) == 0 ? 0 : rnd(1, 40);
          for (int i = 0; i < SAMPLES; i++) begin
            src[i] = clip(base + slope_x * (i % SIDE) + slope_y * (i / SIDE) + rnd(-25, 25));
            pred0[i] = clip(src[i] + bias0 + rnd(-noise, noise));
            pred1[i] = clip(src[i] - bias1 + rnd(-noise, noise));
          end
        end
        1: for (int i = 0; i < SAMPLES; i++) begin
          src[i] = rnd(0, SAMPLE_MAX);
          pred0[i] = rnd(0, SAMPLE_MAX);
          pred1[i] = rnd(0, SAMPLE_MAX);
        end
        2: for (int i = 0; i < SAMPLES; i++) begin
          src[i] = rnd(0, 1) * SAMPLE_MAX;
          pred0[i] = rnd(0, 1) * SAMPLE_MAX;
          pred1[i] = rnd(0, 1) * SAMPLE_MAX;
        end
        3: begin
          base = rnd(0, SAMPLE_MAX);
          bias0 = rnd(0, SAMPLE_MAX);
          bias1 = rnd(0, SAMPLE_MAX);
          for (int i = 0; i < SAMPLES; i++) begin
            src[i] = base;
            pred0[i] = bias0;
            pred1[i] = bias1;
          end
        end
        4: for (int i = 0; i < SAMPLES; i++) begin
          src[i] = rnd(0, SAMPLE_MAX);
          pred0[i] = clip(src[i] + rnd(-60, 60));
          pred1[i] = pred0[i];
        end
        default: begin
          // largest residuals, in a sign pattern that reaches the block cost bound
          flip = rnd(0, 1);
          noise = rnd(0, 1);
          for (int i = 0; i < SAMPLES; i++) begin
            src[i] = (WORST_SIGNS[4 * ((i / SIDE) % 4) + (i % SIDE) % 4] ^ flip[0]) ? SAMPLE_MAX : 0;
            pred0[i] = SAMPLE_MAX - src[i];
            pred1[i] = (noise == 0 || rnd(0, 1) == 0) ? pred0[i] : src[i];
          end
        end
      endcase
      finish();
    endfunction

    // one sample from its two residuals, with a random source that keeps
    // both predictions in range
    function void set_residuals(int i, int r0, int r1);
      int low = r0 > r1 ? r0 : r1;
      int high = SAMPLE_MAX + (r0 < r1 ? r0 : r1);
      src[i] = rnd(low < 0 ? 0 : low, high > SAMPLE_MAX ? SAMPLE_MAX : high);
      pred0[i] = src[i] - r0;
      pred1[i] = src[i] - r1;
    endfunction

    // Residuals whose distortion is exactly the same at weight_a and weight_b.
    // With d = r0 - r1 and sigma = weight_a + weight_b, D256(b) - D256(a) is
    // (b - a) times the sum of d (sigma d + 32 r1), so each sample with d != 0
    // is matched by one with -d and r1 + sigma d / 16, whose term cancels it.
    // The match is the next sample, or with a partner the same sample of the
    // partner, and then only the two pairs together are balanced.
    function void fill_balanced(int weight_a, int weight_b, cwe_pair partner = null);
      int sigma = weight_a + weight_b;
      int step = MAX_WEIGHT;
      int scale, r1, d, r1_next;
      cwe_pair other = partner == null ? this : partner;
      int stride = partner == null ? 2 : 1;
      int offset = partner == null ? 1 : 0;
      while (step > 1 && (sigma * (step / 2)) % MAX_WEIGHT == 0) step /= 2;
      case (rnd(0, 2))
        0: scale = 15;
        1: scale = 90;
        default: scale = 255;
      endcase
      scale = scale < step ? step : scale;
      for (int i = 0; i < SAMPLES; i += stride) begin
        r1 = rnd(-scale, scale);
        d = rnd(0, 4) == 0 ? 0 : step * rnd(-scale / step, scale / step);
        r1_next = d == 0 ? rnd(-scale, scale) : r1 + sigma * d / MAX_WEIGHT;
        set_residuals(i, r1 + d, r1);
        other.set_residuals(i + offset, r1_next - d, r1_next);
      end
      finish();
      if (partner != null) partner.finish();
    endfunction
  endclass

  // one pair or one group, as one result

  class cwe_job;
    int id;
    int quads_sent;
    int quads;
    int ctx;
    cwe_pair quadrant[$];
    int slice_of[$];
    int set_lo;
    bit has_expect;
    logic [RES_BITS-1:0] expect_word;
    logic [RES_BITS-1:0] seen;
    longint done_cycle;

    function new(int id_value, int quads_value, int ctx_value);
      id = id_value;
      quads_sent = quads_value;
      quads = taken_quads(quads_value);
      ctx = ctx_value;
      set_lo = 0;
      has_expect = 1'b0;
      expect_word = '0;
      seen = '0;
      done_cycle = -1;
    endfunction

    function int pairs();
      return 1 << quads;
    endfunction

    function logic [TAG_BITS-1:0] tag();
      logic [TAG_BITS-1:0] word = '0;
      word[0 +: QUADS_BITS] = QUADS_BITS'(quads_sent);
      word[CTX_LSB - QUADS_LSB +: CTX_BITS] = CTX_BITS'(ctx);
      word[ID_LSB - QUADS_LSB +: ID_BITS] = ID_BITS'(id);
      return word;
    endfunction

    function int cost(int weight);
      int total = 0;
      foreach (quadrant[q]) total += quadrant[q].cost(weight);
      return total;
    endfunction

    function bit all_sent();
      foreach (quadrant[q]) if (quadrant[q].sent < BEATS_PER_BLOCK) return 1'b0;
      return 1'b1;
    endfunction

    // the result under one register set
    function logic [RES_BITS-1:0] result(regset set);
      logic [RES_BITS-1:0] word = '0;
      longint s00 = 0, s11 = 0, s01 = 0;
      int index, weight;
      foreach (quadrant[q]) begin
        s00 += quadrant[q].s00;
        s11 += quadrant[q].s11;
        s01 += quadrant[q].s01;
      end
      index = choose(s00, s11, s01, set, ctx);
      weight = set.weights[index];
      word[RES_COST_LSB +: COST_BITS] = COST_BITS'(cost(weight));
      word[RES_WEIGHT_LSB +: WEIGHT_BITS] = WEIGHT_BITS'(weight);
      word[RES_INDEX_LSB +: INDEX_BITS] = INDEX_BITS'(index);
      word[RES_ID_LSB +: ID_BITS] = ID_BITS'(id);
      word[RES_QUADS_LSB +: QUADS_BITS] = QUADS_BITS'(quads);
      return word;
    endfunction
  endclass

  // one AXI4-Lite transfer

  class axi_txn;
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    logic [1:0] resp;
    logic [1:0] expect_resp;
    logic [31:0] expect_mask;
    logic [31:0] expect_values[$];
    int status_commit;
    bit aw_done;
    bit w_done;
    bit taken;
    bit done;
    bit aborted;
    bit checked;
    longint take_cycle;
    longint done_cycle;

    function new(bit is_write, logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
      write = is_write;
      addr = address;
      data = value;
      strb = strobe;
      resp = '0;
      expect_resp = '0;
      expect_mask = '1;
      status_commit = -1;
      aw_done = 1'b0;
      w_done = 1'b0;
      taken = 1'b0;
      done = 1'b0;
      aborted = 1'b0;
      checked = 1'b1;
      take_cycle = -1;
      done_cycle = -1;
    endfunction
  endclass

endpackage
