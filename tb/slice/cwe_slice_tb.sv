// Self-checking testbench of one cwe_slice, one run for each +test=NAME
`timescale 1ns / 1ps

module cwe_slice_tb;
  import cwe_pkg::*;
  import cwe_slice_ref::*;

  localparam int PAIR_BUDGET = 2048 / LANES + 36;
  localparam int RESET_CYCLES = 16;
  localparam int TOP_TRIP = 8;
  localparam int TOP_TRIP_WAIT = 7;
  localparam int STALL_CYCLES = 400;
  localparam int SHIFT_CYCLES = 640;
  localparam int CHAIN_MAX = 300;
  localparam int WORKLOAD_PAIRS = 24;

  // job word of tests/cases/*.jobs.hex
  localparam int CASE_BEATS = 8192;
  localparam int CASE_JOBS = 64;
  localparam int JOB_BITS = 256;
  localparam int JOB_LAMBDA_LSB = 64;
  localparam int JOB_ENABLE_LSB = 88;
  localparam int JOB_WEIGHTS_LSB = 96;
  localparam int JOB_RATES_LSB = 160;
  localparam int JOB_PAIRS_LSB = 232;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pred_valid = 1'b0;
  logic pred_ready;
  logic [PRED_BITS-1:0] pred_data = '0;
  logic sum_valid;
  logic [SUMREQ_BITS-1:0] sum_data;
  logic wt_valid = 1'b0;
  logic [INDEX_BITS-1:0] wt_index = '0;
  logic [WEIGHT_BITS-1:0] wt_weight = '0;
  logic cost_valid;
  logic cost_ready = 1'b0;
  logic [COSTREQ_BITS-1:0] cost_data;
  logic busy;
  logic scan_en = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  logic [SLICE_CHAINS-1:0] scan_out;

  cwe_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data (pred_data),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .wt_valid  (wt_valid),
    .wt_index  (wt_index),
    .wt_weight (wt_weight),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data (cost_data),
    .busy      (busy),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real period_ns = 1.0;

  initial begin
    real requested;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // reporting

  string test_name = "";
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL %s t=%0.1f ns cycle %0d: %s", test_name, $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("note %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic string cost_text(logic [COSTREQ_BITS-1:0] word);
    return $sformatf("cost %0d two %0d quads %0d id %0d index %0d weight %0d",
                     word[COSTREQ_COST_LSB +: SLICE_COST_BITS], word[COSTREQ_TWO_LSB],
                     word[COSTREQ_QUADS_LSB +: QUADS_BITS], word[COSTREQ_ID_LSB +: ID_BITS],
                     word[COSTREQ_INDEX_LSB +: INDEX_BITS], word[COSTREQ_WEIGHT_LSB +: WEIGHT_BITS]);
  endfunction

  function automatic string sum_text(logic [SUMREQ_BITS-1:0] word);
    return $sformatf("s00 %0d s11 %0d s01 %0d two %0d quads %0d ctx %0d id %0d",
                     word[SUMREQ_S00_LSB +: SUM_BITS], word[SUMREQ_S11_LSB +: SUM_BITS],
                     $signed(word[SUMREQ_S01_LSB +: SUM_BITS]), word[SUMREQ_TWO_LSB],
                     word[SUMREQ_QUADS_LSB +: QUADS_BITS], word[SUMREQ_CTX_LSB +: CTX_BITS],
                     word[SUMREQ_ID_LSB +: ID_BITS]);
  endfunction

  // engine state: prediction port

  slice_job port_jobs[$];
  int port_quadrant = 0;
  int port_beat = 0;
  int port_wait = 0;
  int pred_gap_pct = 0;
  bit pred_fire = 1'b0;
  int stalled = 0;
  int stalls_seen = 0;
  int next_id = 0;

  // engine state: the evaluator and the result merge

  slice_job sum_jobs[$];
  slice_job weight_job = null;
  longint weight_due = 0;
  slice_job cost_jobs[$];
  int trip_low = TOP_TRIP;
  int trip_high = TOP_TRIP + TOP_TRIP_WAIT;
  int cost_ready_pct = 100;
  bit cost_hold = 1'b0;
  bit cost_fire = 1'b0;
  bit cost_waiting = 1'b0;
  logic [COSTREQ_BITS-1:0] cost_seen = '0;
  bit stray_weights = 1'b0;
  int strays_sent = 0;
  int stale_weight_at = -1;
  longint last_weight_cycle = 0;
  longint cost_cycles[$];
  int holding = 0;
  int results = 0;
  int lost = 0;

  // engine state: reset and scan

  int reset_left = 0;
  bit armed = 1'b0;
  bit scan_request = 1'b0;
  bit scan_fill = 1'b0;

  // models

  function automatic void lose_all();
    lost += sum_jobs.size() + cost_jobs.size() + (weight_job != null);
    stale_weight_at = 3;
    sum_jobs.delete();
    cost_jobs.delete();
    weight_job = null;
    holding = 0;
    port_quadrant = 0;
    port_beat = 0;
    port_wait = 0;
    pred_fire = 1'b0;
    pred_valid = 1'b0;
    cost_fire = 1'b0;
    cost_waiting = 1'b0;
    stalled = 0;
  endfunction

  function automatic void take_beat();
    slice_job job = port_jobs[0];
    if (port_beat == 0) begin
      holding++;
      if (port_quadrant == 0) sum_jobs.push_back(job);
    end
    port_beat++;
    if (port_beat == BEATS_PER_BLOCK) begin
      port_beat = 0;
      port_quadrant++;
      if (port_quadrant == job.pairs()) begin
        void'(port_jobs.pop_front());
        port_quadrant = 0;
      end else begin
        port_wait = job.hold_second;
      end
    end
  endfunction

  function automatic void take_sums();
    slice_job job;
    logic [SUMREQ_BITS-1:0] expected;
    if (weight_job != null) begin
      fail($sformatf("sums while the request of id %0d still waits: %s", weight_job.id, sum_text(sum_data)));
      return;
    end
    if (sum_jobs.size() == 0) begin
      fail($sformatf("sums with no pair loaded: %s", sum_text(sum_data)));
      return;
    end
    job = sum_jobs.pop_front();
    expected = job.sum_word();
    if (sum_data !== expected)
      fail($sformatf("sums of id %0d: seen %s, expected %s", job.id, sum_text(sum_data), sum_text(expected)));
    job.index = job.set.choose(add_sums(job.own_sums(), job.others), job.ctx);
    job.weight = job.set.weight[job.index];
    if (job.model_index >= 0 && (job.index != job.model_index || job.weight != job.model_weight))
      fail($sformatf("the reference chose index %0d weight %0d for id %0d, the model's case index %0d weight %0d",
                     job.index, job.weight, job.id, job.model_index, job.model_weight));
    weight_job = job;
    weight_due = cycle + rnd(trip_low, trip_high);
  endfunction

  function automatic void take_cost();
    slice_job job;
    logic [COSTREQ_BITS-1:0] expected;
    if (cost_jobs.size() == 0) begin
      fail($sformatf("cost taken with no index returned: %s", cost_text(cost_seen)));
      return;
    end
    job = cost_jobs.pop_front();
    expected = job.cost_word();
    if (cost_seen !== expected)
      fail($sformatf("cost of id %0d: seen %s, expected %s", job.id, cost_text(cost_seen), cost_text(expected)));
    holding -= job.pairs();
    cost_cycles.push_back(cycle);
    results++;
  endfunction

  // engine: outputs after the rising edge, read at the falling edge

  function automatic void observe();
    if (!rst_n) begin
      if (armed && (pred_ready !== 1'b0 || sum_valid !== 1'b0 || cost_valid !== 1'b0 || busy !== 1'b0))
        fail($sformatf("in reset: pred_ready %b sum_valid %b cost_valid %b busy %b",
                       pred_ready, sum_valid, cost_valid, busy));
      armed = 1'b1;
      lose_all();
      return;
    end
    if (!armed) return;

    if ($isunknown({pred_ready, sum_valid, cost_valid, busy}))
      fail($sformatf("unknown control output: pred_ready %b sum_valid %b cost_valid %b busy %b",
                     pred_ready, sum_valid, cost_valid, busy));

    if (pred_fire) take_beat();
    if (cost_fire) begin
      take_cost();
    end else if (cost_waiting && (cost_valid !== 1'b1 || cost_data !== cost_seen)) begin
      fail($sformatf("cost changed before it was taken: was %s, now valid %b %s",
                     cost_text(cost_seen), cost_valid, cost_text(cost_data)));
    end
    if (sum_valid === 1'b1 && !scan_en) take_sums();

    if (!scan_en && busy !== (holding > 0))
      fail($sformatf("busy %b with %0d pairs held", busy, holding));

    // With no bank free the slice may take two beats of the next pair, no more.
    if (pred_valid && pred_ready === 1'b0 && !scan_en) stalled++;
    else stalled = 0;
    if (stalled == STALL_CYCLES) begin
      stalls_seen++;
      if (port_beat > 2)
        fail($sformatf("pred_ready low after %0d beats of id %0d were taken", port_beat, port_jobs[0].id));
    end
  endfunction

  // engine: inputs for the next rising edge, set at the falling edge

  function automatic void drive();
    rst_n = reset_left == 0;
    if (reset_left > 0) reset_left--;

    // prediction port
    if (pred_fire || !pred_valid || !rst_n) begin
      pred_valid = 1'b0;
      pred_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (port_wait > 0) begin
        port_wait--;
      end else if (rst_n && !scan_request && port_jobs.size() > 0 && rnd(0, 99) >= pred_gap_pct) begin
        pred_valid = 1'b1;
        pred_data = port_jobs[0].quadrant[port_quadrant].beat(port_beat);
      end
    end
    pred_fire = armed && rst_n && pred_valid && pred_ready === 1'b1;

    // evaluator side of the link
    wt_valid = 1'b0;
    wt_index = INDEX_BITS'($urandom);
    wt_weight = WEIGHT_BITS'($urandom);
    if (stale_weight_at >= 0 && rst_n) begin
      if (stale_weight_at == 0) begin
        wt_valid = 1'b1;
        strays_sent++;
      end
      stale_weight_at--;
    end else if (weight_job != null && cycle >= weight_due && rst_n) begin
      wt_valid = 1'b1;
      wt_index = INDEX_BITS'(weight_job.index);
      wt_weight = WEIGHT_BITS'(weight_job.weight);
      cost_jobs.push_back(weight_job);
      weight_job = null;
      last_weight_cycle = cycle;
    end else if (stray_weights && rst_n && weight_job == null && rnd(0, 99) < 4 &&
                 (holding == 0 || (cycle > last_weight_cycle + 10 && cycle < last_weight_cycle + 100))) begin
      // no sums wait here: idle, or pass two of the pair just answered
      wt_valid = 1'b1;
      strays_sent++;
    end

    // result side of the link
    cost_ready = !cost_hold && rnd(0, 99) < cost_ready_pct;
    cost_fire = armed && rst_n && cost_valid === 1'b1 && cost_ready;
    cost_waiting = armed && rst_n && cost_valid === 1'b1 && !cost_ready;
    cost_seen = cost_data;

    // scan
    scan_en = scan_request;
    scan_in = scan_fill ? SLICE_CHAINS'($urandom) : '0;
  endfunction

  task automatic step();
    @(negedge clk);
    cycle++;
    observe();
    drive();
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  // jobs

  function automatic slice_job make_job(int quads, int kind = -1);
    slice_job job = new(next_id, quads, rnd(0, CONTEXTS - 1));
    next_id = (next_id + rnd(1, 9)) % (1 << ID_BITS);
    job.set.randomize_all();
    for (int q = 0; q < job.pairs(); q++) begin
      slice_pair pair = new();
      pair.fill(kind < 0 ? rnd(0, 6) : kind);
      job.quadrant.push_back(pair);
    end
    job.quadrant[0].tag[0] = job.tag0();
    for (int q = job.pairs(); q < (1 << taken_quads(quads)); q++) begin
      slice_pair other = new();
      other.fill(rnd(0, 1));
      job.others = add_sums(job.others, other.sums());
    end
    return job;
  endfunction

  // the sample kinds of the top's workload, mostly textured blocks
  function automatic int workload_kind();
    int pick = rnd(0, 99);
    return pick < 55 ? 1 : pick < 65 ? 0 : pick < 75 ? 2 : pick < 82 ? 5 : pick < 90 ? 4 : 3;
  endfunction

  function automatic void send(slice_job job);
    port_jobs.push_back(job);
  endfunction

  function automatic bit all_done();
    return port_jobs.size() == 0 && sum_jobs.size() == 0 && weight_job == null && cost_jobs.size() == 0;
  endfunction

  task automatic wait_done(int limit, string what);
    int waited = 0;
    while (!all_done()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not done after %0d cycles: %0d pairs to send, %0d sums, %0d index, %0d costs due",
                       what, limit, port_jobs.size(), sum_jobs.size(), weight_job != null, cost_jobs.size()));
        finish();
      end
    end
  endtask

  task automatic reset_for(int length);
    reset_left = length;
    cycles(length + 2);
  endtask

  task automatic start_run();
    reset_for(RESET_CYCLES + rnd(0, 4));
  endtask

  // longest spacing of two results after the first skip
  function automatic longint spacing(int skip);
    longint worst = 0;
    for (int i = skip + 1; i < cost_cycles.size(); i++)
      if (cost_cycles[i] - cost_cycles[i - 1] > worst) worst = cost_cycles[i] - cost_cycles[i - 1];
    return worst;
  endfunction

  // directed cases of the Python model

  logic [PRED_BITS-1:0] case_beats [CASE_BEATS];
  logic [JOB_BITS-1:0] case_jobs [CASE_JOBS];

  // Every quadrant of a case goes through this slice, each with the sums of
  // the rest of its group played by the evaluator.
  task automatic send_case(string name);
    int base = 0;
    int count = 0;
    foreach (case_beats[i]) case_beats[i] = '0;
    foreach (case_jobs[i]) case_jobs[i] = '0;
    $readmemh({"tests/cases/", name, ".beats.hex"}, case_beats);
    $readmemh({"tests/cases/", name, ".jobs.hex"}, case_jobs);
    for (int j = 0; j < CASE_JOBS && case_jobs[j] != '0; j++) begin
      logic [JOB_BITS-1:0] word = case_jobs[j];
      int pairs = int'(word[JOB_PAIRS_LSB +: 8]);
      logic [TAG_BITS-1:0] tag = case_beats[base][QUADS_LSB +: TAG_BITS];
      int quads = int'(tag[0 +: QUADS_BITS]);
      int ctx = int'(tag[QUADS_BITS +: CTX_BITS]);
      int id = int'(tag[QUADS_BITS + CTX_BITS +: ID_BITS]);
      int share = taken_quads(quads) == MAX_QUADS ? 2 : 1;
      regset set = new();
      slice_pair quadrant[$];
      sums_t total = no_sums();
      int cost = 0;
      int index;

      set.lambda = int'(word[JOB_LAMBDA_LSB +: LAMBDA_BITS]);
      set.enable = word[JOB_ENABLE_LSB +: INDICES];
      for (int i = 0; i < INDICES; i++) begin
        set.weight[i] = int'(word[JOB_WEIGHTS_LSB + 8 * i +: 8]);
        set.rate[ctx][i] = int'(word[JOB_RATES_LSB + 8 * i +: 8]);
      end
      for (int q = 0; q < pairs; q++) begin
        slice_pair pair = new();
        for (int b = 0; b < BEATS_PER_BLOCK; b++) pair.load_beat(b, case_beats[base + q * BEATS_PER_BLOCK + b]);
        quadrant.push_back(pair);
        total = add_sums(total, pair.sums());
      end
      base += pairs * BEATS_PER_BLOCK;

      // the bench's reference against the model's result
      index = set.choose(total, ctx);
      foreach (quadrant[q]) cost += quadrant[q].cost(set.weight[index]);
      if (word[63:0] != 64'({QUADS_BITS'(taken_quads(quads)), ID_BITS'(id), INDEX_BITS'(index),
                             WEIGHT_BITS'(set.weight[index]), COST_BITS'(cost)}))
        fail($sformatf("%s case %0d: the reference gives index %0d weight %0d cost %0d, the model %h",
                       name, j, index, set.weight[index], cost, word[63:0]));

      for (int q = 0; q < pairs; q += share) begin
        slice_job job = new(id, quads, ctx);
        sums_t own = no_sums();
        job.set = set;
        job.model_index = int'(word[RES_INDEX_LSB +: INDEX_BITS]);
        job.model_weight = int'(word[RES_WEIGHT_LSB +: WEIGHT_BITS]);
        for (int k = 0; k < share; k++) begin
          job.quadrant.push_back(quadrant[q + k]);
          own = add_sums(own, quadrant[q + k].sums());
        end
        job.others.s00 = total.s00 - own.s00;
        job.others.s11 = total.s11 - own.s11;
        job.others.s01 = total.s01 - own.s01;
        send(job);
        count++;
      end
    end
    if (count == 0) fail($sformatf("no case read from tests/cases/%s", name));
    note($sformatf("case file %s: %0d requests", name, count));
  endtask

  // 1: back-to-back pairs, the cycle budget and the busy window for power

  task automatic run_workload();
    start_run();
    for (int p = 0; p < WORKLOAD_PAIRS; p++) send(make_job(rnd(0, 9) == 0 ? rnd(5, 7) : 0, workload_kind()));
    while (results == 0) step();
    figure("busy_from_ns", longint'($realtime));
    while (results < WORKLOAD_PAIRS - 1) step();
    figure("busy_to_ns", longint'($realtime));
    wait_done(4 * PAIR_BUDGET, "workload");
    figure("pair_cycles", spacing(2));
    if (spacing(2) > PAIR_BUDGET)
      fail($sformatf("a pair took %0d cycles in steady state, budget %0d", spacing(2), PAIR_BUDGET));
  endtask

  // 2: every chain shifting random fill, the SRAMs idle

  logic [SHIFT_CYCLES-1:0] shift_in [SLICE_CHAINS];
  logic [SHIFT_CYCLES-1:0] shift_out [SLICE_CHAINS];

  // Bit e of shift_in is taken at shift edge e + 1, and bit e of shift_out is
  // scan_out after it. A chain of n flops gives out[e] = in[e - n + 1], or its
  // complement when the chain inverts.
  function automatic void check_chains();
    int stitched = 0;
    int still = 0;
    for (int c = 0; c < SLICE_CHAINS; c++) begin
      int length = 0;
      bit inverts = 1'b0;
      if (shift_out[c] == '0 || shift_out[c] == '1) begin
        still++;
        if (shift_out[c] != '0) fail($sformatf("chain %0d: scan_out held at 1 through the shift", c));
        continue;
      end
      for (int n = 1; n <= CHAIN_MAX && length == 0; n++)
        for (int p = 0; p < 2 && length == 0; p++) begin
          logic [SHIFT_CYCLES-1:0] expected = (shift_in[c] << (n - 1)) ^ {SHIFT_CYCLES{p[0]}};
          logic [SHIFT_CYCLES-1:0] compared = '1 << (n - 1);
          if (((shift_out[c] ^ expected) & compared) == '0) begin
            length = n;
            inverts = p[0];
          end
        end
      if (length == 0) begin
        fail($sformatf("chain %0d: scan_out follows scan_in at no length up to %0d", c, CHAIN_MAX));
      end else begin
        string polarity = inverts ? "inverted" : "not inverted";
        stitched++;
        if (inverts != length[0])
          fail($sformatf("chain %0d: %0d flops, %s, but each flop inverts", c, length, polarity));
        else
          note($sformatf("chain %0d: %0d flops, %s", c, length, polarity));
      end
    end
    if (stitched > 0 && still > 0)
      fail($sformatf("%0d chains shift and %0d stand still", stitched, still));
    if (stitched == 0) note("no chain is stitched: every scan_out stayed 0");
  endfunction

  task automatic run_shift();
    start_run();
    send(make_job(0));
    wait_done(2 * PAIR_BUDGET + 200, "functional start");
    cycles(4);

    armed = 1'b0;
    scan_request = 1'b1;
    scan_fill = 1'b1;
    step();
    for (int e = 0; e < SHIFT_CYCLES; e++) begin
      for (int c = 0; c < SLICE_CHAINS; c++) shift_in[c][e] = scan_in[c];
      if (e == 8) figure("shift_from_ns", longint'($realtime));
      step();
      for (int c = 0; c < SLICE_CHAINS; c++) shift_out[c][e] = scan_out[c];
    end
    figure("shift_to_ns", longint'($realtime));
    scan_request = 1'b0;
    scan_fill = 1'b0;
    cycles(4);
    check_chains();

    // the shifted state means nothing: reset, then a pair
    reset_for(RESET_CYCLES);
    send(make_job(0));
    wait_done(2 * PAIR_BUDGET + 200, "pair after shift");
  endtask

  // 3 and 4: the model's cases

  task automatic run_cases();
    start_run();
    send_case("random");
    send_case("group128");
    wait_done(120 * 2 * PAIR_BUDGET, "cases");
  endtask

  task automatic run_weights();
    start_run();
    send_case("example");
    send_case("weights");
    wait_done(80 * 2 * PAIR_BUDGET, "weights");
  endtask

  // 5: groups of every size, and groups of 16 whose second quadrant is late

  task automatic run_groups();
    int sizes [] = '{4, 1, 2, 3, 4, 5, 4, 4, 6, 0, 7, 4, 2, 4};
    start_run();
    foreach (sizes[i]) begin
      slice_job job = make_job(sizes[i]);
      if (job.two() && i % 2 == 1) job.hold_second = 200;
      if (job.two() && i % 3 == 0) job.quadrant[1].tag[0] = job.tag0();
      send(job);
    end
    wait_done(40 * PAIR_BUDGET, "groups");
  endtask

  // 6: gaps, a slow evaluator, costs held back, stray indices

  task automatic run_backpressure();
    start_run();
    pred_gap_pct = 30;
    cost_ready_pct = 40;
    trip_high = 60;
    stray_weights = 1'b1;
    for (int p = 0; p < 12; p++) send(make_job(rnd(0, 4) == 0 ? 4 : rnd(0, 7)));
    wait_done(40 * PAIR_BUDGET, "random gaps");

    // costs held until the port stalls
    cost_hold = 1'b1;
    pred_gap_pct = 0;
    for (int p = 0; p < 5; p++) send(make_job(0));
    cycles(6 * PAIR_BUDGET);
    if (stalls_seen == 0) fail("the prediction port never stalled while costs were held");
    cost_hold = 1'b0;
    wait_done(10 * PAIR_BUDGET, "after the stall");

    cost_hold = 1'b1;
    send(make_job(4));
    send(make_job(0));
    send(make_job(0));
    cycles(8 * PAIR_BUDGET);
    cost_hold = 1'b0;
    wait_done(10 * PAIR_BUDGET, "after the group stall");
    if (strays_sent == 0) fail("no stray index was sent");
    note($sformatf("%0d stray indices, %0d stalls", strays_sent, stalls_seen));
  endtask

  // 7: resets in traffic, with a stale index after each

  task automatic run_reset();
    start_run();
    for (int r = 0; r < 10; r++) begin
      send(make_job(r % 4 == 0 ? 4 : 0));
      send(make_job(0));
      cycles(rnd(1, 3 * PAIR_BUDGET));
      reset_for(RESET_CYCLES + rnd(0, 8));
    end

    // reset while the index is due, then while a cost is held
    send(make_job(0));
    while (weight_job == null) step();
    cycles(rnd(0, TOP_TRIP));
    reset_for(RESET_CYCLES);
    cost_hold = 1'b1;
    send(make_job(0));
    send(make_job(0));
    while (cost_valid !== 1'b1) step();
    cycles(PAIR_BUDGET);
    reset_for(RESET_CYCLES);
    cost_hold = 1'b0;
    send(make_job(0));
    wait_done(60 * PAIR_BUDGET, "resets");
    if (lost == 0) fail("no reset cut a pair");
    note($sformatf("%0d requests lost to resets", lost));
  endtask

  // 8: random start, then resets at random points

  task automatic run_reset_random();
    cycles(5);
    start_run();
    for (int r = 0; r < 4; r++) begin
      send(make_job(rnd(0, 7)));
      cycles(rnd(100, 2 * PAIR_BUDGET));
      reset_for(RESET_CYCLES);
    end
    send(make_job(0));
    wait_done(10 * PAIR_BUDGET, "random start");
  endtask

  task automatic finish();
    note($sformatf("%0d costs checked", results));
    figure("cycles", cycle);
    if (errors == 0 && test_name != "") begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // The design's assertions judge its state, which means nothing before the
  // first reset has acted.
  initial begin
    $assertoff(0, dut);
    wait (armed);
    @(posedge clk);
    $asserton(0, dut);
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload": run_workload();
      "shift", "slice_shift": run_shift();
      "cases": run_cases();
      "weights": run_weights();
      "groups": run_groups();
      "backpressure": run_backpressure();
      "reset": run_reset();
      "reset_random": run_reset_random();
      default: begin
        fail($sformatf("no run named %s", test_name));
        test_name = "";
      end
    endcase
    cycles(4);
    finish();
  end

  initial begin
    longint limit;
    if (!$value$plusargs("timeout_cycles=%d", limit)) limit = 200000;
    repeat (limit) @(posedge clk);
    fail($sformatf("watchdog: run not finished after %0d cycles", limit));
    finish();
  end
endmodule
