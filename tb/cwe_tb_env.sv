// Stimulus, checks and runs of the top-level testbench
`timescale 1ns / 1ps

package cwe_tb_env;
  import cwe_pkg::*;
  import cwe_tb_ref::*;

  localparam int PAIR_BUDGET = 2048 / LANES + 36;
  localparam int CORE_RESET_MIN = 16;
  localparam int AXI_RESET_MIN = 8;
  localparam int COMMIT_LIMIT = 24;
  localparam int CASE_BEATS = 16384;
  localparam int CASE_JOBS = 256;
  localparam int WORKLOAD_ROUNDS = 10;
  localparam int SHIFT_CYCLES = 400;
  localparam int NEAR_TIE_ROUNDS = 8;
  localparam int SPLIT_GROUP_ROUNDS = 2;
  localparam int BANK_WAIT = 200;

  // job word of tests/cases/*.jobs.hex
  localparam int JOB_BITS = 256;
  localparam int JOB_RESULT_LSB = 0;
  localparam int JOB_LAMBDA_LSB = 64;
  localparam int JOB_ENABLE_LSB = 88;
  localparam int JOB_WEIGHTS_LSB = 96;
  localparam int JOB_RATES_LSB = 160;
  localparam int JOB_SLICE_LSB = 224;
  localparam int JOB_PAIRS_LSB = 232;
  localparam int JOB_CTX_LSB = 240;

  // directed cases, read by $readmemh
  logic [PRED_BITS-1:0] case_beats [CASE_BEATS];
  logic [JOB_BITS-1:0] case_jobs [CASE_JOBS];

  // the register words compared to tell two register sets apart
  function automatic logic [11:0] compared_address(int i);
    case (i)
      0: return A_LAMBDA;
      1: return A_ENABLE;
      2: return A_WEIGHTS_LO;
      3: return A_WEIGHTS_HI;
      4: return A_RATES;
      5: return A_RATES + 12'd4;
      6: return A_RATES + 12'(8 * (CONTEXTS - 1));
      default: return A_RATES + 12'(8 * (CONTEXTS - 1) + 4);
    endcase
  endfunction

  // cycles in which held outputs must stay low
  typedef struct {
    longint first;
    longint last;
    bit core;
    bit axi;
    string what;
    string mark;
    longint mark_edge;
    int bad;
    longint bad_first;
    longint bad_last;
    string seen;
  } hold_window;

  class cwe_bench;
    virtual cwe_tb_if vif;
    real period_ns;
    real half_ns;
    real early_ns;

    // reporting

    string test_name = "";
    int errors = 0;
    longint cyc = 0;
    longint axi_cyc = 0;

    function void fail(string message);
      errors++;
      if (errors <= 60)
        $display("BENCH FAIL %s t=%0.1f ns cycle %0d: %s", test_name, $realtime, cyc, message);
    endfunction

    // A run that hangs is over: report it and stop.
    function void abort(string message);
      fail(message);
      $display("BENCH FAIL %s: %0d errors, stopped", test_name, errors);
      $error("bench stopped");
      $finish;
    endfunction

    function void note(string message);
      $display("note %s t=%0.1f ns cycle %0d: %s", test_name, $realtime, cyc, message);
    endfunction

    function string result_text(logic [RES_BITS-1:0] word);
      return $sformatf("cost %0d weight %0d index %0d id %0d quads %0d reserved %h",
                       word[RES_COST_LSB +: COST_BITS], word[RES_WEIGHT_LSB +: WEIGHT_BITS],
                       word[RES_INDEX_LSB +: INDEX_BITS], word[RES_ID_LSB +: ID_BITS],
                       word[RES_QUADS_LSB +: QUADS_BITS], word[RES_BITS-1:RES_USED_BITS]);
    endfunction

    // engine state: prediction ports

    cwe_pair port_queue[SLICES][$];
    cwe_job last_job_on_port[SLICES];
    logic [SLICES-1:0] pv = '0;
    logic [PRED_BITS-1:0] pd [SLICES];
    int pred_gap_pct = 0;
    bit flush_request = 1'b0;
    bit ports_held = 1'b0;
    logic [SLICES-1:0] ready_seen;
    longint ready_first_cycle [SLICES];
    bit order_watch = 1'b0;

    // engine state: results and scoreboard

    int res_ready_pct = 100;
    bit res_held = 1'b0;
    bit res_prev_valid = 1'b0;
    bit res_prev_fired = 1'b0;
    logic [RES_BITS-1:0] res_prev_data;
    cwe_job open_jobs[int];
    int next_id = 0;
    int results_taken = 0;
    int jobs_lost = 0;
    longint slice_results[SLICES][$];

    // engine state: resets, scan and recon

    int core_pulse_left = 0;
    int axi_pulse_left = 0;
    logic [3:0] core_rst_history = '1;
    logic [3:0] axi_rst_history = '1;
    bit core_in_reset = 1'b0;
    bit axi_in_reset = 1'b0;
    bit core_armed = 1'b0;
    bit axi_armed = 1'b0;
    longint core_reset_ends = 0;
    longint axi_reset_ends = 0;
    bit scan_request = 1'b0;
    bit scan_fill = 1'b0;
    bit scan_quiet = 1'b0;
    bit shift_check = 1'b0;
    bit shift_traffic = 1'b0;
    bit scan_seen = 1'b0;
    longint scan_rise_cycle = 0;
    logic [RECON_BITS+RES_BITS+AXI_DATA_BITS+3:0] group0_prev;
    int group0_moves = 0;
    int recon_armed = 0;
    logic [RECON_BITS-1:0] recon_history [3];
    bit scan_valids = 1'b0;
    bit requests_kept = 1'b0;
    hold_window holds[$];
    bit edge_watch = 1'b0;
    bit recon_moved[longint];
    logic [RECON_BITS-1:0] recon_last;
    longint last_axi_edge = 1;

    // engine state: AXI4-Lite master and register model

    axi_txn write_queue[$];
    axi_txn write_taken[$];
    axi_txn read_queue[$];
    axi_txn read_taken[$];
    int axi_gap_pct = 0;
    int axi_ready_pct = 100;
    bit awv = 1'b0, wv = 1'b0, arv = 1'b0;
    bit b_prev_valid = 1'b0, b_prev_fired = 1'b0;
    logic [1:0] b_prev_resp;
    bit r_prev_valid = 1'b0, r_prev_fired = 1'b0;
    logic [1:0] r_prev_resp;
    logic [31:0] r_prev_data;
    int same_cycle_hits = 0;
    int aw_alone = 0;

    regset shadow;
    regset active_history[$];
    int active_lo = 0;
    bit commit_open = 1'b0;
    bit commit_ambiguous = 1'b0;
    int commit_serial = 0;
    longint commit_take_axi = 0;
    longint write_after_commit = -1;

    function new(virtual cwe_tb_if bus, real period);
      vif = bus;
      period_ns = period;
      half_ns = period / 2.0;
      early_ns = period / 20.0;
      shadow = new();
      active_history.push_back(reset_set());
      for (int s = 0; s < SLICES; s++) begin
        pd[s] = '0;
        last_job_on_port[s] = null;
        ready_first_cycle[s] = 0;
      end
      ready_seen = '0;
      foreach (recon_history[i]) recon_history[i] = '0;
    endfunction

    function int active_hi();
      return active_history.size() - 1;
    endfunction

    function regset reset_set();
      regset set = new();
      return set;
    endfunction

    function regset random_set();
      regset set = new();
      set.randomize_all();
      return set;
    endfunction

    // jobs

    function int alloc_id();
      int id;
      do begin
        id = next_id;
        next_id = (next_id + 1) % (1 << ID_BITS);
      end while (open_jobs.exists(id));
      return id;
    endfunction

    function cwe_job make_job(int quads_sent, int ctx, int kind);
      cwe_job job = new(alloc_id(), quads_sent, ctx);
      for (int q = 0; q < job.pairs(); q++) begin
        cwe_pair pair = new();
        pair.fill(kind < 0 ? rnd(0, 5) : kind);
        job.quadrant.push_back(pair);
      end
      return job;
    endfunction

    function int random_kind();
      int pick = rnd(0, 99);
      return pick < 55 ? 0 : pick < 65 ? 1 : pick < 75 ? 2 : pick < 82 ? 3 : pick < 90 ? 4 : 5;
    endfunction

    // Queues every quadrant on its slice. With keep_order, a quadrant starts only
    // once every quadrant of the last job on its slice has been sent whole.
    function void enqueue_job(cwe_job job, int first_slice, bit keep_order = 1'b1);
      cwe_job previous [SLICES];
      for (int s = 0; s < SLICES; s++) previous[s] = last_job_on_port[s];
      for (int q = 0; q < job.pairs(); q++) begin
        int slice = job.quads == MAX_QUADS ? (first_slice + q / 2) % SLICES : (first_slice + q) % SLICES;
        cwe_pair pair = job.quadrant[q];
        pair.port = slice;
        if (!pair.tag_given)
          pair.tag0 = (job.quads == MAX_QUADS && q % 2 == 1) ? TAG_BITS'($urandom) : job.tag();
        if (keep_order && previous[slice] != null)
          foreach (previous[slice].quadrant[p]) pair.after.push_back(previous[slice].quadrant[p]);
        job.slice_of.push_back(slice);
        port_queue[slice].push_back(pair);
        last_job_on_port[slice] = job;
      end
      job.set_lo = active_lo;
      open_jobs[job.id] = job;
    endfunction

    function bit may_start(cwe_pair pair);
      foreach (pair.after[p]) if (pair.after[p].sent < BEATS_PER_BLOCK) return 1'b0;
      return 1'b1;
    endfunction

    function void lose_open_jobs();
      jobs_lost += open_jobs.num();
      open_jobs.delete();
      for (int s = 0; s < SLICES; s++) last_job_on_port[s] = null;
    endfunction

    function void check_result(logic [RES_BITS-1:0] word);
      cwe_job job;
      int id = int'(word[RES_ID_LSB +: ID_BITS]);
      int matched = -1;
      logic [RES_BITS-1:0] expected;
      results_taken++;
      if ($isunknown(word)) begin
        fail($sformatf("res_data has unknown bits: %h", word));
        return;
      end
      if (word[RES_BITS-1:RES_USED_BITS] != '0)
        fail($sformatf("reserved result bits are not zero: %s", result_text(word)));
      if (!open_jobs.exists(id)) begin
        fail($sformatf("result for id %0d, which is not open: %s", id, result_text(word)));
        return;
      end
      job = open_jobs[id];
      if (!job.all_sent())
        fail($sformatf("result for id %0d before all its quadrants were sent", id));
      for (int i = job.set_lo; i <= active_hi(); i++) begin
        if (job.result(active_history[i]) == word) begin
          matched = i;
          break;
        end
      end
      if (matched < 0) begin
        expected = job.result(active_history[active_hi()]);
        fail($sformatf("result of id %0d (quads %0d, ctx %0d) matches none of %0d register sets: seen %s, expected %s",
                       id, job.quads_sent, job.ctx, active_hi() - job.set_lo + 1,
                       result_text(word), result_text(expected)));
      end else if (job.has_expect && word != job.expect_word) begin
        fail($sformatf("result of id %0d differs from the model's case: seen %s, model %s",
                       id, result_text(word), result_text(job.expect_word)));
      end
      job.done_cycle = cyc;
      job.seen = word;
      foreach (job.slice_of[q])
        if (q == 0 || job.slice_of[q] != job.slice_of[q - 1]) slice_results[job.slice_of[q]].push_back(cyc);
      open_jobs.delete(id);
    endfunction

    // register model

    function void model_read(axi_txn txn);
      logic [11:0] address = {txn.addr[11:2], 2'b00};
      txn.expect_resp = OKAY;
      txn.expect_mask = '1;
      txn.status_commit = -1;
      if (address == A_ID) begin
        txn.expect_values.push_back(ID_VALUE);
      end else if (address == A_CONTROL) begin
        txn.expect_values.push_back('0);
      end else if (address == A_STATUS) begin
        txn.expect_mask = ~32'h0000_FF01;
        txn.expect_values.push_back('0);
        txn.status_commit = commit_open ? commit_serial : -1;
      end else if (is_set_address(address)) begin
        txn.expect_values.push_back(shadow.read(address));
      end else if (address >= A_ACTIVE && is_set_address(address - A_ACTIVE)) begin
        for (int i = active_lo; i <= active_hi(); i++)
          txn.expect_values.push_back(active_history[i].read(address - A_ACTIVE));
      end else begin
        txn.expect_resp = SLVERR;
        txn.expect_values.push_back('0);
      end
    endfunction

    function void model_write(axi_txn txn);
      logic [11:0] address = {txn.addr[11:2], 2'b00};
      if (commit_open) begin
        write_after_commit = axi_cyc;
        if (!commit_ambiguous) active_lo = active_hi();
      end
      txn.expect_resp = OKAY;
      if (address == A_CONTROL) begin
        if (txn.strb[0] && txn.data[0]) begin
          active_history.push_back(shadow.copy());
          commit_open = 1'b1;
          commit_serial++;
          commit_take_axi = axi_cyc;
          write_after_commit = -1;
        end
      end else if (is_set_address(address)) begin
        if (shadow.write(address, txn.data, txn.strb)) txn.expect_resp = SLVERR;
      end else begin
        txn.expect_resp = SLVERR;
      end
    endfunction

    function void check_read(axi_txn txn);
      bit found = 1'b0;
      if (!txn.checked) return;
      if (txn.resp !== txn.expect_resp)
        fail($sformatf("read of 0x%03h: rresp %0d, expected %0d", txn.addr, txn.resp, txn.expect_resp));
      foreach (txn.expect_values[i])
        if ((txn.data & txn.expect_mask) === (txn.expect_values[i] & txn.expect_mask)) found = 1'b1;
      if (!found)
        fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h (%0d values allowed)", txn.addr,
                       txn.data, txn.expect_values[txn.expect_values.size() - 1], txn.expect_values.size()));
      if ({txn.addr[11:2], 2'b00} == A_STATUS) begin
        if (txn.status_commit < 0 && txn.data[0] !== 1'b0)
          fail("STATUS shows a pending commit when none was started");
        if (write_after_commit >= 0 && txn.take_cycle > write_after_commit && txn.data[0] !== 1'b0)
          fail("a register write was taken while the commit was still pending");
        if (txn.status_commit == commit_serial && commit_open && txn.data[0] === 1'b0 &&
            txn.take_cycle > commit_take_axi) begin
          commit_open = 1'b0;
          if (!commit_ambiguous) active_lo = active_hi();
        end
      end
    endfunction

    // engine: drive on the falling core edge

    function void drive_core();
      vif.rst_n = core_pulse_left == 0;
      if (core_pulse_left > 0) core_pulse_left--;

      for (int s = 0; s < SLICES; s++) begin
        if (flush_request) begin
          port_queue[s].delete();
          pv[s] = 1'b0;
        end
        if (!pv[s]) begin
          pd[s] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          if (!ports_held && !scan_quiet && port_queue[s].size() > 0 && rnd(0, 99) >= pred_gap_pct) begin
            cwe_pair pair = port_queue[s][0];
            if (pair.sent > 0 || may_start(pair)) begin
              pv[s] = 1'b1;
              pd[s] = pair.beat(pair.sent, pair.sent == 0 ? pair.tag0 : TAG_BITS'($urandom));
            end
          end
        end
      end
      flush_request = 1'b0;
      vif.pred_valid = shift_traffic ? SLICES'($urandom) : scan_quiet && scan_valids ? '1 : pv;
      for (int s = 0; s < SLICES; s++) vif.pred_data[s] = pd[s];

      vif.res_ready = shift_traffic ? 1'($urandom) : !res_held && !scan_quiet && rnd(0, 99) < res_ready_pct;

      // random words toggle half of the recon bits on average
      for (int w = 0; w < RECON_BITS / 32; w++) vif.recon_in[32*w +: 32] = $urandom;

      vif.scan_en = scan_request;
      for (int w = 0; w < (SCAN_CHAINS + 31) / 32; w++)
        for (int b = 0; b < 32; b++)
          if (32 * w + b < SCAN_CHAINS) vif.scan_in[32 * w + b] = scan_fill ? $urandom_range(1) : 1'b0;
    endfunction

    function void drive_axi();
      vif.axi_rst_n = axi_pulse_left == 0;
      if (axi_pulse_left > 0) axi_pulse_left--;

      if (scan_quiet) begin
        awv = 1'b0;
        wv = 1'b0;
        arv = 1'b0;
        if (requests_kept) return;
        // in shift traffic, requests that must all be left waiting
        vif.awaddr = 12'($urandom);
        vif.wdata = $urandom;
        vif.wstrb = 4'($urandom);
        vif.araddr = 12'($urandom);
        vif.awvalid = shift_traffic && rnd(0, 9) > 0;
        vif.wvalid = shift_traffic && rnd(0, 9) > 0;
        vif.arvalid = shift_traffic && rnd(0, 9) > 0;
        vif.bready = shift_traffic && rnd(0, 1) > 0;
        vif.rready = shift_traffic && rnd(0, 1) > 0;
        return;
      end
      if (!awv) begin
        vif.awaddr = 12'($urandom);
        foreach (write_queue[i]) begin
          if (!write_queue[i].aw_done) begin
            if (rnd(0, 99) >= axi_gap_pct) begin
              awv = 1'b1;
              vif.awaddr = write_queue[i].addr;
            end
            break;
          end
        end
      end
      if (!wv) begin
        vif.wdata = $urandom;
        vif.wstrb = 4'($urandom);
        foreach (write_queue[i]) begin
          if (!write_queue[i].w_done) begin
            if (rnd(0, 99) >= axi_gap_pct) begin
              wv = 1'b1;
              vif.wdata = write_queue[i].data;
              vif.wstrb = write_queue[i].strb;
            end
            break;
          end
        end
      end
      if (!arv) begin
        vif.araddr = 12'($urandom);
        if (read_queue.size() > 0 && rnd(0, 99) >= axi_gap_pct) begin
          arv = 1'b1;
          vif.araddr = read_queue[0].addr;
        end
      end
      vif.awvalid = awv;
      vif.wvalid = wv;
      vif.arvalid = arv;
      vif.bready = rnd(0, 99) < axi_ready_pct;
      vif.rready = rnd(0, 99) < axi_ready_pct;
    endfunction

    // engine: sample just before the rising core edge

    function void sample_core();
      bit fired;
      cyc++;
      check_holds();
      if (edge_watch && vif.recon_out !== recon_last) recon_moved[cyc - 1] = 1'b1;
      recon_last = vif.recon_out;
      core_rst_history = {core_rst_history[2:0], vif.rst_n};
      if (!core_rst_history[3] && !core_in_reset) begin
        core_in_reset = 1'b1;
        lose_open_jobs();
      end else if (core_rst_history[3] && core_in_reset) begin
        core_in_reset = 1'b0;
        core_armed = 1'b1;
        core_reset_ends = cyc;
        ready_seen = '0;
      end
      if (core_in_reset && core_rst_history[3:2] == 2'b01) begin
        // the active set returns to its reset values and a pending commit is cancelled
        active_history.push_back(reset_set());
        active_lo = active_hi();
        commit_open = 1'b0;
        commit_ambiguous = 1'b0;
      end

      if (!shift_check) group0_prev = {vif.recon_out, vif.res_data, vif.rdata, vif.rresp, vif.bresp};
      recon_history[2] = recon_history[1];
      recon_history[1] = recon_history[0];
      recon_history[0] = vif.recon_in;
      if (scan_quiet || !core_armed) recon_armed = 0;
      else if (recon_armed < 3) recon_armed++;
      else if (vif.recon_out !== recon_history[2])
        fail($sformatf("recon_out is not recon_in of two cycles before (bits differ: %0d)",
                       $countones(vif.recon_out ^ recon_history[2])));

      // In shift the top's flops run on group clock 0, whose first edge is the
      // sixth after the one that samples scan_en high (the mode change, then
      // four dead edges), so their outputs move only every fourth cycle from
      // there. A change at edge e shows in the sample before edge e + 1.
      if (vif.scan_en !== 1'b1) scan_seen = 1'b0;
      else if (!scan_seen) begin
        scan_seen = 1'b1;
        scan_rise_cycle = cyc;
      end
      if (shift_check) begin
        logic [RECON_BITS+RES_BITS+AXI_DATA_BITS+3:0] group0_now;
        group0_now = {vif.recon_out, vif.res_data, vif.rdata, vif.rresp, vif.bresp};
        if (group0_now !== group0_prev) begin
          if ((cyc - scan_rise_cycle) % 4 != 3)
            fail($sformatf("outputs of the top's flops moved %0d cycles after scan_en rose, off the group 0 phase",
                           cyc - scan_rise_cycle - 1));
          else group0_moves++;
        end
        group0_prev = group0_now;
        if (vif.res_valid !== 1'b0) fail("res_valid is not low while shifting");
        if (vif.pred_ready !== '0) fail($sformatf("pred_ready is %b while shifting", vif.pred_ready));
        if ({vif.awready, vif.wready, vif.arready, vif.bvalid, vif.rvalid} !== '0)
          fail($sformatf("AXI transfer possible while shifting: awready %b wready %b arready %b bvalid %b rvalid %b",
                         vif.awready, vif.wready, vif.arready, vif.bvalid, vif.rvalid));
      end
      if (scan_quiet) begin
        res_prev_valid = 1'b0;
        return;
      end

      if (core_armed) begin
        if ($isunknown(vif.pred_ready) || $isunknown(vif.res_valid))
          fail($sformatf("unknown handshake output: pred_ready %b res_valid %b", vif.pred_ready, vif.res_valid));
        if (core_in_reset && (vif.pred_ready !== '0 || vif.res_valid !== 1'b0))
          fail($sformatf("transfer possible in core reset: pred_ready %b res_valid %b", vif.pred_ready, vif.res_valid));
        if (!core_in_reset && res_prev_valid && !res_prev_fired &&
            (vif.res_valid !== 1'b1 || vif.res_data !== res_prev_data))
          fail($sformatf("result dropped or changed before it was taken: was %s", result_text(res_prev_data)));
        if (order_watch && vif.pred_ready[0] !== 1'b0)
          fail("pred0_ready rose while slice 0 waits for its group with its other bank full");
      end

      for (int s = 0; s < SLICES; s++) begin
        if (vif.pred_ready[s] === 1'b1 && !ready_seen[s]) begin
          ready_seen[s] = 1'b1;
          ready_first_cycle[s] = cyc;
        end
        if (pv[s] && vif.pred_ready[s] === 1'b1) begin
          cwe_pair pair = port_queue[s][0];
          if (pair.sent == 0) pair.first_cycle = cyc;
          pair.sent++;
          if (pair.sent == BEATS_PER_BLOCK) begin
            pair.last_cycle = cyc;
            void'(port_queue[s].pop_front());
          end
          pv[s] = 1'b0;
        end
      end

      fired = vif.res_valid === 1'b1 && vif.res_ready;
      if (fired && core_armed) check_result(vif.res_data);
      res_prev_valid = vif.res_valid === 1'b1;
      res_prev_fired = fired;
      res_prev_data = vif.res_data;
    endfunction

    function void sample_axi();
      bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
      axi_txn txn;
      axi_cyc++;
      last_axi_edge = cyc;
      axi_rst_history = {axi_rst_history[2:0], vif.axi_rst_n};
      if (!axi_rst_history[3] && !axi_in_reset) begin
        // transfers in flight are cut and get no response
        axi_in_reset = 1'b1;
        foreach (write_queue[i]) begin write_queue[i].aborted = 1'b1; write_queue[i].done = 1'b1; end
        foreach (write_taken[i]) begin write_taken[i].aborted = 1'b1; write_taken[i].done = 1'b1; end
        foreach (read_queue[i]) begin read_queue[i].aborted = 1'b1; read_queue[i].done = 1'b1; end
        foreach (read_taken[i]) begin read_taken[i].aborted = 1'b1; read_taken[i].done = 1'b1; end
        write_queue.delete();
        write_taken.delete();
        read_queue.delete();
        read_taken.delete();
        awv = 1'b0;
        wv = 1'b0;
        arv = 1'b0;
        shadow = reset_set();
        if (commit_open) begin
          commit_open = 1'b0;
          commit_ambiguous = 1'b1;
        end
      end else if (axi_rst_history[3] && axi_in_reset) begin
        axi_in_reset = 1'b0;
        axi_armed = 1'b1;
        axi_reset_ends = axi_cyc;
      end
      if (scan_quiet) begin
        b_prev_valid = 1'b0;
        r_prev_valid = 1'b0;
        return;
      end

      if (axi_armed) begin
        if ($isunknown({vif.awready, vif.wready, vif.arready, vif.bvalid, vif.rvalid}))
          fail("unknown AXI handshake output");
        if (axi_in_reset && {vif.awready, vif.wready, vif.arready, vif.bvalid, vif.rvalid} != '0)
          fail($sformatf("AXI transfer possible in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         vif.awready, vif.wready, vif.arready, vif.bvalid, vif.rvalid));
        if (!axi_in_reset) begin
          if (vif.awready !== vif.wready)
            fail($sformatf("awready %b and wready %b differ", vif.awready, vif.wready));
          if (b_prev_valid && !b_prev_fired && (vif.bvalid !== 1'b1 || vif.bresp !== b_prev_resp))
            fail("write response dropped or changed before it was taken");
          if (r_prev_valid && !r_prev_fired &&
              (vif.rvalid !== 1'b1 || vif.rdata !== r_prev_data || vif.rresp !== r_prev_resp))
            fail("read response dropped or changed before it was taken");
          if (vif.bvalid === 1'b1 && write_taken.size() == 0) fail("write response with no write taken");
          if (vif.rvalid === 1'b1 && read_taken.size() == 0) fail("read response with no read taken");
        end
      end

      aw_fire = awv && vif.awready === 1'b1;
      w_fire = wv && vif.wready === 1'b1;
      ar_fire = arv && vif.arready === 1'b1;
      b_fire = vif.bvalid === 1'b1 && vif.bready;
      r_fire = vif.rvalid === 1'b1 && vif.rready;
      b_prev_valid = vif.bvalid === 1'b1;
      b_prev_fired = b_fire;
      b_prev_resp = vif.bresp;
      r_prev_valid = vif.rvalid === 1'b1;
      r_prev_fired = r_fire;
      r_prev_resp = vif.rresp;
      r_prev_data = vif.rdata;
      if (axi_in_reset || !axi_armed) return;

      if (b_fire && write_taken.size() > 0) begin
        txn = write_taken.pop_front();
        txn.resp = vif.bresp;
        txn.done = 1'b1;
        txn.done_cycle = axi_cyc;
        if (txn.checked && txn.resp !== txn.expect_resp)
          fail($sformatf("write of 0x%08h to 0x%03h (strobes %b): bresp %0d, expected %0d",
                         txn.data, txn.addr, txn.strb, txn.resp, txn.expect_resp));
      end
      if (r_fire && read_taken.size() > 0) begin
        txn = read_taken.pop_front();
        txn.resp = vif.rresp;
        txn.data = vif.rdata;
        txn.done = 1'b1;
        txn.done_cycle = axi_cyc;
        check_read(txn);
      end

      if (ar_fire) begin
        if (read_taken.size() > 0) fail("a read was taken before the previous read was answered");
        txn = read_queue.pop_front();
        txn.taken = 1'b1;
        txn.take_cycle = axi_cyc;
        model_read(txn);
        read_taken.push_back(txn);
        arv = 1'b0;
      end

      if (aw_fire != w_fire) aw_alone++;
      if (aw_fire || w_fire) begin
        foreach (write_queue[i]) begin
          if (aw_fire && !write_queue[i].aw_done) begin
            write_queue[i].aw_done = 1'b1;
            aw_fire = 1'b0;
          end
          if (w_fire && !write_queue[i].w_done) begin
            write_queue[i].w_done = 1'b1;
            w_fire = 1'b0;
          end
        end
        if (vif.awready === 1'b1) awv = 1'b0;
        if (vif.wready === 1'b1) wv = 1'b0;
        if (write_queue.size() > 0 && write_queue[0].aw_done && write_queue[0].w_done) begin
          if (write_taken.size() > 0 || b_fire)
            fail("a write was taken before the previous write response was accepted");
          txn = write_queue.pop_front();
          txn.taken = 1'b1;
          txn.take_cycle = axi_cyc;
          if (ar_fire && {read_taken[read_taken.size() - 1].addr[11:2], 2'b00} == {txn.addr[11:2], 2'b00})
            same_cycle_hits++;
          model_write(txn);
          write_taken.push_back(txn);
        end
      end
    endfunction

    // Inputs change on the falling core edge and outputs are read just before
    // the rising one, which keeps the bench free of races with the design.
    task engine();
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      vif.res_ready = 1'b0;
      vif.recon_in = '0;
      vif.scan_en = 1'b0;
      vif.scan_in = '0;
      vif.awvalid = 1'b0;
      vif.wvalid = 1'b0;
      vif.arvalid = 1'b0;
      vif.bready = 1'b0;
      vif.rready = 1'b0;
      forever begin
        bit axi_edge_next;
        axi_edge_next = vif.axi_clk == 1'b0;
        drive_core();
        if (!axi_edge_next || cyc == 0) drive_axi();
        #(half_ns - early_ns);
        sample_core();
        if (axi_edge_next) sample_axi();
        @(negedge vif.clk);
      end
    endtask

    // held outputs and group clock 0 edges, cycle by cycle

    function string edge_text(string mark, longint base, longint value);
      return value >= base ? $sformatf("%s+%0d", mark, value - base) : $sformatf("%s-%0d", mark, base - value);
    endfunction

    function string held_high(bit core, bit axi);
      string text = "";
      if (core && vif.pred_ready !== '0) text = {text, $sformatf(" pred_ready %b", vif.pred_ready)};
      if (core && vif.res_valid !== 1'b0) text = {text, $sformatf(" res_valid %b", vif.res_valid)};
      if (axi && vif.awready !== 1'b0) text = {text, $sformatf(" awready %b", vif.awready)};
      if (axi && vif.wready !== 1'b0) text = {text, $sformatf(" wready %b", vif.wready)};
      if (axi && vif.arready !== 1'b0) text = {text, $sformatf(" arready %b", vif.arready)};
      if (axi && vif.bvalid !== 1'b0) text = {text, $sformatf(" bvalid %b", vif.bvalid)};
      if (axi && vif.rvalid !== 1'b0) text = {text, $sformatf(" rvalid %b", vif.rvalid)};
      return text;
    endfunction

    function void close_hold(hold_window window);
      if (window.bad == 0) return;
      fail($sformatf("%s: held outputs high in %0d cycles, from cycle %s to %s (first:%s), expected low in cycles %s to %s",
                     window.what, window.bad, edge_text(window.mark, window.mark_edge, window.bad_first),
                     edge_text(window.mark, window.mark_edge, window.bad_last), window.seen,
                     edge_text(window.mark, window.mark_edge, window.first),
                     edge_text(window.mark, window.mark_edge, window.last)));
    endfunction

    // The sample before edge n shows the outputs of cycle n - 1.
    function void check_holds();
      longint now = cyc - 1;
      for (int i = holds.size() - 1; i >= 0; i--) begin
        if (now >= holds[i].first && now <= holds[i].last) begin
          string high = held_high(holds[i].core, holds[i].axi);
          if (high != "") begin
            if (holds[i].bad == 0) begin
              holds[i].bad_first = now;
              holds[i].seen = high;
            end
            holds[i].bad++;
            holds[i].bad_last = now;
          end
        end
        if (now >= holds[i].last) begin
          close_hold(holds[i]);
          holds.delete(i);
        end
      end
    endfunction

    function void close_holds();
      foreach (holds[i]) close_hold(holds[i]);
      holds.delete();
    endfunction

    function void hold_low(string what, longint first, longint last, bit core, bit axi, string mark, longint mark_edge);
      hold_window window;
      window.first = first;
      window.last = last;
      window.core = core;
      window.axi = axi;
      window.what = what;
      window.mark = mark;
      window.mark_edge = mark_edge;
      window.bad = 0;
      window.seen = "";
      holds.push_back(window);
    endfunction

    function bit is_axi_edge(longint number);
      return ((number - last_axi_edge) & 1) == 0;
    endfunction

    // Returns just after edge number - 1, so that core inputs set next are
    // first sampled at edge number.
    task until_core_edge(longint number);
      if (cyc >= number) fail($sformatf("bench: edge %0d has passed", number));
      while (cyc < number - 1) @(posedge vif.clk);
    endtask

    // AXI inputs are driven once an axi_clk cycle, just after its rising edge.
    task until_axi_edge(longint number);
      if (!is_axi_edge(number)) fail($sformatf("bench: edge %0d is not an axi_clk edge", number));
      if (cyc >= number - 1) fail($sformatf("bench: axi_clk edge %0d has passed", number));
      while (cyc < number - 2) @(posedge vif.clk);
    endtask

    function longint next_axi_edge(longint number);
      return is_axi_edge(number) ? number : number + 1;
    endfunction

    // scenario steps

    task cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_jobs(int limit, string what);
      int waited = 0;
      while (open_jobs.num() > 0 || queued_pairs() > 0) begin
        @(posedge vif.clk);
        if (++waited > limit) begin
          foreach (open_jobs[id]) begin
            note($sformatf("open id %0d quads %0d on slices %p, %0d beats of its first quadrant sent",
                           id, open_jobs[id].quads_sent, open_jobs[id].slice_of, open_jobs[id].quadrant[0].sent));
            break;
          end
          abort($sformatf("%s: %0d jobs still open and %0d pairs unsent after %0d cycles",
                          what, open_jobs.num(), queued_pairs(), limit));
        end
      end
    endtask

    function int queued_pairs();
      int total = 0;
      for (int s = 0; s < SLICES; s++) total += port_queue[s].size();
      return total;
    endfunction

    task axi_wait(axi_txn txn, int limit = 2000);
      int waited = 0;
      while (!txn.done) begin
        @(posedge vif.clk);
        if (++waited > limit) begin
          abort($sformatf("%s of 0x%03h got no response in %0d cycles", txn.write ? "write" : "read",
                          txn.addr, limit));
        end
      end
    endtask

    function axi_txn axi_post_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = '1);
      axi_txn txn = new(1'b1, address, data, strobe);
      write_queue.push_back(txn);
      return txn;
    endfunction

    function axi_txn axi_post_read(logic [11:0] address);
      axi_txn txn = new(1'b0, address, '0, '0);
      read_queue.push_back(txn);
      return txn;
    endfunction

    task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = '1);
      axi_txn txn = axi_post_write(address, data, strobe);
      axi_wait(txn);
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] data);
      axi_txn txn = axi_post_read(address);
      axi_wait(txn);
      data = txn.data;
    endtask

    task read_status(output logic [31:0] data);
      axi_read(A_STATUS, data);
    endtask

    task write_set(regset set, bit all_contexts = 1'b1, int ctx = 0);
      axi_write(A_LAMBDA, set.read(A_LAMBDA));
      axi_write(A_ENABLE, 32'(set.enable));
      axi_write(A_WEIGHTS_LO, set.read(A_WEIGHTS_LO));
      axi_write(A_WEIGHTS_HI, set.read(A_WEIGHTS_HI));
      for (int c = 0; c < CONTEXTS; c++) begin
        if (!all_contexts && c != ctx) continue;
        axi_write(A_RATES + 12'(8 * c), set.read(A_RATES + 12'(8 * c)));
        axi_write(A_RATES + 12'(8 * c + 4), set.read(A_RATES + 12'(8 * c + 4)));
      end
    endtask

    // Starts a commit and polls STATUS until the copy has been made.
    task commit(int limit = 400);
      logic [31:0] status;
      int start = int'(cyc);
      axi_write(A_CONTROL, 32'h1);
      do begin
        read_status(status);
        if (int'(cyc) - start > limit) begin
          abort($sformatf("commit still pending after %0d cycles", limit));
        end
      end while (status[0] !== 1'b0);
    endtask

    task apply_set(regset set, bit all_contexts = 1'b1, int ctx = 0);
      write_set(set, all_contexts, ctx);
      commit();
    endtask

    // Reads the compared words of the active set and settles the model on the
    // one candidate set that they match whole.
    task resolve_active(string what, output int which);
      logic [31:0] words [8];
      int match_count = 0;
      for (int i = 0; i < 8; i++) axi_read(A_ACTIVE + compared_address(i), words[i]);
      which = -1;
      for (int c = active_lo; c <= active_hi(); c++) begin
        bit same = 1'b1;
        for (int i = 0; i < 8; i++) if (words[i] !== active_history[c].read(compared_address(i))) same = 1'b0;
        if (same) begin
          match_count++;
          if (which < 0) which = c;
        end
      end
      if (which < 0) begin
        fail($sformatf("%s: the active set is none of the %0d candidate sets whole (lambda 0x%h enable 0x%h weights 0x%h_%h)",
                       what, active_hi() - active_lo + 1, words[0], words[1], words[3], words[2]));
        return;
      end
      active_history.push_back(active_history[which].copy());
      active_lo = active_hi();
      commit_ambiguous = 1'b0;
    endtask

    task core_reset(int length);
      core_pulse_left = length;
      @(posedge vif.clk);
    endtask

    task axi_reset(int length);
      axi_pulse_left = length;
      @(posedge vif.clk);
    endtask

    task wait_reset_done(int limit = 400);
      int waited = 0;
      while (core_pulse_left > 0 || axi_pulse_left > 0 || core_in_reset || axi_in_reset ||
             !core_rst_history[3] || !axi_rst_history[3] || vif.rst_n !== 1'b1 || vif.axi_rst_n !== 1'b1) begin
        @(posedge vif.clk);
        if (++waited > limit) begin
          abort("resets did not end");
        end
      end
    endtask

    task wait_axi_edge();
      @(posedge vif.axi_clk);
    endtask

    task start_run(int core_length = 20, int axi_length = 10);
      core_pulse_left = core_length;
      axi_pulse_left = axi_length;
      cycles(2);
      wait_reset_done();
      cycles(2);
    endtask

    function void print_figure(string name, longint value);
      $display("FIGURE %s %0d", name, value);
    endfunction

    // per-slice spacing of results, after the first skip results of each slice
    function longint slice_spacing(int skip, output int count);
      longint worst = 0;
      count = 0;
      for (int s = 0; s < SLICES; s++)
        for (int i = skip + 1; i < slice_results[s].size(); i++) begin
          longint gap = slice_results[s][i] - slice_results[s][i - 1];
          count++;
          if (gap > worst) worst = gap;
        end
      return worst;
    endfunction

    function void clear_slice_results();
      for (int s = 0; s < SLICES; s++) slice_results[s].delete();
    endfunction

    // a register set that differs from two others in every compared word
    function regset distinct_set(regset one, regset two);
      regset set;
      bit clash;
      do begin
        set = random_set();
        clash = 1'b0;
        for (int i = 0; i < 8; i++)
          if (set.read(compared_address(i)) == one.read(compared_address(i)) ||
              set.read(compared_address(i)) == two.read(compared_address(i))) clash = 1'b1;
      end while (clash);
      return set;
    endfunction

    // directed cases from tests/cases

    string case_dir = "tests/cases";

    task run_case(string name);
      int beat = 0;
      int jobs = 0;
      regset set;
      for (int i = 0; i < CASE_JOBS; i++) case_jobs[i] = '0;
      $readmemh({case_dir, "/", name, ".beats.hex"}, case_beats);
      $readmemh({case_dir, "/", name, ".jobs.hex"}, case_jobs);
      if ($isunknown(case_jobs[0]) || case_jobs[0] == '0) begin
        fail($sformatf("case %s: no jobs read from %s", name, case_dir));
        return;
      end
      for (int j = 0; j < CASE_JOBS; j++) begin
        logic [JOB_BITS-1:0] word = case_jobs[j];
        int pairs, ctx, first;
        logic [TAG_BITS-1:0] tag;
        cwe_job job;
        logic [RES_BITS-1:0] reference;
        if ($isunknown(word) || word == '0) break;
        pairs = int'(word[JOB_PAIRS_LSB +: 8]);
        ctx = int'(word[JOB_CTX_LSB +: 4]);
        first = int'(word[JOB_SLICE_LSB +: 8]) % SLICES;
        set = active_history[active_hi()].copy();
        set.lambda = int'(word[JOB_LAMBDA_LSB +: LAMBDA_BITS]);
        set.enable = int'(word[JOB_ENABLE_LSB +: 8]);
        for (int i = 0; i < INDICES; i++) begin
          set.weights[i] = int'(word[JOB_WEIGHTS_LSB + 8 * i +: 8]);
          set.rates[ctx][i] = int'(word[JOB_RATES_LSB + 8 * i +: 8]);
        end
        if (!set.same(active_history[active_hi()]) || active_lo != active_hi()) begin
          wait_jobs(20000, {"case ", name});
          apply_set(set, 1'b0, ctx);
        end
        tag = case_beats[beat][QUADS_LSB +: TAG_BITS];
        job = new(int'(tag[ID_LSB - QUADS_LSB +: ID_BITS]), int'(tag[0 +: QUADS_BITS]),
                  int'(tag[CTX_LSB - QUADS_LSB +: CTX_BITS]));
        if (job.ctx != ctx || job.pairs() != pairs)
          fail($sformatf("case %s job %0d: tag and job word disagree", name, j));
        for (int q = 0; q < pairs; q++) begin
          cwe_pair pair = new();
          pair.tag0 = case_beats[beat][QUADS_LSB +: TAG_BITS];
          pair.tag_given = 1'b1;
          for (int b = 0; b < BEATS_PER_BLOCK; b++) pair.load_beat(b, case_beats[beat + b]);
          beat += BEATS_PER_BLOCK;
          pair.finish();
          job.quadrant.push_back(pair);
        end
        job.has_expect = 1'b1;
        job.expect_word = word[JOB_RESULT_LSB +: RES_BITS];
        reference = job.result(set);
        if (reference != job.expect_word)
          fail($sformatf("case %s job %0d: bench reference %s, model %s", name, j,
                         result_text(reference), result_text(job.expect_word)));
        if (open_jobs.exists(job.id)) wait_jobs(20000, {"case ", name});
        enqueue_job(job, first);
        jobs++;
      end
      wait_jobs(40000, {"case ", name});
      note($sformatf("case %s: %0d jobs checked against the model", name, jobs));
    endtask

    // runs

    // a random set in which most indices are enabled
    function regset full_set();
      regset set = random_set();
      if (rnd(0, 3) == 0) set.enable = 255;
      return set;
    endfunction

    task singles(int rounds, int ctx = -1, int kind = -1);
      for (int r = 0; r < rounds; r++)
        for (int s = 0; s < SLICES; s++)
          enqueue_job(make_job(0, ctx < 0 ? rnd(0, CONTEXTS - 1) : ctx, kind < 0 ? random_kind() : kind), s);
    endtask

    task wait_sent(cwe_pair pair, int limit, string what);
      int waited = 0;
      while (pair.sent < BEATS_PER_BLOCK) begin
        @(posedge vif.clk);
        if (++waited > limit) begin
          abort($sformatf("%s: only %0d beats sent after %0d cycles", what, pair.sent, limit));
        end
      end
    endtask

    task read_all(bit active);
      logic [31:0] data;
      for (logic [11:0] address = A_LAMBDA; address <= A_WEIGHTS_HI; address += 12'd4)
        axi_read(active ? A_ACTIVE + address : address, data);
      for (logic [11:0] address = A_RATES; address <= A_SET_LAST; address += 12'd4)
        axi_read(active ? A_ACTIVE + address : address, data);
    endtask

    task write_compared(regset set);
      for (int i = 0; i < 8; i++)
        axi_write(compared_address(i), i == 1 ? 32'(set.enable) : set.read(compared_address(i)));
    endtask

    function bit same_compared(regset one, regset two);
      for (int i = 0; i < 8; i++) if (one.read(compared_address(i)) != two.read(compared_address(i))) return 1'b0;
      return 1'b1;
    endfunction

    task poll_commit_done(int limit, string what);
      logic [31:0] status;
      int start = int'(cyc);
      do begin
        read_status(status);
        if (int'(cyc) - start > limit) begin
          abort($sformatf("%s: STATUS still shows a pending commit after %0d cycles", what, limit));
        end
      end while (status[0] !== 1'b0);
    endtask

    // The phase check above needs recon_in to show through at least once.
    function void check_group0_moves();
      if (group0_moves == 0) fail("no output of the top's flops moved in shift, so the group 0 phase went unchecked");
    endfunction

    // Stops the encoder and the AXI master, then raises scan_en.
    task enter_shift();
      ports_held = 1'b1;
      res_held = 1'b1;
      flush_request = 1'b1;
      scan_quiet = 1'b1;
      scan_request = 1'b1;
      scan_fill = 1'b1;
    endtask

    // 1: all slices busy, the cycle figure, and requests that meet in one cycle

    task run_workload();
      int count;
      longint worst;
      start_run();
      apply_set(full_set());

      print_figure("busy_from_ns", longint'($realtime));
      for (int r = 0; r < WORKLOAD_ROUNDS; r++)
        for (int s = 0; s < SLICES; s++)
          enqueue_job(make_job(rnd(0, 9) == 0 ? rnd(5, 7) : 0, rnd(0, CONTEXTS - 1), random_kind()), s);
      wait_jobs(WORKLOAD_ROUNDS * 2 * PAIR_BUDGET + 2000, "workload");
      print_figure("busy_to_ns", longint'($realtime));
      worst = slice_spacing(2, count);
      print_figure("pair_cycles", worst);
      print_figure("lanes", LANES);
      if (count < SLICES * (WORKLOAD_ROUNDS - 3))
        fail($sformatf("only %0d result spacings measured", count));
      if (worst > PAIR_BUDGET)
        fail($sformatf("a slice took %0d cycles for a pair in steady state, budget %0d", worst, PAIR_BUDGET));

      // eight requests in one cycle, a pooled group, then single pairs
      clear_slice_results();
      cycles(20);
      singles(1);
      enqueue_job(make_job(3, rnd(0, CONTEXTS - 1), -1), 0);
      singles(3);
      wait_jobs(8 * PAIR_BUDGET + 2000, "requests in one cycle");
      worst = slice_spacing(0, count);
      note($sformatf("requests in one cycle: %0d spacings, longest %0d cycles", count, worst));
      if (worst > PAIR_BUDGET)
        fail($sformatf("with requests in one cycle a slice took %0d cycles for a pair, budget %0d",
                       worst, PAIR_BUDGET));
    endtask

    // 2: shift with random fill, for power

    task run_shift();
      logic [31:0] data;
      start_run();
      apply_set(full_set());
      singles(1);
      wait_jobs(3000, "functional start");

      enter_shift();
      cycles(4);
      group0_moves = 0;
      shift_check = 1'b1;
      print_figure("shift_from_ns", longint'($realtime));
      cycles(SHIFT_CYCLES);
      print_figure("shift_to_ns", longint'($realtime));
      shift_check = 1'b0;
      check_group0_moves();
      scan_request = 1'b0;
      cycles(16);
      scan_fill = 1'b0;
      core_reset(CORE_RESET_MIN + 4);
      axi_reset(AXI_RESET_MIN + 2);
      wait_reset_done();
      scan_quiet = 1'b0;
      ports_held = 1'b0;
      res_held = 1'b0;
      cycles(4);

      axi_read(A_ID, data);
      apply_set(full_set());
      singles(1);
      wait_jobs(3000, "after shift");
    endtask

    // 3: pooled groups of every size

    task run_groups();
      int sizes [] = '{1, 2, 3, 4, 0, 1, 4, 2, 3, 0, 2, 1, 3, 4, 0, 1};
      start_run();
      apply_set(full_set());
      run_case("group128");
      run_case("random");

      apply_set(full_set());
      foreach (sizes[i]) enqueue_job(make_job(sizes[i], rnd(0, CONTEXTS - 1), -1), rnd(0, SLICES - 1));
      wait_jobs(40000, "random groups");
      split_groups(SPLIT_GROUP_ROUNDS);
    endtask

    // Groups of 16 on the near-tie registers, whose two quadrants on a slice
    // are balanced only together. The second quadrants are held back until
    // pass one has read the first bank, so every slice waits at the bank
    // boundary, and sums that lose either quadrant there move the choice.
    task split_groups(int rounds);
      int weight [2];
      for (int round = 0; round < rounds; round++) begin
        apply_near_tie_set(1'b1, weight);
        for (int ctx = 0; ctx < 2; ctx++) begin
          cwe_job job = new(alloc_id(), MAX_QUADS, ctx);
          for (int s = 0; s < SLICES; s++) begin
            cwe_pair first = new();
            cwe_pair second = new();
            do first.fill_balanced(weight[0], weight[1], second);
            while (d256(first.s00, first.s11, first.s01, weight[0]) ==
                   d256(first.s00, first.s11, first.s01, weight[1]));
            if (d256(first.s00 + second.s00, first.s11 + second.s11, first.s01 + second.s01, weight[0]) !=
                d256(first.s00 + second.s00, first.s11 + second.s11, first.s01 + second.s01, weight[1]))
              fail($sformatf("split quadrants for weights %0d and %0d are not balanced", weight[0], weight[1]));
            job.quadrant.push_back(first);
            job.quadrant.push_back(second);
          end
          for (int s = 0; s < SLICES; s++) put_pair(job, 2 * s, s);
          for (int s = 0; s < SLICES; s++) wait_sent(job.quadrant[2 * s], 2000, "first quadrants of a split group");
          cycles(BANK_WAIT);
          for (int s = 0; s < SLICES; s++) put_pair(job, 2 * s + 1, s);
          wait_jobs(4000, $sformatf("split group, round %0d", round));
        end
      end
    endtask

    // 4: the issue-order rule broken, as the interface allows

    task put_pair(cwe_job job, int q, int slice);
      cwe_pair pair = job.quadrant[q];
      pair.port = slice;
      pair.tag0 = job.tag();
      job.slice_of.push_back(slice);
      port_queue[slice].push_back(pair);
      if (!open_jobs.exists(job.id)) begin
        job.set_lo = active_lo;
        open_jobs[job.id] = job;
      end
    endtask

    task run_order();
      cwe_job x, y, z;
      int z_early;
      logic [31:0] status;
      start_run();
      apply_set(full_set());
      x = make_job(1, rnd(0, CONTEXTS - 1), 0);
      y = make_job(0, rnd(0, CONTEXTS - 1), 0);
      z = make_job(0, rnd(0, CONTEXTS - 1), 0);

      put_pair(x, 0, 0);
      put_pair(y, 0, 0);
      put_pair(z, 0, 0);
      wait_sent(y.quadrant[0], 3 * PAIR_BUDGET, "second pair on slice 0");
      cycles(12);
      z_early = z.quadrant[0].sent;
      order_watch = 1'b1;
      read_status(status);
      if (status[8] !== 1'b1) fail($sformatf("STATUS 0x%08h does not show slice 0 busy", status));
      cycles(800);
      order_watch = 1'b0;
      if (z.quadrant[0].sent != z_early)
        fail($sformatf("slice 0 took %0d beats of a third pair while full", z.quadrant[0].sent - z_early));
      note($sformatf("slice 0 took %0d beats of the third pair before pred0_ready fell", z_early));
      if (!open_jobs.exists(x.id) || !open_jobs.exists(y.id))
        fail("a result left before the group's missing quadrant was sent");

      put_pair(x, 1, 1);
      wait_jobs(6 * PAIR_BUDGET, "broken issue order");
    endtask

    // 5: random gaps on every handshake

    bit background_stop = 1'b0;
    bit background_done = 1'b0;

    task background_axi();
      logic [11:0] reads [] = '{A_ID, A_CONTROL, A_STATUS, A_LAMBDA, A_ENABLE, A_WEIGHTS_LO, A_WEIGHTS_HI,
                                A_RATES + 12'h38, A_ACTIVE + A_LAMBDA, A_ACTIVE + A_WEIGHTS_HI,
                                A_ACTIVE + A_RATES + 12'h7C, 12'h00C, 12'h180, 12'h804, 12'hFFC};
      logic [31:0] data;
      while (!background_stop) begin
        if (rnd(0, 99) < 60) begin
          axi_read(reads[rnd(0, reads.size() - 1)], data);
        end else begin
          logic [11:0] address;
          logic [31:0] value = $urandom;
          case (rnd(0, 3))
            0: address = A_LAMBDA;
            1: address = A_ENABLE;
            2: begin
              address = rnd(0, 1) ? A_WEIGHTS_LO : A_WEIGHTS_HI;
              for (int b = 0; b < 4; b++) value[8*b +: 8] = 8'(rnd(0, 18));
            end
            default: address = A_RATES + 12'(4 * rnd(0, 2 * CONTEXTS - 1));
          endcase
          axi_write(address, value, 4'(rnd(1, 15)));
        end
      end
      background_done = 1'b1;
    endtask

    task run_backpressure();
      int sizes [] = '{0, 0, 1, 0, 2, 0, 3, 5, 0, 4, 0, 1, 0, 0, 2, 6, 0, 3, 0, 1, 0, 4, 0, 0};
      logic [31:0] status;
      start_run();
      apply_set(full_set());
      pred_gap_pct = 35;
      res_ready_pct = 50;
      axi_gap_pct = 40;
      axi_ready_pct = 50;
      fork
        background_axi();
      join_none

      foreach (sizes[i]) enqueue_job(make_job(sizes[i], rnd(0, CONTEXTS - 1), -1), rnd(0, SLICES - 1));
      singles(2);
      cycles(1200);

      // results held back until every slice is full
      res_ready_pct = 0;
      cycles(1200);
      read_status(status);
      if (status[15:8] !== 8'hFF)
        fail($sformatf("STATUS 0x%08h does not show every slice holding a pair while results wait", status));
      res_ready_pct = 50;
      cycles(600);

      // a commit of whatever the background writes left
      commit(2000);
      wait_jobs(60000, "backpressure");
      background_stop = 1'b1;
      for (int i = 0; i < 5000 && !background_done; i++) @(posedge vif.clk);
      if (!background_done) fail("background AXI traffic did not end");
    endtask

    // 6: the register port

    task run_axi();
      logic [31:0] data, status;
      logic [11:0] unmapped [] = '{12'h00C, 12'h020, 12'h0FC, 12'h180, 12'h7FC, 12'h800, 12'h80C,
                                   12'h820, 12'h8FC, 12'h980, 12'hFFC};
      logic [11:0] address;
      axi_txn control, first_status, late_write;
      regset set;
      cwe_job job;
      start_run();

      // reset values
      axi_read(A_ID, data);
      axi_read(A_CONTROL, data);
      axi_read(A_STATUS, data);
      read_all(1'b0);
      read_all(1'b1);
      axi_read(A_LAMBDA + 12'd2, data);

      // addresses outside the map, and read-only registers
      foreach (unmapped[i]) begin
        axi_read(unmapped[i], data);
        axi_write(unmapped[i], $urandom);
      end
      axi_write(A_ID, $urandom);
      axi_write(A_STATUS, 32'hFFFF_FFFF);
      axi_write(A_ACTIVE + A_LAMBDA, $urandom);
      axi_write(A_ACTIVE + A_WEIGHTS_LO, 32'h0101_0101);
      axi_write(A_ACTIVE + A_RATES + 12'h44, $urandom);
      axi_read(A_ID, data);
      read_all(1'b0);
      read_all(1'b1);

      // byte strobes on every writable register
      for (address = A_LAMBDA; address <= A_WEIGHTS_HI; address += 12'd4) begin
        for (int strobe = 1; strobe < 16; strobe++) begin
          logic [31:0] value = $urandom;
          if (address == A_WEIGHTS_LO || address == A_WEIGHTS_HI)
            for (int b = 0; b < 4; b++) value[8*b +: 8] = 8'(rnd(0, MAX_WEIGHT));
          axi_write(address, value, 4'(strobe));
          axi_read(address, data);
        end
      end
      for (address = A_RATES; address <= A_SET_LAST; address += 12'd4) begin
        axi_write(address, $urandom, 4'(rnd(1, 15)));
        axi_read(address, data);
      end
      axi_write(A_LAMBDA, 32'hFFFF_FFFF);
      axi_read(A_LAMBDA, data);
      axi_write(A_ENABLE, 32'h0);
      axi_read(A_ENABLE, data);
      axi_write(A_ENABLE, 32'hFFFF_FFFF);
      axi_read(A_ENABLE, data);

      // weights above 16 are refused whole
      axi_write(A_WEIGHTS_LO, 32'h1010_1010);
      axi_write(A_WEIGHTS_HI, 32'h0000_0000);
      for (int b = 0; b < 4; b++) begin
        for (int value = MAX_WEIGHT + 1; value < 256; value += 79) begin
          logic [31:0] word = 32'h0304_0506;
          word[8*b +: 8] = 8'(value);
          axi_write(A_WEIGHTS_LO, word);
          axi_write(A_WEIGHTS_HI, word, 4'hF);
          axi_write(A_WEIGHTS_HI, word, 4'hF & ~(4'h1 << b));
        end
      end
      axi_read(A_WEIGHTS_LO, data);
      axi_read(A_WEIGHTS_HI, data);

      // CONTROL with bit 0 clear or its byte not written starts nothing
      axi_write(A_CONTROL, 32'hFFFF_FFFE);
      axi_write(A_CONTROL, 32'hFFFF_FFFF, 4'b1110);
      cycles(20);
      read_status(status);

      // a read and a write of one address at once
      for (int i = 0; i < 12; i++) begin
        address = i % 3 == 0 ? A_LAMBDA : i % 3 == 1 ? A_RATES + 12'h10 : A_WEIGHTS_HI;
        fork
          axi_write(address, address == A_WEIGHTS_HI ? 32'h0A0B_0C0D + i : $urandom);
          begin
            repeat (i % 4 == 3 ? 2 : 0) wait_axi_edge();
            axi_read(address, data);
          end
        join
      end
      note($sformatf("a read and a write of one address were taken in one cycle %0d times", same_cycle_hits));

      // a commit: STATUS from the cycle after CONTROL, the copy, and a write held back meanwhile
      set = full_set();
      write_set(set);
      control = axi_post_write(A_CONTROL, 32'h1);
      while (!control.taken) @(posedge vif.clk);
      first_status = axi_post_read(A_STATUS);
      late_write = axi_post_write(A_RATES + 12'h2C, $urandom);
      axi_wait(first_status);
      if (first_status.take_cycle == control.take_cycle + 1 && first_status.data[0] !== 1'b1)
        fail("STATUS bit 0 is not set in the cycle after the CONTROL write was taken");
      if (first_status.take_cycle != control.take_cycle + 1)
        note($sformatf("STATUS read taken %0d AXI cycles after CONTROL", first_status.take_cycle - control.take_cycle));
      poll_commit_done(COMMIT_LIMIT + 40, "commit on an idle evaluator");
      axi_wait(late_write);
      read_status(status);
      read_all(1'b1);
      read_all(1'b0);

      // the commit time on an idle evaluator
      for (int i = 0; i < 4; i++) begin
        axi_txn poll;
        longint done_at = -1;
        axi_write(A_LAMBDA, $urandom);
        control = axi_post_write(A_CONTROL, 32'h1);
        while (!control.taken) @(posedge vif.clk);
        do begin
          poll = axi_post_read(A_STATUS);
          axi_wait(poll);
          if (poll.data[0] === 1'b0) done_at = poll.take_cycle;
        end while (done_at < 0 && poll.take_cycle < control.take_cycle + 100);
        if (done_at < 0 || 2 * (done_at - control.take_cycle) > COMMIT_LIMIT)
          fail($sformatf("commit on an idle evaluator not seen done within %0d cycles of CONTROL (%0d)",
                         COMMIT_LIMIT, 2 * (done_at - control.take_cycle)));
        axi_wait(control);
      end

      // STATUS shows the slices that hold pairs
      job = make_job(0, 3, 0);
      enqueue_job(job, 3);
      wait_sent(job.quadrant[0], 1000, "pair on slice 3");
      cycles(10);
      read_status(status);
      if (status[15:8] !== 8'b0000_1000)
        fail($sformatf("STATUS 0x%08h with one pair on slice 3", status));
      wait_jobs(2000, "pair on slice 3");
      cycles(30);
      read_status(status);
      if (status !== 32'h0) fail($sformatf("STATUS 0x%08h when idle", status));

      // A slice stays busy until its cost is taken. The result of slice 0
      // waits at the port, so on slices 1 to 7 the first cost waits in the
      // result merge and the second at the slice, which holds nothing else.
      res_held = 1'b1;
      enqueue_job(make_job(0, 3, 0), 0);
      for (int i = 0; i < 3000 && !res_prev_valid; i++) @(posedge vif.clk);
      if (!res_prev_valid) fail("no result came from slice 0 while res_ready was held low");
      for (int r = 0; r < 2; r++)
        for (int s = 1; s < SLICES; s++) enqueue_job(make_job(0, 3, 0), s);
      cycles(8 * PAIR_BUDGET);
      read_status(status);
      if (status[15:8] !== 8'hFE)
        fail($sformatf("STATUS 0x%08h with costs waiting on slices 1 to 7 and slice 0 empty", status));
      res_held = 1'b0;
      wait_jobs(4000, "costs waiting");
      cycles(30);
      read_status(status);
      if (status !== 32'h0) fail($sformatf("STATUS 0x%08h when idle", status));

      // a full update and its commit while pairs flow
      singles(4);
      cycles(300);
      write_set(full_set());
      cycles(100);
      commit(2000);
      read_all(1'b1);
      wait_jobs(20000, "commit during traffic");
      singles(1);
      wait_jobs(3000, "after the commit");
    endtask

    // 7: every weight on extreme samples

    task run_weights();
      start_run();
      run_case("example");
      run_case("weights");
      near_ties(NEAR_TIE_ROUNDS);
    endtask

    // Near-ties. Every index takes one of two weights, and every pair is built
    // so that both weights give exactly the same distortion, so the choice
    // rests on the rates alone. In each context one index is cheapest, and an
    // index of the other weight ties with it (when later) or misses it by one
    // rate step (when earlier); the rest are at most two steps dearer. The two
    // contexts 2s and 2s + 1 put the winner on different weights, so an error
    // of either sign in a sum, in the cost of an index or in the minimum
    // changes the index chosen in at least one of them.
    task apply_near_tie_set(bit small_lambda, output int weight [2]);
      regset set = active_history[active_hi()].copy();
      int count [2];
      int winner, rival, base, first_winner;
      do begin
        weight[0] = rnd(0, MAX_WEIGHT);
        weight[1] = rnd(0, MAX_WEIGHT);
      end while (weight[0] == weight[1] || (weight[0] + weight[1]) % MAX_WEIGHT == 0);
      do begin
        count = '{0, 0};
        for (int i = 0; i < INDICES; i++) begin
          int k = rnd(0, 1);
          set.weights[i] = weight[k];
          count[k]++;
        end
      end while (count[0] == 0 || count[1] == 0);
      set.enable = 255;
      set.lambda = small_lambda ? 1 : rnd(2, (1 << LAMBDA_BITS) - 1);

      for (int ctx = 0; ctx < CONTEXTS; ctx += 2) begin
        for (int k = 0; k < 2; k++) begin
          // the first context of the two may pick either weight, the second the other
          do winner = rnd(0, INDICES - 1);
          while (k == 1 && set.weights[winner] == set.weights[first_winner]);
          do rival = rnd(0, INDICES - 1);
          while (set.weights[rival] == set.weights[winner]);
          base = rnd(0, 200);
          for (int i = 0; i < INDICES; i++)
            set.rates[ctx + k][i] = base + (i == winner ? 0 : i == rival ? (rival < winner ? 1 : 0)
                                                        : rnd(i > winner ? 0 : 1, 2));
          first_winner = winner;
        end
      end
      apply_set(set);
    endtask

    // single pairs, contexts 2s and 2s + 1 on slice s
    task near_ties(int rounds);
      int weight [2];
      for (int round = 0; round < rounds; round++) begin
        apply_near_tie_set(round % 3 != 2, weight);
        for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
          cwe_job job = new(alloc_id(), 0, ctx);
          cwe_pair pair = new();
          pair.fill_balanced(weight[0], weight[1]);
          if (d256(pair.s00, pair.s11, pair.s01, weight[0]) != d256(pair.s00, pair.s11, pair.s01, weight[1]))
            fail($sformatf("near-tie pair for weights %0d and %0d is not balanced", weight[0], weight[1]));
          job.quadrant.push_back(pair);
          enqueue_job(job, ctx / 2);
        end
        wait_jobs(4000, $sformatf("near-ties, round %0d", round));
      end
    endtask

    // 8: core reset alone

    task run_reset_core();
      regset first, second;
      axi_txn reads [$];
      axi_txn control;
      int which;
      logic [31:0] data;
      bit waiting;
      start_run();
      first = full_set();
      apply_set(first);
      second = distinct_set(first, reset_set());
      second.enable = 255;
      write_set(second);
      res_ready_pct = 80;
      singles(4);
      cycles(450);

      // reset in mid-traffic, with AXI transfers before, during and after it
      for (int i = 0; i < 6; i++) reads.push_back(axi_post_read(i % 2 ? A_ID : A_RATES + 12'(8 * i)));
      flush_request = 1'b1;
      core_reset(CORE_RESET_MIN);
      while (!core_in_reset) @(posedge vif.clk);
      control = axi_post_write(A_CONTROL, 32'h1);
      singles(1);
      for (int i = 0; i < 4; i++) reads.push_back(axi_post_read(A_LAMBDA + 12'(4 * i)));
      wait_reset_done();
      axi_wait(control);
      foreach (reads[i]) begin
        axi_wait(reads[i]);
        if (reads[i].aborted) fail("an AXI transfer was cut by rst_n");
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!ready_seen[s]) fail($sformatf("pred%0d_ready not high after the reset", s));
        else if (ready_first_cycle[s] - core_reset_ends > 4)
          note($sformatf("pred%0d_ready rose %0d cycles after the reset ended", s, ready_first_cycle[s] - core_reset_ends));
      end
      poll_commit_done(200, "commit pending across rst_n");
      resolve_active("commit pending across rst_n", which);
      if (which >= 0 && !same_compared(active_history[which], reset_set()))
        fail("the commit pending across rst_n was not cancelled: the active set is not the reset set");
      read_all(1'b0);
      wait_jobs(20000, "after rst_n in traffic");

      // minimum length while idle, with a pair waiting for the first cycle after it
      core_reset(CORE_RESET_MIN);
      while (!core_in_reset) @(posedge vif.clk);
      singles(1);
      wait_reset_done();
      wait_jobs(4000, "after a minimum rst_n");

      // a result waiting at the port is lost
      res_held = 1'b1;
      singles(1);
      waiting = 1'b0;
      for (int i = 0; i < 3000 && !waiting; i++) begin
        @(posedge vif.clk);
        waiting = res_prev_valid;
      end
      if (!waiting) fail("no result came while res_ready was held low");
      flush_request = 1'b1;
      core_reset(CORE_RESET_MIN);
      while (!core_in_reset) @(posedge vif.clk);
      res_held = 1'b0;
      wait_reset_done();
      cycles(600);
      singles(1);
      wait_jobs(4000, "after a reset with a result waiting");
      axi_read(A_ID, data);
    endtask

    // 9: AXI reset alone

    task run_reset_axi();
      regset first, second;
      axi_txn cut, after;
      logic [31:0] data;
      start_run();
      first = full_set();
      apply_set(first);
      second = distinct_set(first, reset_set());
      write_set(second);
      singles(4);
      cycles(300);

      // a read cut by the reset, and one waiting for its first cycle
      axi_ready_pct = 0;
      cut = axi_post_read(A_WEIGHTS_HI);
      while (!cut.taken) @(posedge vif.clk);
      cycles(4);
      axi_reset(AXI_RESET_MIN);
      while (!axi_in_reset) @(posedge vif.clk);
      axi_ready_pct = 100;
      after = axi_post_read(A_LAMBDA);
      wait_reset_done();
      axi_wait(after);
      if (!cut.aborted) fail("a read cut by axi_rst_n was answered");
      note($sformatf("first read after axi_rst_n taken %0d AXI cycles after the reset ended",
                     after.take_cycle - axi_reset_ends));
      read_all(1'b0);
      read_all(1'b1);
      read_status(data);
      wait_jobs(20000, "traffic across axi_rst_n");

      // a write cut before its response
      axi_ready_pct = 0;
      cut = axi_post_write(A_RATES + 12'h10, $urandom);
      while (!cut.taken) @(posedge vif.clk);
      axi_reset(AXI_RESET_MIN);
      while (!axi_in_reset) @(posedge vif.clk);
      axi_ready_pct = 100;
      after = axi_post_write(A_LAMBDA, 32'h0012_3456);
      wait_reset_done();
      axi_wait(after);
      cycles(20);
      axi_read(A_RATES + 12'h10, data);
      axi_read(A_LAMBDA, data);

      // the commit still works, and the traffic follows it
      apply_set(second);
      singles(1);
      wait_jobs(4000, "after axi_rst_n");
    endtask

    // 10: both resets, from a random start and across a commit

    task both_resets(int stagger);
      flush_request = 1'b1;
      wait_axi_edge();
      if (stagger >= 0) begin
        core_reset(CORE_RESET_MIN);
        repeat (stagger) @(posedge vif.clk);
        axi_reset(AXI_RESET_MIN);
      end else begin
        axi_reset(AXI_RESET_MIN);
        repeat (-stagger) @(posedge vif.clk);
        core_reset(CORE_RESET_MIN);
      end
    endtask

    task run_reset_both();
      axi_txn control, early;
      logic [31:0] data;
      int which;
      int outcome [3][3];
      string kinds [3] = '{"rst_n", "axi_rst_n", "both"};
      start_run(CORE_RESET_MIN, AXI_RESET_MIN);
      axi_read(A_ID, data);
      axi_read(A_STATUS, data);
      read_all(1'b1);
      read_all(1'b0);
      singles(1);
      wait_jobs(3000, "after the first reset");

      // together and overlapping, in traffic
      for (int stagger = -6; stagger <= 6; stagger += 6) begin
        apply_set(full_set());
        singles(2);
        cycles(300);
        both_resets(stagger);
        while (!core_in_reset || !axi_in_reset) @(posedge vif.clk);
        early = axi_post_read(A_ID);
        singles(1);
        wait_reset_done();
        axi_wait(early);
        axi_read(A_ACTIVE + A_LAMBDA, data);
        axi_read(A_WEIGHTS_LO, data);
        wait_jobs(4000, $sformatf("after both resets %0d cycles apart", stagger));
      end

      // a reset in every cycle of the commit handshake, counted from the cycle
      // in which the CONTROL write is presented
      foreach (outcome[k, o]) outcome[k][o] = 0;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = -6; offset <= 24; offset += (kind == 0 ? 1 : 2)) begin
          regset previous_set, next_set;
          // the old set must differ from the reset values, or the outcomes look alike
          if (same_compared(active_history[active_hi()], reset_set())) begin
            write_compared(distinct_set(reset_set(), reset_set()));
            commit();
          end
          previous_set = active_history[active_hi()];
          next_set = distinct_set(previous_set, reset_set());
          write_compared(next_set);
          wait_axi_edge();
          if (offset >= 0) control = axi_post_write(A_CONTROL, 32'h1);
          repeat (offset < 0 ? 0 : offset) @(posedge vif.clk);
          if (kind != 1) core_reset(CORE_RESET_MIN);
          if (kind != 0) axi_reset(AXI_RESET_MIN);
          if (offset < 0) begin
            repeat (-offset - 1) @(posedge vif.clk);
            control = axi_post_write(A_CONTROL, 32'h1);
          end
          wait_reset_done();
          axi_wait(control);
          poll_commit_done(200, $sformatf("%s %0d cycles into a commit", kinds[kind], offset));
          resolve_active($sformatf("%s %0d cycles into a commit", kinds[kind], offset), which);
          if (which >= 0) begin
            regset now = active_history[which];
            int label = same_compared(now, next_set) ? 1 : same_compared(now, reset_set()) ? 2 : 0;
            outcome[kind][label]++;
            if (kind != 1 && label == 0)
              fail($sformatf("%s %0d cycles into a commit left the old active set", kinds[kind], offset));
            if (kind == 1 && label == 2)
              fail($sformatf("axi_rst_n %0d cycles into a commit reset the active set", offset));
          end
          axi_read(A_LAMBDA, data);
        end
        note($sformatf("%s in a commit: old set %0d, new set %0d, reset values %0d",
                       kinds[kind], outcome[kind][0], outcome[kind][1], outcome[kind][2]));
      end
      apply_set(full_set());
      singles(1);
      wait_jobs(4000, "after the commit sweep");
    endtask

    // 11: scan entry and exit at every phase

    task run_scan_seq();
      axi_txn early;
      logic [31:0] data;
      start_run();
      for (int variant = 0; variant < 8; variant++) begin
        int length = 40 + variant % 4;
        apply_set(full_set(), 1'b0, 0);
        singles(1, 0);
        cycles(rnd(20, 300));
        axi_read(A_ID, data);

        wait_axi_edge();
        if (variant >= 4) @(posedge vif.clk);
        enter_shift();
        cycles(4);
        group0_moves = 0;
        shift_check = 1'b1;
        shift_traffic = 1'b1;
        cycles(length - 4);
        shift_check = 1'b0;
        check_group0_moves();
        shift_traffic = 1'b0;
        scan_request = 1'b0;
        cycles(14);
        scan_fill = 1'b0;

        core_reset(CORE_RESET_MIN);
        axi_reset(AXI_RESET_MIN);
        while (!core_in_reset || !axi_in_reset) @(posedge vif.clk);
        scan_quiet = 1'b0;
        ports_held = 1'b0;
        res_held = 1'b0;
        early = axi_post_read(A_ID);
        wait_reset_done();
        axi_wait(early);
        read_status(data);
        apply_set(full_set(), 1'b0, 0);
        singles(1, 0);
        wait_jobs(4000, $sformatf("after scan, variant %0d", variant));
      end
    endtask

    // 12: commits swept across the evaluator

    task run_commit();
      cwe_job job;
      cwe_job trial [SLICES];
      longint latency;
      int earlier = 0, later = 0, either = 0;
      int ctx = 5;
      start_run();
      apply_set(full_set());

      // latency of a lone pair, from its last beat to its result
      job = make_job(0, ctx, 0);
      enqueue_job(job, 0);
      wait_jobs(2000, "lone pair");
      latency = job.done_cycle - job.quadrant[0].last_cycle;
      note($sformatf("a lone pair's result comes %0d cycles after its last beat", latency));

      // commit times from before the sums to after the index, in steps of the stagger
      for (longint offset = latency - 200; offset <= latency - 104; offset += SLICES) begin
        regset old_set = active_history[active_hi()];
        regset new_set = distinct_set(old_set, reset_set());
        new_set.enable = 255;
        write_set(new_set, 1'b0, ctx);
        for (int s = 0; s < SLICES; s++) begin
          trial[s] = make_job(0, ctx, 0);
          enqueue_job(trial[s], s);
          @(posedge vif.clk);
        end
        wait_sent(trial[0].quadrant[0], 1000, "commit sweep");
        while (cyc < trial[0].quadrant[0].last_cycle + offset) @(posedge vif.clk);
        commit(2000);
        wait_jobs(4000, "commit sweep");
        for (int s = 0; s < SLICES; s++) begin
          bit on_old = trial[s].seen == trial[s].result(old_set);
          bit on_new = trial[s].seen == trial[s].result(active_history[active_hi()]);
          if (on_old && on_new) either++;
          else if (on_old) earlier++;
          else if (on_new) later++;
        end
      end
      note($sformatf("commit sweep: %0d results on the earlier set, %0d on the later, %0d on either",
                     earlier, later, either));
      if (earlier == 0 || later == 0) fail("the commit sweep did not cross the evaluation of a request");
    endtask

    // shared steps of the port, order and capture runs

    // Every slice loads a pair while the result before it waits at the port.
    task load_every_port();
      bit waiting = 1'b0;
      res_held = 1'b1;
      singles(1, -1, 0);
      for (int i = 0; i < 3000 && !waiting; i++) begin
        @(posedge vif.clk);
        waiting = res_prev_valid;
      end
      if (!waiting) fail("no result came while res_ready was held low");
      singles(1, -1, 0);
      cycles(24);
    endtask

    // A write and a read answered, with bready and rready held low.
    task answer_and_hold();
      axi_txn write, read;
      axi_ready_pct = 0;
      write = axi_post_write(A_LAMBDA, 32'(rnd(1, 255)));
      read = axi_post_read(A_ID);
      while (!write.taken || !read.taken) @(posedge vif.clk);
      cycles(8);
      if (vif.bvalid !== 1'b1 || vif.rvalid !== 1'b1)
        note($sformatf("answers not both waiting: bvalid %b rvalid %b", vif.bvalid, vif.rvalid));
    endtask

    // With both resets in effect the ports are used again, and a read and a
    // pair wait for the first cycle after them.
    task resume_after_resets(string what);
      axi_txn early;
      logic [31:0] data;
      while (!core_in_reset || !axi_in_reset) @(posedge vif.clk);
      scan_quiet = 1'b0;
      ports_held = 1'b0;
      res_held = 1'b0;
      scan_valids = 1'b0;
      requests_kept = 1'b0;
      scan_fill = 1'b0;
      axi_ready_pct = 100;
      edge_watch = 1'b0;
      early = axi_post_read(A_ID);
      singles(1);
      wait_reset_done();
      axi_wait(early);
      if (early.aborted) fail($sformatf("%s: the read waiting for the end of the resets was lost", what));
      read_status(data);
      wait_jobs(4000, what);
    endtask

    task reset_after_shift(string what);
      scan_request = 1'b0;
      cycles(16);
      core_reset(CORE_RESET_MIN);
      axi_reset(AXI_RESET_MIN);
      resume_after_resets(what);
    endtask

    // 13: resets that arrive in shift or in a dead time

    task run_reset_ports();
      int offsets [] = '{3, 5, 12, 13, 14, 15, 16, 17, 18, 19};
      start_run();
      apply_set(full_set());

      // rst_n in shift, with scan_en lowered in the same cycle or kept high
      for (int keep = 0; keep < 2; keep++) begin
        foreach (offsets[i]) begin
          longint k, r, h;
          string scan = keep ? "kept high" : "lowered";
          string what = $sformatf("rst_n at k+%0d, scan_en %s", offsets[i], scan);
          load_every_port();
          k = cyc + 2;
          until_core_edge(k);
          enter_shift();
          scan_valids = 1'b1;
          r = k + offsets[i];
          h = r + CORE_RESET_MIN;
          hold_low({what, ", shift"}, k + 2, r, 1'b1, 1'b1, "k", k);
          hold_low(what, r + 2, h + 1, 1'b1, 1'b0, "r", r);
          until_core_edge(r);
          core_pulse_left = CORE_RESET_MIN;
          if (!keep) scan_request = 1'b0;

          // the AXI side was in shift too
          until_axi_edge(next_axi_edge(r + 8));
          axi_pulse_left = AXI_RESET_MIN;
          if (keep) begin
            until_core_edge(h);
            scan_request = 1'b0;
          end
          resume_after_resets(what);
        end
      end

      // axi_rst_n in the last turn of shift or in the dead time after it
      for (int phase = 0; phase < 2; phase++) begin
        for (int offset = -3; offset <= 4; offset++) begin
          longint k, e, a;
          string what;
          // k on an axi_clk edge in phase 0, so a is one for odd offsets
          if ((offset & 1) != (phase == 0 ? 1 : 0)) continue;
          what = $sformatf("axi_rst_n at %s, phase %0d", edge_text("e", 0, offset), phase);
          answer_and_hold();
          k = cyc + 3;
          if (is_axi_edge(k) != (phase == 0)) k++;
          until_core_edge(k);
          enter_shift();
          until_core_edge(k + 3);
          scan_request = 1'b0;
          e = k + 9;
          a = e + offset;
          hold_low({what, ", shift"}, k + 2, e - 1, 1'b1, 1'b1, "k", k);
          hold_low(what, a + 4, a + 2 * AXI_RESET_MIN + 3, 1'b0, 1'b1, "a", a);
          until_axi_edge(a);
          axi_pulse_left = AXI_RESET_MIN;

          // the core side once the gates are open again
          until_core_edge(e + 6 > a + 2 ? e + 6 : a + 2);
          core_pulse_left = CORE_RESET_MIN;
          resume_after_resets(what);
        end
      end
      apply_set(full_set());
      singles(1);
      wait_jobs(4000, "after the resets in shift");
    endtask

    // 14: scan entry holds the ports at once

    task run_scan_ports();
      start_run();

      // answers waiting when scan_en rises
      for (int phase = 0; phase < 2; phase++) begin
        longint k;
        answer_and_hold();
        k = cyc + 2 + phase;
        until_core_edge(k);
        enter_shift();
        hold_low("answers waiting", k + 2, k + 12, 1'b1, 1'b1, "k", k);
        until_core_edge(k + 12);
        reset_after_shift($sformatf("answers waiting, phase %0d", phase));
      end

      // a read presented with arvalid held high, scan_en around it
      for (int offset = -4; offset <= 3; offset++) begin
        longint t, k;
        string what = $sformatf("arvalid held, scan_en at %s", edge_text("t", 0, offset));
        t = next_axi_edge(cyc + 8);
        k = t + offset;
        scan_quiet = 1'b1;
        ports_held = 1'b1;
        res_held = 1'b1;
        requests_kept = 1'b1;
        until_core_edge(t - 5);
        vif.bready = 1'b0;
        vif.rready = 1'b0;
        if (k < t - 1) begin
          until_core_edge(k);
          enter_shift();
          until_axi_edge(t);
          vif.araddr = A_ID;
          vif.arvalid = 1'b1;
        end else begin
          until_axi_edge(t);
          vif.araddr = A_ID;
          vif.arvalid = 1'b1;
          until_core_edge(k);
          enter_shift();
        end
        hold_low(what, k + 2, k + 12, 1'b1, 1'b1, "k", k);
        until_core_edge(k + 12);
        reset_after_shift(what);
      end

      // scan_en again in the cycle that ends a one-cycle shift
      for (int phase = 0; phase < 2; phase++) begin
        answer_and_hold();
        shift_twice(0, phase, 1'b0);
      end
    endtask

    // scan_en for one cycle at edge k, so that shift ends at e = k + 9, and
    // again from edge e + delay
    task shift_twice(int delay, int phase, bit edges);
      longint k, e, again;
      string what = $sformatf("scan_en again at e+%0d, phase %0d", delay, phase);
      k = cyc + 2 + phase;
      until_core_edge(k);
      enter_shift();
      recon_moved.delete();
      edge_watch = 1'b1;
      until_core_edge(k + 1);
      scan_request = 1'b0;
      e = k + 9;
      again = e + delay;
      hold_low({what, ", first shift"}, k + 2, e - 1, 1'b1, 1'b1, "k", k);
      hold_low(what, again + 2, e + 12, 1'b1, 1'b1, "e", e);
      until_core_edge(again);
      scan_request = 1'b1;
      until_core_edge(e + 13);
      scan_request = 1'b0;
      cycles(2);

      if (edges) begin
        longint next_group0 = delay <= 4 ? e + 10 : again + 6;
        if (!recon_moved.exists(k + 6)) fail($sformatf("%s: recon_out did not move at edge k+6, the first group clock 0 edge", what));
        for (longint n = k + 2; n <= e + 4; n++)
          if (n != k + 6 && recon_moved.exists(n))
            fail($sformatf("%s: recon_out moved at edge %s, where group clock 0 is stopped", what, edge_text("e", e, n)));
        if (!recon_moved.exists(e + 5)) fail($sformatf("%s: recon_out did not move at edge e+5, the capture edge", what));
        for (longint n = next_group0 - 4; n < next_group0; n++)
          if (recon_moved.exists(n))
            fail($sformatf("%s: recon_out moved at edge %s, in the dead time before shift", what, edge_text("e", e, n)));
        if (!recon_moved.exists(next_group0))
          fail($sformatf("%s: recon_out did not move at edge %s, the first group clock 0 edge of shift", what,
                         edge_text("e", e, next_group0)));
      end
      edge_watch = 1'b0;
      reset_after_shift(what);
    endtask

    // 15: the capture edge kept when scan_en rises in the dead time after shift

    task run_scan_capture();
      start_run();
      for (int phase = 0; phase < 2; phase++)
        for (int delay = 0; delay <= 5; delay++) shift_twice(delay, phase, 1'b1);
    endtask

    // 16: commits pending across resets in either order

    // Reads the whole active set and compares it with the reset values.
    task check_active_reset(string what);
      regset initial_set = reset_set();
      logic [31:0] data;
      int wrong = 0;
      for (logic [11:0] address = A_LAMBDA; address <= A_SET_LAST; address += 12'd4) begin
        if (address > A_WEIGHTS_HI && address < A_RATES) continue;
        axi_read(A_ACTIVE + address, data);
        if (data !== initial_set.read(address)) begin
          if (wrong == 0)
            fail($sformatf("%s: active register 0x%03h reads 0x%08h, reset value 0x%08h", what, A_ACTIVE + address,
                           data, initial_set.read(address)));
          wrong++;
        end
      end
      if (wrong > 1) note($sformatf("%s: %0d active registers differ from their reset values", what, wrong));
    endtask

    // The model takes the reset values as the one active set.
    function void settle_on_reset_set();
      active_history.push_back(reset_set());
      active_lo = active_hi();
      commit_open = 1'b0;
      commit_ambiguous = 1'b0;
      write_after_commit = -1;
      foreach (open_jobs[id]) open_jobs[id].set_lo = active_lo;
    endfunction

    // Polls STATUS from the end of rst_n until bit 0 is clear.
    task expect_commit_gone(string what);
      logic [31:0] status;
      do begin
        read_status(status);
        if (status[0] !== 1'b0 && cyc - core_reset_ends > COMMIT_LIMIT + 16) begin
          fail($sformatf("%s: STATUS bit 0 still set %0d cycles after rst_n ended", what, cyc - core_reset_ends));
          return;
        end
      end while (status[0] !== 1'b0);
    endtask

    // Starts a commit of a set unlike the reset values while pairs flow, and
    // asserts rst_n and axi_rst_n the given number of cycles after the CONTROL
    // write is taken (none when negative).
    task commit_into_reset(string what, int core_delay, int axi_delay);
      axi_txn control;
      logic [31:0] status;
      write_compared(distinct_set(reset_set(), reset_set()));
      singles(1);
      cycles(rnd(150, 250));
      control = axi_post_write(A_CONTROL, 32'h1);
      while (!control.taken) @(posedge vif.clk);
      flush_request = 1'b1;
      for (int n = 0; n <= core_delay || n <= axi_delay; n++) begin
        if (n == core_delay) core_pulse_left = CORE_RESET_MIN;
        if (n == axi_delay) axi_pulse_left = AXI_RESET_MIN;
        @(posedge vif.clk);
      end
      if (axi_delay < 0) begin
        while (!core_in_reset) @(posedge vif.clk);
        read_status(status);
        if (status[0] !== 1'b1) note($sformatf("%s: the commit was done before rst_n (STATUS 0x%08h)", what, status));
      end
    endtask

    task after_reset_set(string what);
      expect_commit_gone(what);
      check_active_reset(what);
      settle_on_reset_set();
      singles(1);
      wait_jobs(4000, {what, ", pairs on the reset set"});
    endtask

    task run_reset_order();
      axi_txn control;
      logic [31:0] status;
      cwe_job job;
      longint latency;
      int held = 0;
      int ctx = rnd(0, CONTEXTS - 1);
      start_run();

      // The commit waits while eight sum requests drain from the evaluator,
      // and rst_n follows the CONTROL write at once. The sums come at a fixed
      // time after the last beat, so the commit is swept across them until it
      // has twice been seen pending in the reset.
      job = make_job(0, ctx, 0);
      enqueue_job(job, 0);
      wait_jobs(2000, "lone pair");
      latency = job.done_cycle - job.quadrant[0].last_cycle;
      for (longint offset = latency - 200; offset <= latency - 40 && held < 2; offset += 4) begin
        string what = $sformatf("rst_n after CONTROL, %0d cycles before the result", latency - offset);
        cwe_job trial [SLICES];
        write_compared(distinct_set(reset_set(), reset_set()));
        for (int s = 0; s < SLICES; s++) begin
          trial[s] = make_job(0, ctx, 0);
          enqueue_job(trial[s], s);
        end
        wait_sent(trial[0].quadrant[0], 1000, what);
        while (cyc < trial[0].quadrant[0].last_cycle + offset) @(posedge vif.clk);
        control = axi_post_write(A_CONTROL, 32'h1);
        while (!control.taken) @(posedge vif.clk);
        core_pulse_left = CORE_RESET_MIN;
        flush_request = 1'b1;
        while (!core_in_reset) @(posedge vif.clk);
        read_status(status);
        if (status[0] === 1'b1) held++;
        wait_reset_done();
        after_reset_set(what);
        if (status[0] === 1'b1) begin
          axi_reset(AXI_RESET_MIN);
          wait_reset_done();
          check_active_reset({what, ", then axi_rst_n"});
        end
      end
      if (held == 0) fail("no commit was seen pending across rst_n");
      apply_set(full_set());

      // a commit started while rst_n is in effect
      write_compared(distinct_set(reset_set(), reset_set()));
      core_reset(CORE_RESET_MIN);
      while (!core_in_reset) @(posedge vif.clk);
      control = axi_post_write(A_CONTROL, 32'h1);
      axi_wait(control);
      read_status(status);
      if (!core_in_reset) note("the commit in rst_n was taken after the reset ended");
      else if (status[0] !== 1'b1) note($sformatf("commit in rst_n: STATUS 0x%08h while in reset", status));
      wait_reset_done();
      after_reset_set("commit in rst_n");
      axi_reset(AXI_RESET_MIN);
      wait_reset_done();
      check_active_reset("commit in rst_n, then axi_rst_n");
      apply_set(full_set());

      // axi_rst_n first, then rst_n once it has ended
      commit_into_reset("axi_rst_n then rst_n", -1, 0);
      wait_reset_done();
      read_status(status);
      if (status[0] !== 1'b0) fail($sformatf("axi_rst_n left a commit pending: STATUS 0x%08h", status));
      core_reset(CORE_RESET_MIN);
      wait_reset_done();
      after_reset_set("axi_rst_n then rst_n");
      apply_set(full_set());

      // overlapping, either first
      for (int stagger = -6; stagger <= 6; stagger += 3) begin
        string what = $sformatf("both resets %0d cycles apart", stagger);
        commit_into_reset(what, stagger < 0 ? -stagger : 0, stagger > 0 ? stagger : 0);
        wait_reset_done();
        after_reset_set(what);
        apply_set(full_set());
      end

      // axi_rst_n inside a long rst_n, with the commit started in it
      write_compared(distinct_set(reset_set(), reset_set()));
      core_reset(CORE_RESET_MIN + 24);
      while (!core_in_reset) @(posedge vif.clk);
      control = axi_post_write(A_CONTROL, 32'h1);
      axi_wait(control);
      axi_reset(AXI_RESET_MIN);
      wait_reset_done();
      after_reset_set("axi_rst_n inside rst_n");
      apply_set(full_set());
      singles(1);
      wait_jobs(4000, "after the resets");
    endtask

    // 17: both resets from a random start

    task run_reset_start();
      int gap;
      longint a;
      // rst_n is low at edges 1 to 16, so edge 17 first samples it high
      core_pulse_left = CORE_RESET_MIN;
      if (!$value$plusargs("gap=%d", gap)) gap = rnd(1, 12);
      a = next_axi_edge(CORE_RESET_MIN + 1 + gap);
      note($sformatf("axi_rst_n first sampled low at edge %0d", a));
      until_axi_edge(a);
      axi_pulse_left = AXI_RESET_MIN;
      wait_reset_done();
      after_reset_set("random start");
      read_all(1'b0);
      apply_set(full_set());
      singles(1);
      wait_jobs(4000, "after a random start");
    endtask

    // one run, chosen by +test=NAME

    task main();
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      void'($value$plusargs("cases=%s", case_dir));
      fork
        engine();
      join_none
      case (test_name)
        "workload": run_workload();
        "shift": run_shift();
        "groups": run_groups();
        "order": run_order();
        "backpressure": run_backpressure();
        "axi": run_axi();
        "weights": run_weights();
        "reset_core": begin
          run_reset_core();
          run_reset_order();
        end
        "reset_axi": run_reset_axi();
        "reset_both": begin
          run_reset_start();
          run_reset_both();
          run_reset_ports();
        end
        "scan_seq": begin
          run_scan_seq();
          run_scan_ports();
          run_scan_capture();
        end
        "commit": run_commit();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      cycles(20);
      close_holds();
      if (open_jobs.num() > 0) fail($sformatf("%0d jobs still open at the end", open_jobs.num()));
      if (aw_alone > 0) note($sformatf("%0d write address or data transfers were taken alone", aw_alone));
      note($sformatf("%0d results taken, %0d jobs lost to resets, %0d cycles", results_taken, jobs_lost, cyc));
    endtask
  endclass

endpackage
