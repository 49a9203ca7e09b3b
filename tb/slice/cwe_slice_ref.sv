// Reference arithmetic and stimulus of the slice testbench
package cwe_slice_ref;
  import cwe_pkg::*;

  localparam int SIDE = 32;
  localparam int SAMPLES = SIDE * SIDE;
  localparam int TAG_BITS = PRED_BITS - QUADS_LSB;
  localparam int MAX_QUADS = 4;
  localparam int SAMPLE_MAX = (1 << SAMPLE_BITS) - 1;

  typedef struct {
    longint s00;
    longint s11;
    longint s01;
  } sums_t;

  function automatic int rnd(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int clip(int value);
    return value < 0 ? 0 : value > SAMPLE_MAX ? SAMPLE_MAX : value;
  endfunction

  function automatic int taken_quads(int quads);
    return quads <= MAX_QUADS ? quads : 0;
  endfunction

  function automatic sums_t add_sums(sums_t a, sums_t b);
    sums_t total;
    total.s00 = a.s00 + b.s00;
    total.s11 = a.s11 + b.s11;
    total.s01 = a.s01 + b.s01;
    return total;
  endfunction

  function automatic sums_t no_sums();
    sums_t zero;
    zero.s00 = 0;
    zero.s11 = 0;
    zero.s01 = 0;
    return zero;
  endfunction

  // 256 times the squared error of the unrounded blend at weight w
  function automatic longint d256(int w, sums_t s);
    longint a = s.s00 - 2 * s.s01 + s.s11;
    longint b = s.s01 - s.s11;
    return longint'(w) * w * a + 32 * longint'(w) * b + 256 * s.s11;
  endfunction

  // evaluator register set
  class regset;
    int lambda;
    logic [INDICES-1:0] enable;
    int weight [INDICES];
    int rate [CONTEXTS][INDICES];

    function new();
      lambda = 0;
      enable = '1;
      for (int i = 0; i < INDICES; i++) weight[i] = 2 * (i + 1);
      for (int c = 0; c < CONTEXTS; c++)
        for (int i = 0; i < INDICES; i++) rate[c][i] = 0;
    endfunction

    function void randomize_all();
      int pick = rnd(0, 3);
      lambda = pick == 0 ? 0 : pick == 1 ? rnd(0, 255) : pick == 2 ? rnd(0, 65535) : rnd(0, (1 << LAMBDA_BITS) - 1);
      enable = INDICES'($urandom);
      for (int i = 0; i < INDICES; i++) weight[i] = rnd(0, MAX_WEIGHT);
      if (rnd(0, 1) == 1) weight[rnd(1, INDICES - 1)] = weight[0];
      for (int c = 0; c < CONTEXTS; c++)
        for (int i = 0; i < INDICES; i++) rate[c][i] = rnd(0, 255);
    endfunction

    // lowest cost, and of equal costs the lowest index
    function int choose(sums_t s, int ctx);
      int best = 0;
      longint best_cost = d256(weight[0], s) + longint'(lambda) * rate[ctx][0];
      for (int i = 1; i < INDICES; i++) begin
        longint cost;
        if (!enable[i]) continue;
        cost = d256(weight[i], s) + longint'(lambda) * rate[ctx][i];
        if (cost < best_cost) begin
          best = i;
          best_cost = cost;
        end
      end
      return best;
    endfunction
  endclass

  // one 32x32 candidate pair, with the tag field of every beat
  class slice_pair;
    int src [SAMPLES];
    int pred0 [SAMPLES];
    int pred1 [SAMPLES];
    logic [TAG_BITS-1:0] tag [BEATS_PER_BLOCK];

    function new();
      for (int b = 0; b < BEATS_PER_BLOCK; b++) tag[b] = TAG_BITS'({$urandom, $urandom});
    endfunction

    function void fill(int kind);
      int base = rnd(100, 900);
      int slope_x = rnd(-6, 6);
      int slope_y = rnd(-6, 6);
      int bias0 = rnd(0, 80);
      int bias1 = rnd(0, 80);
      int noise = rnd(0, 30);
      int corners [SAMPLES / 16];
      foreach (corners[j]) corners[j] = rnd(0, 5);
      for (int i = 0; i < SAMPLES; i++) begin
        int x = i % SIDE;
        int y = i / SIDE;
        int corner = corners[(y / 4) * (SIDE / 4) + x / 4];
        case (kind)
          // textured block with two biased predictions
          1: begin
            src[i] = clip(base + slope_x * x + slope_y * y + rnd(-20, 20));
            pred0[i] = clip(src[i] + bias0 + rnd(-noise, noise));
            pred1[i] = clip(src[i] - bias1 + rnd(-noise, noise));
          end
          // every sample at a rail
          2: begin
            src[i] = rnd(0, 1) * SAMPLE_MAX;
            pred0[i] = rnd(0, 1) * SAMPLE_MAX;
            pred1[i] = rnd(0, 1) * SAMPLE_MAX;
          end
          // 4x4 blocks of opposed or equal full-scale residuals
          3: begin
            case (corner)
              0: begin src[i] = SAMPLE_MAX; pred0[i] = 0; pred1[i] = SAMPLE_MAX; end
              1: begin src[i] = 0; pred0[i] = SAMPLE_MAX; pred1[i] = 0; end
              2: begin src[i] = SAMPLE_MAX; pred0[i] = 0; pred1[i] = 0; end
              3: begin src[i] = 0; pred0[i] = SAMPLE_MAX; pred1[i] = SAMPLE_MAX; end
              4: begin src[i] = SAMPLE_MAX; pred0[i] = SAMPLE_MAX; pred1[i] = 0; end
              default: begin src[i] = 0; pred0[i] = 0; pred1[i] = SAMPLE_MAX; end
            endcase
          end
          // random source, both predictions near it
          4: begin
            src[i] = rnd(0, SAMPLE_MAX);
            pred0[i] = clip(src[i] + rnd(-60, 60));
            pred1[i] = clip(src[i] + rnd(-60, 60));
          end
          // flat block
          5: begin
            src[i] = base;
            pred0[i] = bias0 * 12;
            pred1[i] = bias1 * 12;
          end
          default: begin
            src[i] = rnd(0, SAMPLE_MAX);
            pred0[i] = rnd(0, SAMPLE_MAX);
            pred1[i] = rnd(0, SAMPLE_MAX);
          end
        endcase
      end
    endfunction

    function void constant(int s, int p0, int p1);
      for (int i = 0; i < SAMPLES; i++) begin
        src[i] = s;
        pred0[i] = p0;
        pred1[i] = p1;
      end
    endfunction

    // beat b holds row b / 4, columns 8 (b % 4) to 8 (b % 4) + 7
    function logic [PRED_BITS-1:0] beat(int b);
      logic [PRED_BITS-1:0] word = '0;
      int first = (b / 4) * SIDE + (b % 4) * LANES;
      for (int k = 0; k < LANES; k++) begin
        word[SRC_LSB + SAMPLE_BITS * k +: SAMPLE_BITS] = SAMPLE_BITS'(src[first + k]);
        word[PRED0_LSB + SAMPLE_BITS * k +: SAMPLE_BITS] = SAMPLE_BITS'(pred0[first + k]);
        word[PRED1_LSB + SAMPLE_BITS * k +: SAMPLE_BITS] = SAMPLE_BITS'(pred1[first + k]);
      end
      word[QUADS_LSB +: TAG_BITS] = tag[b];
      return word;
    endfunction

    function void load_beat(int b, logic [PRED_BITS-1:0] word);
      int first = (b / 4) * SIDE + (b % 4) * LANES;
      for (int k = 0; k < LANES; k++) begin
        src[first + k] = int'(word[SRC_LSB + SAMPLE_BITS * k +: SAMPLE_BITS]);
        pred0[first + k] = int'(word[PRED0_LSB + SAMPLE_BITS * k +: SAMPLE_BITS]);
        pred1[first + k] = int'(word[PRED1_LSB + SAMPLE_BITS * k +: SAMPLE_BITS]);
      end
      tag[b] = word[QUADS_LSB +: TAG_BITS];
    endfunction

    function sums_t sums();
      sums_t total = no_sums();
      for (int i = 0; i < SAMPLES; i++) begin
        longint r0 = src[i] - pred0[i];
        longint r1 = src[i] - pred1[i];
        total.s00 += r0 * r0;
        total.s11 += r1 * r1;
        total.s01 += r0 * r1;
      end
      return total;
    endfunction

    // Hadamard cost of the residual against the rounded blend at weight w
    function int cost(int w);
      int blended [SAMPLES];
      int total = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        int r0 = src[i] - pred0[i];
        int r1 = src[i] - pred1[i];
        blended[i] = (w * r0 + (MAX_WEIGHT - w) * r1 + 7) >>> 4;
      end
      for (int top = 0; top < SIDE; top += 4)
        for (int left = 0; left < SIDE; left += 4) begin
          int rows [4][4];
          for (int r = 0; r < 4; r++) begin
            int a = blended[(top + r) * SIDE + left];
            int b = blended[(top + r) * SIDE + left + 1];
            int c = blended[(top + r) * SIDE + left + 2];
            int d = blended[(top + r) * SIDE + left + 3];
            rows[r][0] = a + b + c + d;
            rows[r][1] = a - b + c - d;
            rows[r][2] = a + b - c - d;
            rows[r][3] = a - b - c + d;
          end
          for (int k = 0; k < 4; k++) begin
            int a = rows[0][k];
            int b = rows[1][k];
            int c = rows[2][k];
            int d = rows[3][k];
            int column [4];
            column[0] = a + b + c + d;
            column[1] = a - b + c - d;
            column[2] = a + b - c - d;
            column[3] = a - b - c + d;
            foreach (column[j]) total += column[j] < 0 ? -column[j] : column[j];
          end
        end
      return total;
    endfunction
  endclass

  // What one slice takes of a pair or group: one quadrant, or two for a
  // group of 16, with the sums of the group's quadrants on other slices.
  class slice_job;
    int id;
    int quads;
    int ctx;
    slice_pair quadrant[$];
    sums_t others;
    regset set;
    int model_index = -1;
    int model_weight = -1;
    int model_cost = -1;
    int hold_second = 0;

    int sent_quadrants = 0;
    int index = -1;
    int weight = -1;

    function new(int id_value, int quads_value, int ctx_value);
      id = id_value;
      quads = quads_value;
      ctx = ctx_value;
      others = no_sums();
      set = new();
    endfunction

    function logic [TAG_BITS-1:0] tag0();
      return {ID_BITS'(id), CTX_BITS'(ctx), QUADS_BITS'(quads)};
    endfunction

    function bit two();
      return taken_quads(quads) == MAX_QUADS;
    endfunction

    function int pairs();
      return two() ? 2 : 1;
    endfunction

    function sums_t own_sums();
      sums_t total = no_sums();
      foreach (quadrant[q]) total = add_sums(total, quadrant[q].sums());
      return total;
    endfunction

    function int own_cost(int w);
      int total = 0;
      foreach (quadrant[q]) total += quadrant[q].cost(w);
      return total;
    endfunction

    function logic [SUMREQ_BITS-1:0] sum_word();
      sums_t s = own_sums();
      logic [SUMREQ_BITS-1:0] word = '0;
      word[SUMREQ_S00_LSB +: SUM_BITS] = SUM_BITS'(s.s00);
      word[SUMREQ_S11_LSB +: SUM_BITS] = SUM_BITS'(s.s11);
      word[SUMREQ_S01_LSB +: SUM_BITS] = SUM_BITS'(s.s01);
      word[SUMREQ_TWO_LSB] = two();
      word[SUMREQ_QUADS_LSB +: QUADS_BITS] = QUADS_BITS'(taken_quads(quads));
      word[SUMREQ_CTX_LSB +: CTX_BITS] = CTX_BITS'(ctx);
      word[SUMREQ_ID_LSB +: ID_BITS] = ID_BITS'(id);
      return word;
    endfunction

    function logic [COSTREQ_BITS-1:0] cost_word();
      logic [COSTREQ_BITS-1:0] word = '0;
      word[COSTREQ_COST_LSB +: SLICE_COST_BITS] = SLICE_COST_BITS'(own_cost(weight));
      word[COSTREQ_TWO_LSB] = two();
      word[COSTREQ_QUADS_LSB +: QUADS_BITS] = QUADS_BITS'(taken_quads(quads));
      word[COSTREQ_ID_LSB +: ID_BITS] = ID_BITS'(id);
      word[COSTREQ_INDEX_LSB +: INDEX_BITS] = INDEX_BITS'(index);
      word[COSTREQ_WEIGHT_LSB +: WEIGHT_BITS] = WEIGHT_BITS'(weight);
      return word;
    endfunction
  endclass

endpackage
