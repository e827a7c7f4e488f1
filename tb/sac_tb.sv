// Stash admission controller testbench

module sac_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sac_ref_pkg::*;
  import sac_bench_pkg::*;
  import sac_hn_pkg::*;
  import sac_ms_pkg::*;
  import sac_score_pkg::*;

  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Home-node ports
  logic hn_req_valid;
  logic [143:0] hn_req_flit;
  logic hn_req_credit;
  logic hn_snp_valid;
  logic [63:0] hn_snp_flit;
  logic hn_snp_credit;
  logic hn_vrd_valid;
  logic [143:0] hn_vrd_flit;

  // Mesh-stop ports
  logic ms_stash_valid;
  logic [95:0] ms_stash_flit;
  logic ms_stash_credit;
  logic ms_rsp_valid;
  logic [63:0] ms_rsp_flit;
  logic ms_fill_valid;
  logic [31:0] ms_fill_flit;

  // APB and test ports
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sac dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hn_req_valid(hn_req_valid),
    .hn_req_flit(hn_req_flit),
    .hn_req_credit(hn_req_credit),
    .hn_snp_valid(hn_snp_valid),
    .hn_snp_flit(hn_snp_flit),
    .hn_snp_credit(hn_snp_credit),
    .hn_vrd_valid(hn_vrd_valid),
    .hn_vrd_flit(hn_vrd_flit),
    .ms_stash_valid(ms_stash_valid),
    .ms_stash_flit(ms_stash_flit),
    .ms_stash_credit(ms_stash_credit),
    .ms_rsp_valid(ms_rsp_valid),
    .ms_rsp_flit(ms_rsp_flit),
    .ms_fill_valid(ms_fill_valid),
    .ms_fill_flit(ms_fill_flit),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name;
  int seed;
  int cycle;
  int error_count;
  sac_random rng;
  sac_hn_model hn;
  sac_ms_model ms;
  sac_scoreboard board;
  config_t shadow;

  // Reset plan in cycles. From a random start the first reset reaches every flop within a few edges.
  int zero_from;
  int zero_to;
  int assert_at;
  int release_at;
  int hn_release_at;
  int ms_release_at;

  // Throughput window
  int window_start;
  int window_end;
  int window_answers;

  initial begin
    hn_req_valid = 0;
    hn_req_flit = '0;
    hn_snp_valid = 0;
    hn_snp_flit = '0;
    ms_stash_credit = 0;
    ms_rsp_valid = 0;
    ms_rsp_flit = '0;
    ms_fill_valid = 0;
    ms_fill_flit = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    cycle = 0;
    error_count = 0;
    zero_from = 4;
    zero_to = 1 << 30;
    assert_at = 0;
    release_at = 1 << 30;
    hn_release_at = 1 << 30;
    ms_release_at = 1 << 30;
    window_start = 1 << 30;
    window_end = 1 << 30;
    window_answers = 0;
    shadow = reset_config();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    hn = new(rng);
    ms = new(rng);
    board = new();
  end

  // Core clock from +period_ns, split into whole picoseconds so that the period is exact
  initial begin
    int high_ps;
    int low_ps;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    #(low_ps * 1ps);
    forever begin
      clk = 1;
      #(high_ps * 1ps);
      clk = 0;
      #(low_ps * 1ps);
    end
  end

  // APB clock, 10 ns. A run moves pclk against clk by setting pclk_slip_ps, which stretches one low phase.
  localparam int PCLK_PS = 10000;
  int pclk_slip_ps = 0;
  longint pclk_rise_ps = 0;

  initial begin
    pclk_rise_ps = 370 - PCLK_PS / 2;
    #370ps;
    forever begin
      #5ns pclk = 1;
      #5ns pclk = 0;
      pclk_rise_ps += PCLK_PS;
      if (pclk_slip_ps > 0) begin
        #(pclk_slip_ps * 1ps);
        pclk_rise_ps += pclk_slip_ps;
        pclk_slip_ps = 0;
      end
    end
  end

  // Reporting
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  function automatic void end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endfunction

  // Sample the outputs and drive the inputs at every falling edge
  always @(negedge clk) begin : port_step
    port_t now;
    logic req_valid;
    logic [143:0] req_flit;
    logic snp_valid;
    logic [63:0] snp_flit;
    logic stash_credit;
    logic rsp_valid;
    logic [63:0] rsp_flit;
    logic fill_valid;
    logic [31:0] fill_flit;
    verdict_t verdict;
    stash_t stash;

    cycle = cycle + 1;

    // Observe this cycle's outputs, which the block drove before any reset at this edge
    if (cycle >= 4) begin
      hn.observe(cycle, hn_req_credit, hn_snp_credit, hn_vrd_valid, hn_vrd_flit);
      ms.observe(cycle, ms_stash_valid, ms_stash_flit);
      if (ms_stash_valid === 1'b1) begin
        stash = stash_t'(ms_stash_flit);
        hn.note_stash(cycle, stash.txn, stash.core);
      end
    end

    // Outputs stay 0 from the first edge in reset until the block can leave it
    if (cycle >= zero_from && cycle <= zero_to) begin
      if (hn_req_credit !== 1'b0 || hn_snp_credit !== 1'b0 || hn_vrd_valid !== 1'b0 || hn_vrd_flit !== '0 ||
          ms_stash_valid !== 1'b0 || ms_stash_flit !== '0) begin
        fail("a clk-domain output is not 0 in reset");
      end
    end

    // Apply the reset plan
    if (cycle == assert_at) begin
      zero_from = assert_at + 1;
      zero_to = 1 << 30;
      rst_n = 0;
      hn.reset();
      ms.reset();
      board.stop();
    end
    if (cycle == release_at) begin
      zero_to = release_at + 2;
      rst_n = 1;
      board.start(cycle, shadow);
    end
    if (cycle == hn_release_at) hn.leave_reset();
    if (cycle == ms_release_at) ms.leave_reset(cycle);

    // Drive this cycle's inputs
    hn.drive(cycle, req_valid, req_flit, snp_valid, snp_flit);
    ms.drive(cycle, stash_credit, rsp_valid, rsp_flit, fill_valid, fill_flit);
    hn_req_valid = req_valid;
    hn_req_flit = req_flit;
    hn_snp_valid = snp_valid;
    hn_snp_flit = snp_flit;
    ms_stash_credit = stash_credit;
    ms_rsp_valid = rsp_valid;
    ms_rsp_flit = rsp_flit;
    ms_fill_valid = fill_valid;
    ms_fill_flit = fill_flit;

    // Score the whole cycle
    now.req_valid = req_valid;
    now.req_flit = req_flit;
    now.snp_valid = snp_valid;
    now.snp_flit = snp_flit;
    now.rsp_valid = rsp_valid;
    now.rsp_flit = rsp_flit;
    now.fill_valid = fill_valid;
    now.fill_flit = fill_flit;
    now.stash_credit = stash_credit;
    now.req_credit = hn_req_credit;
    now.snp_credit = hn_snp_credit;
    now.vrd_valid = hn_vrd_valid;
    now.vrd_flit = hn_vrd_flit;
    now.stash_valid = ms_stash_valid;
    now.stash_flit = ms_stash_flit;
    board.put(cycle, now);

    // Count answers in the throughput window
    verdict = verdict_t'(hn_vrd_flit);
    if (cycle >= window_start && cycle < window_end && hn_vrd_valid === 1'b1 && verdict.ans_valid === 1'b1) begin
      window_answers++;
    end

    // Report what the models found
    while (hn.errors.size() > 0) fail(hn.errors.pop_front());
    while (ms.errors.size() > 0) fail(ms.errors.pop_front());
    if (board.failed) begin
      fail("the block departs from the reference model:");
      while (board.errors.size() > 0) fail(board.errors.pop_front());
      board.failed = 0;
    end
    if (error_count >= ERROR_LIMIT) end_run();
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, CYCLE_LIMIT));
      end_run();
    end
  end

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Whole clk cycles that cover a time, so that a wait or bound given in pclk time holds at every clk period
  function automatic int cycles_for(int time_ps);
    int clk_ps;
    clk_ps = int'(period_ns * 1000.0);
    return (time_ps + clk_ps - 1) / clk_ps;
  endfunction

  task automatic wait_answer(sac_hn_request record, int limit = 400);
    int waited;
    waited = 0;
    while (record.answered < 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (record.answered < 0) fail($sformatf("txn 0x%03h has no answer after %0d cycles", record.req.txn, limit));
  endtask

  task automatic wait_done(sac_hn_request record, int limit = 1000);
    int waited;
    waited = 0;
    while (record.state != HN_DONE && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (record.state != HN_DONE) fail($sformatf("txn 0x%03h not complete after %0d cycles", record.req.txn, limit));
  endtask

  function automatic bit quiet_now();
    return hn.open_items() == 0 && ms.pending() == 0 && ms.credit_due.size() == 0 && ms.owed == 0 &&
           ms.fill_queue.size() == 0 && board.idle();
  endfunction

  task automatic wait_idle(int limit = 3000);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 6 && waited < limit) begin
      wait_cycles(1);
      waited++;
      calm = quiet_now() ? calm + 1 : 0;
    end
    if (calm < 6) fail($sformatf("traffic does not settle within %0d cycles:%s", limit, hn.open_text()));
  endtask

  task automatic wait_credits(int limit = 1500);
    int waited;
    waited = 0;
    while (!(hn.req_credits == REQUEST_BUFFERS && hn.snp_credits == NOTICE_BUFFERS &&
             ms.block_credits == MESH_BUFFERS && ms.grant_left == 0 && ms.owed == 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("credits after reset: %0d request, %0d notice, %0d mesh", hn.req_credits, hn.snp_credits,
                     ms.block_credits));
    end
  endtask

  // Empty the pipeline before a configuration change, so that no decision falls into it
  task automatic pause_traffic();
    sac_ref_model model;
    int waited;
    hn.stream_on = 0;
    ms.fill_permille = 0;
    waited = 0;
    model = board.lead();
    while (waited < 500 && (hn.outbox.size() > 0 || ms.fill_queue.size() > 0 ||
                            (model != null && (model.fifo_req.size() > 0 || model.stage_valid[0] ||
                                               model.stage_valid[1] || model.stage_valid[2])))) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(4);
  endtask

  // Resets

  // Release both resets, which are low from time 0. The home node and mesh stop may leave theirs skewed.
  task automatic start_run(int hn_skew = 0, int ms_skew = 0);
    note($sformatf("test %s seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    wait_cycles(8);
    @(negedge pclk);
    presetn = 1;
    wait_cycles(2);
    release_at = cycle + 20;
    hn_release_at = release_at + hn_skew;
    ms_release_at = release_at + ms_skew;
    wait_cycles(21 + (hn_skew > 0 ? hn_skew : 0) + (ms_skew > 0 ? ms_skew : 0));
    wait_credits();
    wait_quiet_time();
    note("out of reset, all credits held");
  endtask

  // Requests decided in the quiet time after a reset are deferred with reason 4
  task automatic wait_quiet_time();
    while (cycle < release_at + 3 + int'(shadow.quiet[15:0]) + 2) wait_cycles(1);
  endtask

  function automatic void plan_core_reset(int low_cycles, int hn_skew = 0, int ms_skew = 0);
    assert_at = cycle + 2;
    release_at = assert_at + low_cycles;
    hn_release_at = release_at + hn_skew;
    ms_release_at = release_at + ms_skew;
    note($sformatf("rst_n low at cycle %0d, released at %0d (home node %0d, mesh stop %0d)", assert_at,
                   release_at, hn_skew, ms_skew));
  endfunction

  task automatic core_reset(int low_cycles, int hn_skew = 0, int ms_skew = 0);
    plan_core_reset(low_cycles, hn_skew, ms_skew);
    while (cycle < release_at) wait_cycles(1);
  endtask

  // APB

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int done);
    int waited;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 400) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) fail($sformatf("APB %s of 0x%03h never completes", write ? "write" : "read", addr));
    if (!write && waited != 0) fail($sformatf("APB read of 0x%03h completes after %0d wait cycles", addr, waited));
    rdata = apb_prdata;
    error = apb_pslverr;
    done = cycle;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, output logic error);
    int done;
    apb_access(0, addr, 32'h0, data, error, done);
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, output logic error, output int done);
    logic [31:0] unused;
    apb_access(1, addr, data, unused, error, done);
  endtask

  function automatic config_t with_register(config_t cfg, logic [11:0] addr, logic [31:0] data);
    config_t next;
    next = cfg;
    case (addr)
      12'h010: next.thr[0] = data & 32'h003F_3F3F;
      12'h014: next.thr[1] = data & 32'h003F_3F3F;
      12'h018: next.thr[2] = data & 32'h003F_3F3F;
      12'h01C: next.thr[3] = data & 32'h003F_3F3F;
      12'h020: next.hold = data & 32'h0000_3F3F;
      12'h024: next.token = data;
      12'h028: next.age = data & 32'h0000_00FF;
      12'h02C: next.drain = data & 32'h0000_00FF;
      12'h030: next.quiet = data & 32'h0000_FFFF;
      default: ;
    endcase
    return next;
  endfunction

  function automatic logic [31:0] register_value(config_t cfg, logic [11:0] addr);
    case (addr)
      12'h000: return ID_VALUE;
      12'h010: return cfg.thr[0];
      12'h014: return cfg.thr[1];
      12'h018: return cfg.thr[2];
      12'h01C: return cfg.thr[3];
      12'h020: return cfg.hold;
      12'h024: return cfg.token;
      12'h028: return cfg.age;
      12'h02C: return cfg.drain;
      12'h030: return cfg.quiet;
      default: return 32'h0;
    endcase
  endfunction

  // A configuration write is in effect for every decision after it completes
  task automatic config_write(logic [11:0] addr, logic [31:0] data);
    logic error;
    int done;
    config_t next;
    next = with_register(shadow, addr, data);
    if (addr == REG_AGE) board.age_window(shadow.age[7:0], data[7:0]);
    apb_write(addr, data, error, done);
    check(error === 1'b0, $sformatf("write of 0x%03h completes with pslverr", addr));
    shadow = next;
    board.set_config(done, shadow);
    note($sformatf("register 0x%03h = 0x%08h", addr, data));
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_read(addr, data, error);
    check(error === 1'b0, $sformatf("read of 0x%03h completes with pslverr", addr));
    check(data === value, $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, value));
  endtask

  // Check the snapshot exactly when idle, otherwise against the model's counts around the access
  task automatic check_counters(bit exact);
    logic error;
    int start;
    int done;
    logic [31:0] data;
    longint low;
    longint high;
    sac_ref_model model;
    start = cycle;
    apb_write(REG_SNAP, 32'h1, error, done);
    check(error === 1'b0, "SNAP write completes with pslverr");
    wait_cycles(8);
    model = board.lead();
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(REG_COUNT0 + 12'(4 * i), data, error);
      check(error === 1'b0, $sformatf("counter %0d read completes with pslverr", i));
      if (model == null) continue;
      // The access ends half a pclk cycle after done, and the counters may count up to three
      // cycles ahead of the port at which the model counts
      low = model.count_at(i, exact ? done : start - 4);
      high = model.count_at(i, done + cycles_for(PCLK_PS / 2) + 3);
      if (i == CNT_PUSH) note($sformatf("snapshot of CNT_PUSH %0d, model %0d to %0d", data, low, high));
      if (exact) begin
        check(data === low[31:0], $sformatf("counter %0d reads %0d, expected %0d", i, data, low));
      end else begin
        check(data >= low[31:0] && data <= high[31:0],
              $sformatf("counter %0d reads %0d, expected %0d to %0d", i, data, low, high));
      end
    end
  endtask

  // Helpers for test set-up

  // Hold a core with a fill below the defer threshold, so that its requests are deferred and not drained
  task automatic hold_core(int core);
    ms.report_fill(core, 50);
    ms.report_fill(core, 40);
    wait_cycles(6);
  endtask

  task automatic free_core(int core);
    ms.report_fill(core, 0);
    wait_cycles(4);
  endtask

  function automatic void stream_all(int except_a = -1, int except_b = -1, int except_bank = -1);
    hn.stream_cores.delete();
    for (int k = 0; k < CORES; k++) begin
      if (k != except_a && k != except_b && k % BANKS != except_bank) hn.stream_cores.push_back(k);
    end
    hn.stream_random_core = 0;
    hn.stream_permille = 1000;
    hn.line_pool.delete();
  endfunction

  function automatic void expect_answer(sac_hn_request record, int outcome, int reason, string what);
    check(record.outcome == outcome && record.reason == reason,
          $sformatf("%s: txn 0x%03h answered %s reason %0d, expected %s reason %0d", what, record.req.txn,
                    outcome_name(record.outcome), record.reason, outcome_name(outcome), reason));
  endfunction

  task automatic burst_credit_check(int first_core);
    sac_hn_request record[9];
    ms.hold_credits = 1;
    for (int i = 0; i < 9; i++) record[i] = hn.request(first_core + i, 0, hn.fresh_line());
    for (int i = 0; i < 9; i++) wait_answer(record[i]);
    for (int i = 0; i < 8; i++) expect_answer(record[i], OUT_PUSH, 0, "mesh credit count");
    expect_answer(record[8], OUT_DEFER, 5, "ninth stash with eight mesh credits");
    ms.release_credits();
    wait_idle();
  endtask

  // Sweeps over every core

  function automatic sac_ref_model lead_model();
    sac_ref_model model;
    model = board.lead();
    if (model == null) fail("no reference model is running");
    return model;
  endfunction

  // Report one level to every core
  task automatic report_every_core(int level);
    for (int k = 0; k < CORES; k++) ms.report_fill(k, level);
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    wait_cycles(4);
  endtask

  // Request every core in turn, one a cycle
  task automatic request_every_core(int rounds, int qos, ref sac_hn_request records[$]);
    records.delete();
    for (int r = 0; r < rounds; r++) begin
      for (int k = 0; k < CORES; k++) records.push_back(hn.request(k, qos, hn.fresh_line()));
    end
    foreach (records[i]) wait_answer(records[i]);
  endtask

  function automatic void expect_every(sac_hn_request records[$], int outcome, int reason, string what);
    foreach (records[i]) begin
      expect_answer(records[i], outcome, reason, $sformatf("%s, core %0d", what, records[i].req.core));
    end
  endfunction

  // Wait for a refill edge
  task automatic wait_refill(int limit);
    sac_ref_model model;
    int previous;
    int waited;
    model = lead_model();
    if (model == null) return;
    previous = model.refill_count;
    waited = 0;
    while (model.refill_count >= previous && waited < limit) begin
      previous = model.refill_count;
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) fail($sformatf("no refill within %0d cycles", limit));
  endtask

  // Write TOKEN with no request in flight, then let two refill edges pass. The block may load the value a
  // few cycles before the write completes, so the sweeps keep the first refill after a write unobservable
  // and change the period only to 0.
  task automatic token_write(int period, int max, int add);
    config_write(REG_TOKEN, {16'(period), 8'(max), 8'(add)});
    if (period != 0) begin
      wait_refill(period + 8);
      wait_refill(period + 8);
    end
  endtask

  // Wait for 16 tokens in every core
  task automatic wait_tokens_full(int limit);
    sac_ref_model model;
    int waited;
    bit full;
    model = lead_model();
    if (model == null) return;
    waited = 0;
    full = 0;
    while (!full && waited < limit) begin
      full = 1;
      for (int k = 0; k < CORES; k++) if (model.tokens[k] != 16) full = 0;
      wait_cycles(1);
      waited++;
    end
    if (!full) fail($sformatf("the cores are not back at 16 tokens after %0d cycles", limit));
  endtask

  // Read the token count that every core holds
  function automatic int common_tokens();
    sac_ref_model model;
    model = lead_model();
    if (model == null) return 0;
    for (int k = 1; k < CORES; k++) begin
      if (model.tokens[k] != model.tokens[0]) begin
        fail($sformatf("core %0d holds %0d tokens and core 0 holds %0d", k, model.tokens[k], model.tokens[0]));
        return 0;
      end
    end
    return model.tokens[0];
  endfunction

  // Spend every core's tokens and defer one request of each. A report to the first core of each group of
  // eight clocks every table entry once between the last debit and the deferral, so that an odd number of
  // updates sits between them.
  task automatic exhaust_every_core(ref sac_hn_request deferred[$]);
    sac_hn_request records[$];
    int count;
    count = common_tokens();
    note($sformatf("every core spends %0d tokens", count));
    request_every_core(count, 0, records);
    expect_every(records, OUT_PUSH, 0, "spending tokens");
    for (int k = 0; k < CORES; k += 8) ms.report_fill(k, 0);
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    wait_cycles(4);
    request_every_core(1, 0, deferred);
    expect_every(deferred, OUT_DEFER, 2, "without tokens");
  endtask

  // Age deferred requests out
  task automatic age_out(sac_hn_request deferred[$]);
    config_write(REG_AGE, 32'h1);
    foreach (deferred[i]) wait_done(deferred[i], 600);
    foreach (deferred[i]) check(deferred[i].aged, $sformatf("deferred request of core %0d did not age out", deferred[i].req.core));
    config_write(REG_AGE, 32'h0);
  endtask

  // Tokens of every core: spent from 16, refilled by walking amounts, and held at 0 while the refill is off
  task automatic token_sweep();
    sac_hn_request deferred[$];
    sac_hn_request records[$];
    sac_ref_model model;
    int previous;
    int waited;

    note("token sweep over every core");
    wait_idle();
    config_write(REG_AGE, 32'h0);
    ms.round_trip_min = 8;
    ms.round_trip_max = 8;

    // Spend 16 tokens with refills that add nothing
    wait_tokens_full(1200);
    token_write(64, 16, 0);
    exhaust_every_core(deferred);
    age_out(deferred);

    // Refill walking amounts from 0, so that the first refill adds and the later ones saturate
    for (int b = 0; b < 8; b++) begin
      token_write(64, 0, 0);
      token_write(64, 1 << b, 1 << b);
      note($sformatf("refill of %0d tokens leaves %0d", 1 << b, common_tokens()));
      report_every_core(0);
      request_every_core(1, 0, records);
      expect_every(records, OUT_PUSH, 0, $sformatf("after a refill of %0d tokens", 1 << b));
    end

    // Defer one request of every empty core
    token_write(64, 0, 0);
    request_every_core(1, 0, deferred);
    expect_every(deferred, OUT_DEFER, 2, "refilled to 0");

    // Hold period 0 for a whole turn of the refill counter
    note("token period 0 for a whole turn of the refill counter");
    config_write(REG_TOKEN, {16'd0, 8'd255, 8'd1});
    model = lead_model();
    if (model == null) return;
    previous = model.refill_count;
    waited = 0;
    while (model.refill_count >= previous && waited < 70000) begin
      previous = model.refill_count;
      wait_cycles(1);
      waited++;
    end
    check(waited < 70000, "the refill counter did not wrap");
    wait_cycles(100);
    foreach (deferred[i]) begin
      check(deferred[i].stash_cycle < 0, $sformatf("core %0d got a token with the refill off", deferred[i].req.core));
    end
    age_out(deferred);
  endtask

  // Fill levels and held flags of every core
  task automatic level_sweep();
    int levels[12];
    sac_hn_request records[$];
    sac_hn_request deferred[$];

    // Walk ones and zeros, each level equal to the defer threshold
    note("fill level sweep over every core");
    levels = '{1, 2, 4, 8, 16, 32, 62, 61, 59, 55, 47, 31};
    report_every_core(0);
    config_write(REG_HOLD, 32'h0000_003F);
    foreach (levels[i]) begin
      config_write(REG_THR0, {10'h0, 6'(levels[i] + 1), 2'b0, 6'(levels[i]), 2'b0, 6'd63});
      report_every_core(levels[i]);
      request_every_core(1, 0, records);
      expect_every(records, OUT_REDIRECT, 1, $sformatf("fill level %0d", levels[i]));
    end

    // Set, keep and clear the held flag
    note("held flag sweep over every core");
    config_write(REG_THR0, 32'h003F_3E3D);
    config_write(REG_HOLD, 32'h0000_1428);
    report_every_core(30);
    request_every_core(1, 0, records);
    expect_every(records, OUT_PUSH, 0, "level between the hold levels, not held");
    report_every_core(45);
    report_every_core(30);
    request_every_core(1, 0, deferred);
    expect_every(deferred, OUT_DEFER, 1, "level between the hold levels, held");
    // Release the cores six cycles apart, so that no other core of the bank acts next to the drain that
    // empties a queue
    for (int k = 0; k < CORES; k++) ms.report_fill(k, 10, cycle + 4 + 6 * k);
    foreach (deferred[i]) wait_done(deferred[i], 1200);
    foreach (deferred[i]) check(deferred[i].stashed, $sformatf("core %0d did not drain", deferred[i].req.core));
    request_every_core(1, 0, records);
    expect_every(records, OUT_PUSH, 0, "level below hold_low");
    wait_idle();

    config_write(REG_THR0, THR_RESET);
    config_write(REG_HOLD, HOLD_RESET);
    report_every_core(0);
  endtask

  // Deferral and age-out of every core at age limits that set each bit
  task automatic age_sweep();
    int limits[9];
    int depth;
    sac_hn_request records[$];

    note("age-out sweep over every core");
    wait_idle();
    limits = '{1, 2, 4, 8, 16, 32, 64, 128, 255};
    config_write(REG_HOLD, 32'h0000_0408);
    report_every_core(10);
    foreach (limits[i]) begin
      config_write(REG_AGE, limits[i]);
      depth = (limits[i] <= 2) ? 2 : 1;
      records.delete();
      for (int k = 0; k < CORES; k++) begin
        for (int d = 0; d < depth; d++) records.push_back(hn.request(k, 0, hn.fresh_line()));
      end
      foreach (records[j]) wait_answer(records[j]);
      foreach (records[j]) begin
        expect_answer(records[j], OUT_DEFER, (j % depth == 0) ? 1 : 3, $sformatf("held core %0d", records[j].req.core));
      end
      foreach (records[j]) wait_done(records[j], (limits[i] + 2) * AGE_TICK * depth + 400);
      foreach (records[j]) begin
        check(records[j].aged, $sformatf("core %0d did not age out at a limit of %0d", records[j].req.core, limits[i]));
      end
      note($sformatf("every core aged out at a limit of %0d ticks", limits[i]));
    end
    config_write(REG_AGE, 32'h0);
    config_write(REG_HOLD, HOLD_RESET);
    report_every_core(0);
  endtask

  // A drain forced after drain_wait cycles of pushes, at waits that set each bit
  task automatic drain_wait_sweep();
    int waits[8];
    int waited;
    int displaced;
    sac_hn_request record;

    note("drain wait sweep");
    waits = '{1, 2, 4, 16, 32, 64, 128, 255};
    wait_idle();
    token_write(64, 16, 16);
    foreach (waits[i]) begin
      config_write(REG_DRAIN, waits[i]);
      hold_core(3);
      record = hn.request(3, 0, hn.fresh_line());
      wait_answer(record);
      expect_answer(record, OUT_DEFER, 1, "held core 3");
      displaced = hn.answers[OUT_REDIRECT][6];
      stream_all(-1, -1, 3);
      hn.stream_on = 1;
      wait_cycles(20);
      free_core(3);
      waited = 0;
      while (record.stash_cycle < 0 && waited < waits[i] + 100) begin
        wait_cycles(1);
        waited++;
      end
      hn.stream_on = 0;
      check(record.stash_cycle >= 0, $sformatf("core 3 not drained with a drain wait of %0d", waits[i]));
      wait_idle();
      check(hn.answers[OUT_REDIRECT][6] > displaced, $sformatf("no push displaced with a drain wait of %0d", waits[i]));
      note($sformatf("drain forced with a drain wait of %0d", waits[i]));
    end
    config_write(REG_DRAIN, DRAIN_RESET);
  endtask

  // Every threshold of every class at two values that between them set and clear each bit, each met by
  // a level equal to it and a level one below
  task automatic threshold_sweep();
    int values[2];
    logic [31:0] word;
    int core;
    int over_outcome[3];
    string kind_name[3];
    sac_hn_request at[$];
    sac_hn_request below[$];

    note("threshold sweep over every class");
    values = '{21, 42};
    over_outcome = '{OUT_DEFER, OUT_REDIRECT, OUT_DECLINE};
    kind_name = '{"push", "defer", "redirect"};
    config_write(REG_HOLD, 32'h0000_003F);
    core = 0;
    for (int q = 0; q < 4; q++) begin
      for (int kind = 0; kind < 3; kind++) begin
        foreach (values[v]) begin
          word = 32'h003F_3F3F;
          word[8 * kind +: 6] = 6'(values[v]);
          config_write(REG_THR0 + 12'(4 * q), word);
          ms.report_fill(core, values[v]);
          ms.report_fill(core + 1, values[v] - 1);
          while (ms.fill_queue.size() > 0) wait_cycles(1);
          wait_cycles(4);
          at.push_back(hn.request(core, q, hn.fresh_line()));
          below.push_back(hn.request(core + 1, q, hn.fresh_line()));
          wait_answer(below[$]);
          expect_answer(at[$], (q == 3 && kind == 2) ? OUT_REDIRECT : over_outcome[kind], 1,
                        $sformatf("class %0d at the %s threshold", q, kind_name[kind]));
          expect_answer(below[$], OUT_PUSH, 0, $sformatf("class %0d below the %s threshold", q, kind_name[kind]));
          core = (core + 2) % CORES;
        end
      end
      config_write(REG_THR0 + 12'(4 * q), THR_RESET);
    end

    // Sweep the hold levels
    note("hold level sweep");
    for (int q = 0; q < 4; q++) config_write(REG_THR0 + 12'(4 * q), 32'h003F_3F3F);
    foreach (values[v]) begin
      config_write(REG_HOLD, {18'h0, 6'd0, 2'b0, 6'(values[v])});
      ms.report_fill(core, values[v]);
      ms.report_fill(core + 1, values[v] - 1);
      while (ms.fill_queue.size() > 0) wait_cycles(1);
      wait_cycles(4);
      at.push_back(hn.request(core, 0, hn.fresh_line()));
      below.push_back(hn.request(core + 1, 0, hn.fresh_line()));
      wait_answer(below[$]);
      expect_answer(at[$], OUT_DEFER, 1, "level at hold_high");
      expect_answer(below[$], OUT_PUSH, 0, "level below hold_high");
      core = (core + 2) % CORES;

      config_write(REG_HOLD, {18'h0, 6'(values[v]), 2'b0, 6'd63});
      ms.report_fill(core, 63);
      ms.report_fill(core + 1, 63);
      ms.report_fill(core, values[v]);
      ms.report_fill(core + 1, values[v] - 1);
      while (ms.fill_queue.size() > 0) wait_cycles(1);
      wait_cycles(4);
      at.push_back(hn.request(core, 0, hn.fresh_line()));
      below.push_back(hn.request(core + 1, 0, hn.fresh_line()));
      wait_answer(below[$]);
      expect_answer(at[$], OUT_DEFER, 1, "level at hold_low");
      expect_answer(below[$], OUT_PUSH, 0, "level below hold_low");
      core = (core + 2) % CORES;
    end

    // Free the held cores
    config_write(REG_HOLD, HOLD_RESET);
    for (int q = 0; q < 4; q++) config_write(REG_THR0 + 12'(4 * q), THR_RESET);
    report_every_core(0);
    wait_idle();
  endtask

  // Snapshot the counters and read the redirect and decline counts
  task automatic read_answer_counts(output logic [31:0] redirects, output logic [31:0] declines);
    logic error;
    int done;
    apb_write(REG_SNAP, 32'h1, error, done);
    check(error === 1'b0, "SNAP write completes with pslverr");
    apb_read(REG_COUNT0 + 12'(4 * CNT_REDIR), redirects, error);
    check(error === 1'b0, "CNT_REDIR read completes with pslverr");
    apb_read(REG_COUNT0 + 12'(4 * CNT_DECL), declines, error);
    check(error === 1'b0, "CNT_DECL read completes with pslverr");
  endtask

  // Class 3 is redirected at and above its redirect threshold, where the other classes are declined.
  // Every class has the same thresholds, so only the class tells the answers apart.
  task automatic class_redirect_check();
    int fills[3];
    int fill;
    int expected;
    int heard_redirects;
    int heard_declines;
    logic [31:0] redirects[2];
    logic [31:0] declines[2];
    sac_hn_request records[$];

    note("class 3 at and above the redirect threshold");
    wait_idle();
    fills = '{40, 41, 63};
    for (int q = 0; q < 4; q++) config_write(REG_THR0 + 12'(4 * q), 32'h0028_2018);
    foreach (fills[f]) ms.report_fill(60 + f, fills[f]);
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    wait_cycles(4);
    read_answer_counts(redirects[0], declines[0]);

    // Send every class to each core
    foreach (fills[f]) begin
      for (int q = 0; q < 4; q++) records.push_back(hn.request(60 + f, q, hn.fresh_line()));
    end
    foreach (records[i]) wait_answer(records[i]);
    foreach (records[i]) begin
      fill = fills[records[i].req.core - 60];
      expected = (records[i].req.qos == 2'd3) ? OUT_REDIRECT : OUT_DECLINE;
      note($sformatf("class %0d at fill %0d answered %s reason %0d in cycle %0d", records[i].req.qos, fill,
                     outcome_name(records[i].outcome), records[i].reason, records[i].answered));
      expect_answer(records[i], expected, 1, $sformatf("class %0d at fill %0d, redirect threshold 40",
                                                       records[i].req.qos, fill));
    end
    wait_idle();

    // Compare the snapshot with the answers heard since the run began
    read_answer_counts(redirects[1], declines[1]);
    heard_redirects = 0;
    heard_declines = 0;
    for (int r = 0; r < 8; r++) begin
      heard_redirects += hn.answers[OUT_REDIRECT][r];
      heard_declines += hn.answers[OUT_DECLINE][r];
    end
    note($sformatf("CNT_REDIR %0d to %0d, CNT_DECL %0d to %0d, answers heard %0d redirect and %0d decline",
                   redirects[0], redirects[1], declines[0], declines[1], heard_redirects, heard_declines));
    check(redirects[1] - redirects[0] == 32'd3,
          $sformatf("CNT_REDIR rose by %0d over three class 3 requests, expected 3", redirects[1] - redirects[0]));
    check(declines[1] - declines[0] == 32'd9,
          $sformatf("CNT_DECL rose by %0d over nine class 0 to 2 requests, expected 9", declines[1] - declines[0]));
    check(redirects[1] == 32'(heard_redirects),
          $sformatf("CNT_REDIR reads %0d, the home node heard %0d redirects", redirects[1], heard_redirects));
    check(declines[1] == 32'(heard_declines),
          $sformatf("CNT_DECL reads %0d, the home node heard %0d declines", declines[1], heard_declines));

    for (int q = 0; q < 4; q++) config_write(REG_THR0 + 12'(4 * q), THR_RESET);
    foreach (fills[f]) ms.report_fill(60 + f, 0);
    wait_idle();
  endtask

  // Every pending queue filled, drained in order, then filled to 8 with the tail wrapping and drained again
  task automatic queue_sweep();
    sac_hn_request records[$];
    int depth[2];

    note("pending queue sweep over every core");
    wait_idle();
    wait_tokens_full(1200);
    config_write(REG_HOLD, 32'h0000_0408);
    depth = '{3, QUEUE_SLOTS + 2};
    foreach (depth[phase]) begin
      report_every_core(10);
      request_every_core(depth[phase], 0, records);
      foreach (records[j]) begin
        if (j < CORES) expect_answer(records[j], OUT_DEFER, 1, "first deferral");
        else if (j < QUEUE_SLOTS * CORES) expect_answer(records[j], OUT_DEFER, 3, "deferral behind another");
        else expect_answer(records[j], OUT_REDIRECT, 7, "full queue");
      end
      report_every_core(0);
      foreach (records[j]) if (records[j].outcome == OUT_DEFER) wait_done(records[j], 3000);
      foreach (records[j]) begin
        if (records[j].outcome == OUT_DEFER) check(records[j].stashed, $sformatf("core %0d did not drain", records[j].req.core));
      end
      note($sformatf("%0d deferrals of every core drained", depth[phase] < QUEUE_SLOTS ? depth[phase] : QUEUE_SLOTS));
    end
    config_write(REG_HOLD, HOLD_RESET);
  endtask

  function automatic void shuffle(ref int items[$]);
    int other;
    int swap;
    for (int i = items.size() - 1; i > 0; i--) begin
      other = rng.below(i + 1);
      swap = items[i];
      items[i] = items[other];
      items[other] = swap;
    end
  endfunction

  // Requests, drains and deferrals of cores whose ids differ in exactly one bit meet in stages P and A,
  // so that every bit of the core compares in the token and count corrections decides an answer. Every
  // core holds one token, and the later request of each pair must be pushed.
  task automatic neighbour_sweep();
    int pairs[$];
    int early[64];
    int late[64];
    int offset[64];
    int start;
    int report_at[64];
    sac_hn_request first[64];
    sac_hn_request second[64];
    sac_hn_request deferred[$];
    string kind_name[3];

    note("neighbour sweep over cores one bit apart");
    kind_name = '{"push", "drain", "deferral"};
    wait_idle();
    config_write(REG_AGE, 32'h0);
    config_write(REG_HOLD, 32'h0000_0408);
    token_write(64, 1, 1);
    for (int b = 0; b < 7; b++) begin
      // Pair the cores one apart in bit b
      pairs.delete();
      for (int k = 0; k < CORES; k++) if (((k >> b) & 1) == 0) pairs.push_back(k);
      shuffle(pairs);
      foreach (pairs[i]) begin
        early[i] = (i % 2 == 0) ? pairs[i] : pairs[i] | (1 << b);
        late[i] = early[i] ^ (1 << b);
        offset[i] = 1 + (i / 2) % 2;
      end

      for (int kind = 0; kind < 3; kind++) begin
        // Hold the earlier cores
        if (kind > 0) begin
          for (int i = 0; i < 64; i++) ms.report_fill(early[i], 10);
          while (ms.fill_queue.size() > 0) wait_cycles(1);
          wait_cycles(4);
        end
        if (kind == 1) begin
          for (int i = 0; i < 64; i++) first[i] = hn.request(early[i], 0, hn.fresh_line());
          for (int i = 0; i < 64; i++) wait_answer(first[i]);
          for (int i = 0; i < 64; i++) expect_answer(first[i], OUT_DEFER, 1, "held core before its drain");
        end

        // A push or deferral decided in cycle d, or a drain released by a report in cycle d - 3, meets
        // the later request decided in cycle d + 1 or d + 2
        start = cycle + 12;
        for (int i = 0; i < 64; i++) begin
          if (kind == 1) begin
            report_at[i] = start + 5 * i;
            ms.report_fill(early[i], 0, report_at[i]);
            second[i] = hn.request(late[i], 0, hn.fresh_line(), report_at[i] + 1 + offset[i]);
          end else begin
            first[i] = hn.request(early[i], 0, hn.fresh_line(), start + 3 * i);
            second[i] = hn.request(late[i], 0, hn.fresh_line(), start + 3 * i + offset[i]);
          end
        end
        for (int i = 0; i < 64; i++) wait_answer(second[i]);
        for (int i = 0; i < 64; i++) begin
          if (kind == 1) begin
            check(first[i].stash_cycle == report_at[i] + 5 && second[i].sent == report_at[i] + 1 + offset[i],
                  $sformatf("drain of core %0d at %0d and request of core %0d at %0d, report at %0d", early[i],
                            first[i].stash_cycle, late[i], second[i].sent, report_at[i]));
          end else begin
            check(second[i].sent == first[i].sent + offset[i],
                  $sformatf("requests of cores %0d and %0d sent at %0d and %0d", early[i], late[i], first[i].sent,
                            second[i].sent));
            expect_answer(first[i], kind == 0 ? OUT_PUSH : OUT_DEFER, kind == 0 ? 0 : 1,
                          $sformatf("core %0d", early[i]));
          end
          expect_answer(second[i], OUT_PUSH, 0, $sformatf("core %0d one %s after core %0d, bit %0d", late[i],
                                                          kind_name[kind], early[i], b));
        end

        // Age out and free the held cores
        if (kind == 2) begin
          deferred.delete();
          for (int i = 0; i < 64; i++) deferred.push_back(first[i]);
          age_out(deferred);
          for (int i = 0; i < 64; i++) ms.report_fill(early[i], 0);
        end
        wait_idle();
        wait_refill(80);
      end
      note($sformatf("cores one apart in bit %0d", b));
    end
    config_write(REG_HOLD, HOLD_RESET);
  endtask

  // Tests

  // Sixteen cores, four in each bank, spread over the core numbers
  function automatic void spread_cores(ref int cores[$]);
    cores.delete();
    for (int j = 0; j < 16; j++) cores.push_back(8 * j + j % BANKS);
  endfunction

  // Stream to every core outside a set
  function automatic void stream_except(int excluded[$]);
    hn.stream_cores.delete();
    for (int k = 0; k < CORES; k++) begin
      if (!(k inside {excluded})) hn.stream_cores.push_back(k);
    end
    hn.stream_index = 0;
  endfunction

  // Sustained traffic in which 16 hot cores are held and deferred in the first part of the window and
  // released and drained in the second
  task automatic run_workload();
    int window;
    int first_part;
    int percent;
    int hot[$];
    int cool[$];
    int part_start;
    int part_end;
    int release_edge;
    int offered;
    int deferred;
    int hot_offered;
    int writes[BANKS];
    int reads[BANKS];
    int drains;
    int aged;
    int queued;
    int bank;
    int last_drain;
    int head_wait;
    int restart;
    sac_ref_model model;

    // The first part gives each hot core five entries, short of a full queue, and leaves its first head
    // well inside the age limit. The second part has room for 80 drains at one in drain_wait + 1 cycles.
    window = 1600;
    first_part = 640;
    start_run();
    ms.round_trip_min = TRACKER_DEPTH - 3;
    ms.round_trip_max = TRACKER_DEPTH - 3;
    ms.decline_permille = 100;
    spread_cores(hot);
    for (int k = 0; k < CORES; k++) if (!(k inside {hot})) cool.push_back(k);

    // Report the levels, the hot cores at hold_high and then between push and defer
    foreach (cool[i]) ms.report_fill(cool[i], rng.range(0, 31));
    foreach (hot[i]) begin
      ms.report_fill(hot[i], shadow.hold[5:0]);
      ms.report_fill(hot[i], (shadow.thr[0][5:0] + shadow.thr[0][13:8]) / 2);
    end
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    wait_cycles(4);

    // Warm up on the other cores, with random reports below the push threshold
    ms.fill_cores = cool;
    ms.fill_permille = 200;
    ms.fill_level_max = 31;
    stream_except(hot);
    hn.stream_random_core = 0;
    hn.stream_permille = 1000;
    hn.line_pool.delete();
    hn.notice_permille = 20;
    hn.stream_on = 1;
    note($sformatf("request offered every cycle, mesh round trip %0d cycles, 16 hot cores held", TRACKER_DEPTH - 3));
    wait_cycles(100);

    // First part: every core in turn, the hot ones deferred
    window_start = cycle + 5;
    window_end = window_start + window;
    part_start = cycle + 1;
    hn.stream_cores.delete();
    for (int k = 0; k < CORES; k++) hn.stream_cores.push_back(k);
    hn.stream_index = 0;
    wait_cycles(first_part);

    // Second part: release the hot cores and keep their requests out, since a request for a core with a
    // queued entry is deferred by order and would join its queue
    part_end = cycle + 1;
    stream_except(hot);
    foreach (hot[i]) ms.report_fill(hot[i], rng.range(0, int'(shadow.hold[13:8]) - 1));
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    release_edge = ms.fill_sent + 2;
    note($sformatf("hot cores released, the last at edge %0d", release_edge));
    while (cycle < window_end + 4) wait_cycles(1);

    // Share deferred in the first part
    offered = 0;
    deferred = 0;
    hot_offered = 0;
    foreach (hn.log[i]) begin
      if (hn.log[i].sent < part_start || hn.log[i].sent >= part_end) continue;
      offered++;
      if (hn.log[i].req.core inside {hot}) begin
        hot_offered++;
        check(hn.log[i].outcome == OUT_DEFER, $sformatf("request of hot core %0d answered %s reason %0d in the first part",
                                                       hn.log[i].req.core, outcome_name(hn.log[i].outcome),
                                                       hn.log[i].reason));
      end
      if (hn.log[i].outcome == OUT_DEFER) deferred++;
    end
    note($sformatf("first part: %0d of %0d requests deferred (%0d.%0d%%), %0d to hot cores", deferred, offered,
                   deferred * 100 / offered, (deferred * 1000 / offered) % 10, hot_offered));
    check(deferred == hot_offered, $sformatf("%0d deferrals in the first part, %0d requests to hot cores", deferred,
                                             hot_offered));
    check(deferred * 8 >= offered * 7 / 8 && deferred * 8 <= offered * 9 / 8,
          $sformatf("%0d of %0d requests deferred, not about one in eight", deferred, offered));

    // SRAM writes are deferrals, reads are drains and age-outs
    for (int b = 0; b < BANKS; b++) begin
      writes[b] = 0;
      reads[b] = 0;
    end
    drains = 0;
    aged = 0;
    foreach (hn.log[i]) begin
      if (hn.log[i].outcome != OUT_DEFER) continue;
      bank = hn.log[i].req.core % BANKS;
      writes[bank]++;
      if (hn.log[i].stashed) begin
        reads[bank]++;
        drains++;
      end
      if (hn.log[i].aged) begin
        reads[bank]++;
        aged++;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      note($sformatf("bank %0d: %0d SRAM writes, %0d SRAM reads", b, writes[b], reads[b]));
      check(writes[b] > 0 && reads[b] == writes[b], $sformatf("bank %0d: %0d writes and %0d reads", b, writes[b],
                                                              reads[b]));
    end
    note($sformatf("%0d drains, %0d age-outs", drains, aged));
    check(aged == 0, $sformatf("%0d deferred requests aged out", aged));

    // Longest wait of a queue head, from its first entry or the previous removal to its own drain
    last_drain = -1;
    head_wait = 0;
    foreach (hot[j]) begin
      restart = -1;
      foreach (hn.log[i]) begin
        if (hn.log[i].req.core != hot[j] || hn.log[i].outcome != OUT_DEFER || !hn.log[i].stashed) continue;
        if (restart < 0) restart = hn.log[i].answered - 1;
        if (hn.log[i].stash_cycle - 1 - restart > head_wait) head_wait = hn.log[i].stash_cycle - 1 - restart;
        restart = hn.log[i].stash_cycle - 1;
        if (hn.log[i].stash_cycle > last_drain) last_drain = hn.log[i].stash_cycle;
      end
    end
    note($sformatf("longest head wait %0d cycles (age limit %0d ticks of %0d), last drain in cycle %0d, %0d after the release",
                   head_wait, shadow.age[7:0], AGE_TICK, last_drain, last_drain - release_edge));

    // Every queue empty in the model at the end of the window
    model = lead_model();
    queued = 0;
    if (model != null) begin
      for (int k = 0; k < CORES; k++) queued += model.queue[k].size();
      check(model.counts[CNT_AGED] == 0, $sformatf("the model counts %0d age-outs", model.counts[CNT_AGED]));
    end
    note($sformatf("%0d entries queued at the end of the window", queued));
    check(queued == 0, $sformatf("%0d entries still queued at the end of the window", queued));

    percent = window_answers * 100 / window;
    note($sformatf("%0d answers in %0d cycles", window_answers, window));
    $display("FIGURE throughput_pct %0d", percent);
    check(percent == 100, $sformatf("throughput %0d%%, not one answer per cycle", percent));
    check(hn.answers[OUT_PUSH][0] > window / 2, "the window is not mostly pushes");
    hn.stream_on = 0;
    hn.notice_permille = 0;
    ms.fill_permille = 0;
  endtask

  task automatic run_latency();
    sac_hn_request record;
    int levels[4];
    int defer4;
    start_run();
    ms.round_trip_min = 12;
    ms.round_trip_max = 12;
    levels[0] = 0;
    levels[1] = 40;
    levels[2] = 50;
    levels[3] = 60;
    for (int i = 0; i < 16; i++) ms.report_fill(i * 8, levels[i % 4]);
    wait_cycles(20);
    note("lone requests");
    for (int i = 0; i < 16; i++) begin
      record = hn.request(i * 8, 0, hn.fresh_line());
      wait_answer(record);
      wait_cycles(12);
      check(record.answered - record.sent == 5, $sformatf("answer %0d cycles after the request, not 5", record.answered - record.sent));
      if (record.outcome == OUT_PUSH) begin
        check(record.stash_cycle - record.sent == 4,
              $sformatf("stash snoop %0d cycles after the request, not 4", record.stash_cycle - record.sent));
      end
      check(record.outcome == (i % 4 == 0 ? OUT_PUSH : (i % 4 == 1 ? OUT_DEFER : (i % 4 == 2 ? OUT_REDIRECT : OUT_DECLINE))),
            $sformatf("lone request to core %0d answered %s", i * 8, outcome_name(record.outcome)));
    end
    wait_idle();
    for (int i = 0; i < 16; i++) ms.report_fill(i * 8, 0);
    wait_cycles(20);

    // The deferrals leave two per refill, at edges that the model predicts. The period stays 64 and
    // no core is below 15 tokens, so the edge that loads the new value changes nothing.
    config_write(REG_TOKEN, 32'h0040_1002);
    note("tokens spent, refilled twice every token period");
    for (int i = 0; i < 20; i++) record = hn.request(100, 0, hn.fresh_line());
    wait_done(record, 2000);
    check(hn.answers[OUT_DEFER][2] > 0, "no request waited for a token");

    note("sustained stream at a mesh round trip of 30 cycles");
    ms.round_trip_min = TRACKER_DEPTH - 2;
    ms.round_trip_max = TRACKER_DEPTH - 2;
    stream_all();
    hn.stream_on = 1;
    wait_cycles(700);
    hn.stream_on = 0;
    defer4 = hn.answers[OUT_DEFER][4];
    note($sformatf("%0d requests deferred for want of a tracker entry", defer4));
    check(defer4 >= 10, $sformatf("only %0d deferrals with reason 4 at a round trip of 30", defer4));

    token_sweep();
  endtask

  task automatic run_notice();
    sac_hn_request first;
    sac_hn_request backed[5];
    sac_hn_request same;
    sac_hn_request raced;
    sac_hn_notice held;
    sac_hn_notice older;
    sac_hn_notice paired;
    sac_hn_notice crossing;
    longint line_a;
    longint line_b;
    int target;
    start_run();
    ms.round_trip_min = 10;
    ms.round_trip_max = 10;

    note("notice held by a stash while the request FIFO backs up");
    ms.hold_responses = 1;
    line_a = hn.fresh_line();
    line_b = hn.fresh_line();
    ms.decide(line_a, 0);
    ms.decide(line_b, 0);
    first = hn.request(1, 0, line_a);
    wait_answer(first);
    expect_answer(first, OUT_PUSH, 0, "first stash");
    held = hn.notice(line_a);
    wait_cycles(4);
    backed[0] = hn.request(2, 0, line_b);
    for (int i = 1; i < 4; i++) backed[i] = hn.request(2 + i, 0, hn.fresh_line());
    wait_cycles(6);
    older = hn.notice(line_b, 1);
    wait_cycles(2);
    backed[4] = hn.request(6, 0, hn.fresh_line());
    wait_cycles(20);
    check(held.sent >= 0 && held.released < 0, "the notice to a line with a stash is not held");
    for (int i = 0; i < 5; i++) begin
      check(backed[i].answered < 0, $sformatf("request %0d behind the held notice was answered", i));
    end
    ms.release_responses(cycle);
    wait_done(backed[4]);
    wait_idle();
    check(first.llc && first.done_cycle < held.released,
          $sformatf("declined stash completes at %0d, notice released at %0d", first.done_cycle, held.released));
    check(backed[0].outcome == OUT_PUSH && backed[0].llc && backed[0].done_cycle < older.released,
          $sformatf("declined stash behind the FIFO completes at %0d, its notice released at %0d",
                    backed[0].done_cycle, older.released));
    for (int i = 1; i < 4; i++) begin
      check(backed[i].answered > held.released, $sformatf("request %0d answered before the notice release", i));
    end
    check(backed[4].answered > older.released, "a request younger than the notice issued before its release");

    note("request and notice to one line in the same cycle");
    target = cycle + 6;
    raced = hn.request(8, 0, hn.fresh_line(), target);
    paired = hn.notice(raced.req.addr, 1, target);
    wait_done(raced);
    wait_idle();
    check(raced.sent == paired.sent, "the request and the notice left in different cycles");
    check(raced.outcome == OUT_PUSH && paired.released > raced.done_cycle,
          $sformatf("same-cycle notice released at %0d, stash complete at %0d", paired.released, raced.done_cycle));

    note("response and notice to one line in the same cycle");
    same = hn.request(9, 0, hn.fresh_line());
    while (same.stash_cycle < 0) wait_cycles(1);
    crossing = hn.notice(same.req.addr, 0, same.stash_cycle + 10);
    wait_done(same);
    wait_idle();
    check(crossing.sent == same.stash_cycle + 10, "the notice missed the response cycle");
    check(same.done_cycle == crossing.sent + 2 && crossing.released == same.done_cycle + 1,
          $sformatf("notice sent %0d, stash complete %0d, notice released %0d", crossing.sent, same.done_cycle,
                    crossing.released));

    notice_races();
    queued_notices();

    note("requests younger than a notice queued behind a held one");
    for (int depth = 2; depth <= NOTICE_BUFFERS; depth++) younger_request(depth, 1);
    younger_request(2, 0);
    younger_request(NOTICE_BUFFERS, 0);
  endtask

  // A stash of line A holds notice N1, and depth - 1 notices queue behind it, the last N to line X. The request R,
  // younger than N, becomes the FIFO head while N1 is held. When R goes to line X it must stay in the FIFO until
  // N is released, issue in that same cycle and send its stash snoop two cycles after N's release section. When
  // R goes to another line the queued notices do not hold it, and it issues in the cycle of N1's release.
  task automatic younger_request(int depth, bit same_line);
    sac_hn_request first;
    sac_hn_request younger;
    sac_hn_notice queued[NOTICE_BUFFERS];
    longint line_a;
    longint line_x;
    int start;
    int issue_release;
    string what;

    what = same_line ? $sformatf("request to the line of queued notice %0d", depth) :
                       $sformatf("request to another line than %0d queued notices", depth);
    note(what);
    ms.round_trip_min = 19;
    ms.round_trip_max = 19;
    line_a = hn.fresh_line();
    line_x = hn.fresh_line();
    ms.decide(line_a, 1);

    // Send the flits of the case in their planned cycles
    start = cycle + 6;
    first = hn.request(1, 0, line_a, start);
    queued[0] = hn.notice(line_a, 0, start + 6);
    for (int i = 1; i < depth; i++) begin
      queued[i] = hn.notice((i == depth - 1) ? line_x : hn.fresh_line(), 0, start + 6 + i);
    end
    younger = hn.request(2, 0, same_line ? line_x : hn.fresh_line(), start + 10);
    wait_done(younger);
    wait_idle();

    // Check the order at the ports
    check(first.sent == start && younger.sent == start + 10,
          $sformatf("%s: requests sent at %0d and %0d, planned %0d and %0d", what, first.sent, younger.sent, start,
                    start + 10));
    for (int i = 0; i < depth; i++) begin
      check(queued[i].sent == start + 6 + i,
            $sformatf("%s: notice %0d sent at %0d, planned %0d", what, i + 1, queued[i].sent, start + 6 + i));
    end
    expect_answer(first, OUT_PUSH, 0, {what, ", stash holding N1"});
    expect_answer(younger, OUT_PUSH, 0, {what, ", younger request"});
    check(queued[0].released == first.done_cycle + 1,
          $sformatf("%s: N1 released at %0d, stash of line A complete at %0d", what, queued[0].released,
                    first.done_cycle));
    for (int i = 1; i < depth; i++) begin
      check(queued[i].released == queued[i - 1].released + 1,
            $sformatf("%s: notice %0d released at %0d, the one ahead of it at %0d", what, i + 1, queued[i].released,
                      queued[i - 1].released));
    end
    issue_release = same_line ? queued[depth - 1].released : queued[0].released;
    note($sformatf("%s: notices released at %0d to %0d, stash snoop of R at %0d", what, queued[0].released,
                   queued[depth - 1].released, younger.stash_cycle));
    if (same_line) begin
      check(younger.stash_cycle > issue_release,
            $sformatf("%s: stash snoop of R at %0d, ahead of the release of its line's notice at %0d", what,
                      younger.stash_cycle, issue_release));
    end
    check(younger.stash_cycle <= issue_release + 2,
          $sformatf("%s: stash snoop of R at %0d, later than two cycles after the release at %0d", what,
                    younger.stash_cycle, issue_release));
    ms.round_trip_min = 10;
    ms.round_trip_max = 10;
  endtask

  // Races of a request and a notice to one line, where the request is redirected or declined, so that the
  // notice hits the request in the FIFO and in stages L, P and A and nothing else. Eight races with a line
  // address and eight with its complement pass through every request FIFO entry.
  task automatic notice_races();
    sac_hn_request raced;
    sac_hn_notice paired;
    longint line;
    int target;

    note("request and notice races through every request FIFO entry");
    ms.report_fill(10, 50);
    ms.report_fill(11, 60);
    wait_cycles(8);
    for (int i = 0; i < 2 * REQUEST_BUFFERS; i++) begin
      line = (i < REQUEST_BUFFERS) ? 46'h2AAA_AAAA_AAAA : 46'h1555_5555_5555;
      target = cycle + 6;
      raced = hn.request(10 + i % 2, 0, line, target);
      paired = hn.notice(line, 1, target);
      wait_answer(raced);
      wait_cycles(4);
      check(raced.sent == paired.sent && paired.released == paired.sent + 6,
            $sformatf("request and notice sent at %0d and %0d, notice released at %0d", raced.sent, paired.sent,
                      paired.released));
      expect_answer(raced, (i % 2 == 0) ? OUT_REDIRECT : OUT_DECLINE, 1, "request racing a notice");
    end
    ms.report_fill(10, 0);
    ms.report_fill(11, 0);
    wait_idle();
  endtask

  // Two notices queued behind one that a stash holds, so that each release loads the next notice from the
  // FIFO. Their snoop ids are a pattern and its complement, and the three notices of a round move the
  // starting FIFO entry along by three.
  task automatic queued_notices();
    sac_hn_request stash;
    sac_hn_notice queued[3];
    longint line;

    note("queued notices through every notice FIFO entry");
    for (int round = 0; round < 2 * NOTICE_BUFFERS; round++) begin
      ms.hold_responses = 1;
      line = hn.fresh_line();
      stash = hn.request(12, 0, line);
      wait_answer(stash);
      expect_answer(stash, OUT_PUSH, 0, "stash holding a notice");
      queued[0] = hn.notice(line);
      queued[1] = hn.notice(hn.fresh_line(), 0, 0, 12'hAAA);
      queued[2] = hn.notice(hn.fresh_line(), 0, 0, 12'h555);
      wait_cycles(10);
      check(queued[0].released < 0 && queued[2].sent >= 0, "the notices are not queued behind a held one");
      ms.release_responses(cycle);
      wait_done(stash);
      wait_idle();
      check(queued[1].released == queued[0].released + 1 && queued[2].released == queued[1].released + 1,
            $sformatf("queued notices released at %0d, %0d and %0d", queued[0].released, queued[1].released,
                      queued[2].released));
    end
  endtask

  task automatic run_back_to_back();
    sac_hn_request record;
    sac_hn_request burst[3];
    sac_hn_request filler[$];
    start_run();
    // Refills that add no token change nothing, and the period stays at 64 for the later sweeps
    config_write(REG_TOKEN, 32'h0040_1000);
    config_write(REG_AGE, 32'h0);
    ms.round_trip_min = 8;
    ms.round_trip_max = 8;

    note("three requests back to back at 7 of 8 deferred");
    hold_core(5);
    for (int i = 0; i < 7; i++) begin
      record = hn.request(5, 0, hn.fresh_line());
      wait_answer(record);
      expect_answer(record, OUT_DEFER, i == 0 ? 1 : 3, "filling the pending queue");
      wait_cycles(3);
    end
    for (int i = 0; i < 3; i++) burst[i] = hn.request(5, 0, hn.fresh_line());
    for (int i = 0; i < 3; i++) wait_answer(burst[i]);
    check(burst[1].sent == burst[0].sent + 1 && burst[2].sent == burst[1].sent + 1, "the burst is not back to back");
    expect_answer(burst[0], OUT_DEFER, 3, "eighth deferral");
    expect_answer(burst[1], OUT_REDIRECT, 7, "ninth request to a full queue");
    expect_answer(burst[2], OUT_REDIRECT, 7, "tenth request to a full queue");
    free_core(5);
    wait_idle();

    note("requests while a queue drains");
    hold_core(12);
    for (int i = 0; i < 2; i++) begin
      record = hn.request(12, 0, hn.fresh_line());
      wait_answer(record);
    end
    ms.report_fill(12, 0);
    for (int i = 0; i < 8; i++) record = hn.request(12, 0, hn.fresh_line());
    wait_idle();

    note("three requests back to back at one token");
    for (int i = 0; i < 15; i++) begin
      record = hn.request(9, 0, hn.fresh_line());
      wait_answer(record);
      expect_answer(record, OUT_PUSH, 0, "spending tokens");
      wait_cycles(3);
    end
    for (int i = 0; i < 3; i++) burst[i] = hn.request(9, 0, hn.fresh_line());
    for (int i = 0; i < 3; i++) wait_answer(burst[i]);
    expect_answer(burst[0], OUT_PUSH, 0, "last token");
    expect_answer(burst[1], OUT_DEFER, 2, "no token left");
    expect_answer(burst[2], OUT_DEFER, 3, "behind a deferral");

    note("three requests back to back at one free tracker entry");
    ms.hold_responses = 1;
    for (int i = 0; i < TRACKER_DEPTH - 1; i++) filler.push_back(hn.request(20 + i, 0, hn.fresh_line()));
    foreach (filler[i]) wait_answer(filler[i]);
    foreach (filler[i]) expect_answer(filler[i], OUT_PUSH, 0, "filling the tracker");
    for (int i = 0; i < 3; i++) burst[i] = hn.request(60 + i, 0, hn.fresh_line());
    for (int i = 0; i < 3; i++) wait_answer(burst[i]);
    expect_answer(burst[0], OUT_PUSH, 0, "last tracker entry");
    expect_answer(burst[1], OUT_DEFER, 4, "tracker full");
    expect_answer(burst[2], OUT_DEFER, 4, "tracker full");
    ms.release_responses(cycle);
    wait_cycles(100);

    note("three requests back to back at one mesh credit");
    ms.hold_credits = 1;
    for (int i = 0; i < 7; i++) begin
      record = hn.request(70 + i, 0, hn.fresh_line());
      wait_answer(record);
      wait_cycles(2);
    end
    for (int i = 0; i < 3; i++) burst[i] = hn.request(80 + i, 0, hn.fresh_line());
    for (int i = 0; i < 3; i++) wait_answer(burst[i]);
    expect_answer(burst[0], OUT_PUSH, 0, "last mesh credit");
    expect_answer(burst[1], OUT_DEFER, 5, "no mesh credit");
    expect_answer(burst[2], OUT_DEFER, 5, "no mesh credit");
    ms.release_credits();
    wait_cycles(60);

    // Core 9 has no tokens left, so its deferrals leave by age
    config_write(REG_AGE, 32'h1);

    neighbour_sweep();
  endtask

  // Sixteen full queues, four in each bank, released under a request in every cycle for the other cores.
  // Every entry must leave by drain within the specification's bound, counted from the edge that
  // releases the last core to the cycle in which its stash snoop is at the port.
  task automatic backlog_drain();
    int backlog[$];
    sac_hn_request entries[$];
    int report_start;
    int first_edge;
    int last_edge;
    int bound;
    int last_stash;
    int left;
    int drained;
    int aged;
    int displaced;
    longint aged_before;
    sac_ref_model model;

    note("sixteen full queues drain under a request in every cycle");
    ms.round_trip_min = TRACKER_DEPTH - 3;
    ms.round_trip_max = TRACKER_DEPTH - 3;
    spread_cores(backlog);
    model = lead_model();
    aged_before = (model != null) ? model.counts[CNT_AGED] : 0;

    // Hold the cores and fill their queues
    foreach (backlog[j]) begin
      ms.report_fill(backlog[j], 50);
      ms.report_fill(backlog[j], 40);
    end
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    wait_cycles(4);
    for (int d = 0; d < QUEUE_SLOTS; d++) begin
      foreach (backlog[j]) entries.push_back(hn.request(backlog[j], 0, hn.fresh_line()));
    end
    foreach (entries[i]) wait_answer(entries[i]);
    foreach (entries[i]) expect_answer(entries[i], OUT_DEFER, (i < backlog.size()) ? 1 : 3, "filling the backlog");

    // Request every cycle for the other cores, then release the backlog one core a cycle
    stream_except(backlog);
    hn.stream_random_core = 0;
    hn.stream_permille = 1000;
    hn.line_pool.delete();
    hn.stream_on = 1;
    wait_cycles(40);
    displaced = hn.answers[OUT_REDIRECT][6];
    report_start = cycle + 4;
    foreach (backlog[j]) ms.report_fill(backlog[j], 0, report_start + j);
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    check(ms.fill_sent == report_start + backlog.size() - 1,
          $sformatf("the last release report went out in cycle %0d, planned for %0d", ms.fill_sent,
                    report_start + backlog.size() - 1));
    first_edge = report_start + 2;
    last_edge = ms.fill_sent + 2;
    bound = entries.size() * (int'(shadow.drain[7:0]) + 1) + 4;

    // Wait for every entry or the bound
    left = entries.size();
    while (left > 0 && cycle <= last_edge + bound + 8) begin
      wait_cycles(1);
      left = 0;
      foreach (entries[i]) if (entries[i].state != HN_DONE && !entries[i].stashed) left++;
    end
    hn.stream_on = 0;

    // Count how the entries left
    last_stash = -1;
    drained = 0;
    aged = 0;
    foreach (entries[i]) begin
      if (entries[i].stashed) drained++;
      if (entries[i].aged) aged++;
      if (entries[i].stashed && entries[i].stash_cycle > last_stash) last_stash = entries[i].stash_cycle;
    end
    note($sformatf("%0d of %0d backlog entries drained, %0d aged out, %0d still queued", drained, entries.size(), aged,
                   left));
    note($sformatf("last backlog stash snoop in cycle %0d: %0d cycles after the last release edge %0d, %0d after the first",
                   last_stash, last_stash - last_edge, last_edge, last_stash - first_edge));
    note($sformatf("%0d pushes redirected with reason 6 while the backlog drained", hn.answers[OUT_REDIRECT][6] - displaced));
    check(drained == entries.size() && aged == 0,
          $sformatf("%0d of %0d backlog entries left by drain and %0d aged out", drained, entries.size(), aged));
    check(left == 0,
          $sformatf("backlog of %0d entries: %0d still queued %0d cycles after the last release, bound %0d",
                    entries.size(), left, cycle - last_edge, bound));
    check(left > 0 || last_stash - last_edge <= bound,
          $sformatf("backlog of %0d entries empties %0d cycles after the last release, bound %0d", entries.size(),
                    last_stash - last_edge, bound));
    check(hn.answers[OUT_REDIRECT][6] > displaced, "no push was redirected by a forced drain");
    wait_idle();
    model = lead_model();
    if (model != null) begin
      check(model.counts[CNT_AGED] == aged_before,
            $sformatf("the model counts %0d age-outs in the backlog", model.counts[CNT_AGED] - aged_before));
    end
  endtask

  task automatic run_drain();
    sac_hn_request record;
    sac_hn_request waiting[$];
    sac_hn_request starved[$];
    sac_hn_request probe;
    int released;
    int bound;
    int last;
    int drained;
    start_run();
    backlog_drain();

    // Refills that add no token change nothing, and the period stays at 64 for the later sweeps
    config_write(REG_TOKEN, 32'h0040_1000);
    config_write(REG_AGE, 32'h0);
    ms.round_trip_min = TRACKER_DEPTH - 3;
    ms.round_trip_max = TRACKER_DEPTH - 3;

    note("deferred requests drain under sustained pushes to other cores");
    hold_core(3);
    for (int i = 0; i < 6; i++) begin
      record = hn.request(3, 0, hn.fresh_line());
      waiting.push_back(record);
      wait_answer(record);
      wait_cycles(2);
    end
    // Pushes go to the other three banks, and every forced drain redirects the push that it displaces,
    // so core 3 alone holds a backlog. A core drained in either of the two previous cycles is not
    // eligible, so one core drains at most once in drain_wait + 3 cycles, not drain_wait + 1.
    stream_all(-1, -1, 3);
    hn.stream_on = 1;
    wait_cycles(100);
    free_core(3);
    released = ms.fill_sent + 2;
    bound = waiting.size() * (int'(shadow.drain[7:0]) + 3) + 4;
    while (cycle < released + bound + 8 && waiting[5].stash_cycle < 0) wait_cycles(1);
    foreach (waiting[i]) begin
      check(waiting[i].stash_cycle >= 0 && waiting[i].stash_cycle <= released + bound,
            $sformatf("deferred request %0d of core 3 not drained within %0d cycles of its release", i, bound));
    end
    if (waiting[5].stash_cycle >= 0) begin
      note($sformatf("core 3 drained %0d cycles after its release edge, bound %0d", waiting[5].stash_cycle - released,
                     bound));
    end
    hn.stream_on = 0;
    check(hn.answers[OUT_REDIRECT][6] > 0, "no push was redirected by a forced drain");
    wait_idle();

    note("drain wait of 0 and 1 cycles");
    for (int wait_value = 0; wait_value < 2; wait_value++) begin
      config_write(REG_DRAIN, wait_value);
      hold_core(3);
      waiting.delete();
      for (int i = 0; i < 3; i++) begin
        record = hn.request(3, 0, hn.fresh_line());
        waiting.push_back(record);
        wait_answer(record);
        wait_cycles(2);
      end
      stream_all(-1, -1, 3);
      hn.stream_on = 1;
      wait_cycles(40);
      free_core(3);
      wait_cycles(80);
      hn.stream_on = 0;
      foreach (waiting[i]) check(waiting[i].stash_cycle >= 0, $sformatf("drain wait %0d: request %0d of core 3 not drained", wait_value, i));
      wait_idle();
    end
    config_write(REG_DRAIN, DRAIN_RESET);

    note("one token and several deferred requests");
    for (int i = 0; i < 15; i++) begin
      record = hn.request(7, 0, hn.fresh_line());
      wait_answer(record);
      wait_cycles(3);
    end
    hold_core(7);
    for (int i = 0; i < 4; i++) begin
      record = hn.request(7, 0, hn.fresh_line());
      starved.push_back(record);
      wait_answer(record);
      wait_cycles(2);
    end
    free_core(7);
    wait_cycles(150);
    drained = 0;
    foreach (starved[i]) if (starved[i].stash_cycle >= 0) drained++;
    check(drained == 1 && starved[0].stash_cycle >= 0, $sformatf("%0d stashes left core 7 on one token", drained));

    // A drain decided two cycles before a request for its core has not yet debited the token
    note("request two cycles after the drain of its core's last entry and last token");
    for (int i = 0; i < 15; i++) begin
      record = hn.request(11, 0, hn.fresh_line());
      wait_answer(record);
      wait_cycles(3);
    end
    hold_core(11);
    record = hn.request(11, 0, hn.fresh_line());
    wait_answer(record);
    wait_cycles(4);
    ms.report_fill(11, 0);
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    probe = hn.request(11, 0, hn.fresh_line(), ms.fill_sent + 3);
    wait_answer(probe);
    check(record.stash_cycle == ms.fill_sent + 5, $sformatf("drain of core 11 at %0d, fill report at %0d", record.stash_cycle,
                                                         ms.fill_sent));
    expect_answer(probe, OUT_DEFER, 2, "request decided two cycles after the drain of the last token");

    note("aged heads leave as pending-queue completions");
    config_write(REG_AGE, 32'h2);
    for (int i = 1; i < 4; i++) wait_done(starved[i], 400);
    last = -1;
    for (int i = 1; i < 4; i++) begin
      check(starved[i].aged, $sformatf("deferred request %0d of core 7 did not age out", i));
      if (last >= 0) begin
        check(starved[i].done_cycle - last >= AGE_TICK && starved[i].done_cycle - last <= 2 * AGE_TICK + 4,
              $sformatf("age-outs %0d cycles apart with a limit of two ticks", starved[i].done_cycle - last));
      end
      last = starved[i].done_cycle;
    end

    age_sweep();
    drain_wait_sweep();
  endtask

  task automatic run_reset_core();
    sac_hn_request first;
    sac_hn_request fresh[$];
    bit write_done;
    int write_cycle;
    int reset_cycles;
    start_run();
    // rst_n is held for eight pclk cycles, in clk cycles at this period
    reset_cycles = cycles_for(8 * PCLK_PS);
    config_write(REG_TOKEN, 32'h0063_1001);
    config_write(REG_THR0, 32'h001E_140A);
    config_write(REG_THR0 + 12'h4, 32'h003F_3E01);
    // Responses to stashes sent before the reset go on arriving up to 180 cycles past its release, so that some
    // fall both in and after the quiet time, however many clk cycles the reset of eight pclk cycles lasts
    ms.round_trip_min = 30;
    ms.round_trip_max = 180 + reset_cycles;
    ms.decline_permille = 200;
    ms.keep_stale = 1;
    stream_all();
    hn.stream_on = 1;
    wait_cycles(130);
    // The stashes of the last 20 cycles before the reset answer 30 to 60 cycles after the quiet time would end
    // had they been sent at the reset, so that whatever the seed some answer after the quiet time. Drawn from
    // the whole range, no stash of a seed could answer that late (seeds 5, 10 and 16 of the sweep).
    ms.round_trip_min = reset_cycles + 3 + int'(shadow.quiet[15:0]) + 30;
    ms.round_trip_max = ms.round_trip_min + 30;
    wait_cycles(20);
    check(board.lead() != null && board.lead().tracker_in_use() > 20, "few stashes outstanding before the reset");

    // Hold rst_n for eight pclk cycles, so that the transfer after the release has its request up when the
    // clk side leaves reset and loads the period of 99 within a few edges. A reset of 20 clk cycles left
    // the time of that load to the pclk side's pace.
    note("rst_n alone in mid-traffic");
    hn.stream_on = 0;
    write_done = 0;
    write_cycle = 0;
    plan_core_reset(reset_cycles);
    while (cycle < assert_at + 2) wait_cycles(1);
    fork
      begin
        logic error;
        int done;
        apb_write(REG_QUIET, shadow.quiet, error, done);
        write_done = 1;
        write_cycle = done;
      end
    join_none
    while (cycle < release_at + 6) wait_cycles(1);
    ms.report_fill(1, 25);
    first = hn.request(1, 0, hn.fresh_line());

    // Every other core right after the reset, with a push threshold of 1 for class 1. At the reset
    // values (level 0, not held, 16 tokens) each is pushed, deferred with reason 4 in the quiet time, or
    // redirected with reason 6 when a forced drain of a core deferred in the quiet time takes its slot.
    for (int k = 0; k < CORES; k++) begin
      if (k != 1) fresh.push_back(hn.request(k, 1, hn.fresh_line()));
    end
    wait_answer(first);
    check(hn.first_credit >= 0 && first.sent == hn.first_credit + 1,
          $sformatf("first request sent at %0d, first credit at %0d", first.sent, hn.first_credit));
    expect_answer(first, OUT_REDIRECT, 1, "first request after the reset with thresholds programmed before it");
    foreach (fresh[i]) wait_answer(fresh[i]);
    foreach (fresh[i]) begin
      check((fresh[i].outcome == OUT_PUSH && fresh[i].reason == 0) ||
            (fresh[i].outcome == OUT_DEFER && fresh[i].reason == 4) ||
            (fresh[i].outcome == OUT_REDIRECT && fresh[i].reason == 6),
            $sformatf("core %0d after the reset answered %s reason %0d", fresh[i].req.core,
                      outcome_name(fresh[i].outcome), fresh[i].reason));
    end
    while (!write_done) wait_cycles(1);
    check(write_cycle > release_at, $sformatf("APB write during rst_n completed at %0d, reset released at %0d",
                                              write_cycle, release_at));
    wait_credits();
    wait_cycles(120);
    note($sformatf("%0d stale responses after the reset, the last at cycle %0d", ms.stale_sent, ms.stale_last));
    check(ms.stale_sent > 0 && ms.stale_last > release_at + 3 + int'(shadow.quiet[15:0]),
          "no stale response arrived both in and after the quiet time");
    wait_idle();
    check_counters(1);
    note("traffic after the quiet time");
    ms.keep_stale = 0;
    // Round trips of the start of the run again, so that the drain after a refill below answers within its bound
    ms.round_trip_min = TRACKER_DEPTH - 3;
    ms.round_trip_max = TRACKER_DEPTH - 3;
    stream_all();
    hn.stream_on = 1;
    wait_cycles(200);
    hn.stream_on = 0;

    // The period of 99 counts from the first edge out of reset, because the transfer after the reset loads
    // it before the refill counter reaches 63, the last count of the reset value's period.
    note("refill at an odd token period");
    check(hn.first_credit < release_at + 2 + 63,
          $sformatf("first credit %0d cycles after the reset, past the reset period's first refill edge",
                    hn.first_credit - release_at));
    wait_idle();

    // Start the burst at a refill edge, so that the next one comes 99 cycles later and none falls among its
    // decisions, whatever the clock period
    wait_refill(99 + 8);
    if (board.lead() == null) return;
    for (int i = 0; i <= board.lead().tokens[77]; i++) first = hn.request(77, 0, hn.fresh_line());
    wait_answer(first);
    expect_answer(first, OUT_DEFER, 2, "core 77 without tokens");
    wait_done(first, 300);
    check(first.stashed, "core 77 did not drain after a refill");

    snapshot_resets();
    lowered_tokens();
    short_reset_config();
  endtask

  // Snapshot under rst_n

  // Read every counter and compare it with the counts of one clk edge
  task automatic expect_counts(longint values[COUNTERS], string what);
    logic [31:0] data;
    logic error;
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(REG_COUNT0 + 12'(4 * i), data, error);
      check(error === 1'b0 && data === values[i][31:0],
            $sformatf("%s: counter %0d reads %0d, expected %0d", what, i, data, values[i]));
    end
  endtask

  // Count some traffic, so that a snapshot of the counters differs from their reset values
  task automatic count_traffic();
    stream_all();
    hn.stream_on = 1;
    wait_cycles(60);
    hn.stream_on = 0;
    wait_idle();
  endtask

  // Take the idle counts from the model
  function automatic void idle_counts(ref longint values[COUNTERS], input string what);
    sac_ref_model model;
    model = lead_model();
    for (int i = 0; i < COUNTERS; i++) values[i] = (model != null) ? model.counts[i] : 0;
    check(values[CNT_PUSH] > 0, $sformatf("%s: no push counted before the reset", what));
  endfunction

  // Count the pclk edges of a SNAP write from its setup phase to the one that sets apb_pready
  task automatic snap_edges(output int edges);
    edges = 0;
    @(posedge apb_psel);
    do begin
      @(negedge pclk);
      edges++;
    end while (apb_pready !== 1'b1 && edges < 400);
  endtask

  // A SNAP write whose snapshot has loaded, cut by a short rst_n. The reset falls in the clk cycle after the
  // acknowledge has risen, or just after the pclk edge that takes it into the synchronizer (after_first_stage),
  // and it rises about eight clk edges ahead of the pclk edge that copies the snapshot. A reload of the snapshot
  // after the release would come about five edges later, before the copy. The write must return the counts that
  // the counters held before the reset.
  task automatic snap_short_reset(bit after_first_stage);
    longint earlier[COUNTERS];
    bit write_done;
    int done_cycle;
    int copy_edge;
    int waited;
    string what;

    if (after_first_stage) what = "rst_n after the acknowledge reached the pclk side";
    else what = "rst_n in the clk cycle after the acknowledge";
    note($sformatf("SNAP write cut by a short %s", what));

    // Time a SNAP write without a reset
    // It runs ahead of the traffic, so the copy that it leaves differs from the counts that the cut write must
    // return.
    fork
      begin
        logic error;
        int done;
        apb_write(REG_SNAP, 32'h1, error, done);
        check(error === 1'b0, $sformatf("%s: calibration SNAP write completes with pslverr", what));
      end
      snap_edges(copy_edge);
    join
    note($sformatf("%s: calibration SNAP write copies at pclk edge %0d after its setup", what, copy_edge));

    count_traffic();
    idle_counts(earlier, what);
    write_done = 0;
    done_cycle = -1;
    fork
      begin
        logic error;
        int done;
        apb_write(REG_SNAP, 32'h1, error, done);
        check(error === 1'b0, $sformatf("%s: SNAP write completes with pslverr", what));
        done_cycle = done;
        write_done = 1;
      end
    join_none

    // Place the reset from the pclk edges of the calibration write
    // The copy edge sets apb_pready, the acknowledge enters the first synchronizer stage two pclk edges before it,
    // and the request rises one pclk edge earlier still. The clk side acknowledges at the third clk edge after the
    // request, so the fourth one is safely past it. Every write starts at a falling pclk edge, so the count holds
    // whatever the phase of clk.
    @(posedge apb_psel);
    repeat (copy_edge - 3) @(posedge pclk);
    if (!after_first_stage) begin
      repeat (4) @(posedge clk);
      assert_at = cycle + 1;
    end
    @(posedge pclk);
    if (after_first_stage) assert_at = cycle + 1;
    release_at = cycle + cycles_for(2 * PCLK_PS) - 8;
    hn_release_at = release_at;
    ms_release_at = release_at;
    note($sformatf("rst_n low at cycle %0d, released at %0d", assert_at, release_at));
    while (cycle < release_at + 1) wait_cycles(1);

    wait_credits();
    wait_quiet_time();
    waited = 0;
    while (!write_done && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    check(write_done, $sformatf("%s: the SNAP write never completes", what));
    note($sformatf("%s: SNAP write complete at cycle %0d, reset from %0d to %0d", what, done_cycle, assert_at,
                   release_at));
    expect_counts(earlier, what);
  endtask

  // A SNAP write that starts one pclk cycle into an rst_n of eight pclk cycles. It loads the snapshot once the
  // clk domain is out of reset, so it completes after the release and returns the counts of that time.
  task automatic snap_in_reset();
    longint earlier[COUNTERS];
    longint loaded[COUNTERS];
    bit write_done;
    int done_cycle;
    int waited;
    sac_ref_model model;

    note("SNAP write during rst_n");
    count_traffic();
    idle_counts(earlier, "SNAP write during rst_n");
    write_done = 0;
    done_cycle = -1;
    plan_core_reset(cycles_for(8 * PCLK_PS));
    while (cycle < assert_at + cycles_for(PCLK_PS)) wait_cycles(1);
    fork
      begin
        logic error;
        int done;
        apb_write(REG_SNAP, 32'h1, error, done);
        check(error === 1'b0, "SNAP write during rst_n completes with pslverr");
        done_cycle = done;
        write_done = 1;
      end
    join_none
    while (cycle < release_at + 1) wait_cycles(1);
    wait_credits();
    waited = 0;
    while (!write_done && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    check(write_done, "the SNAP write during rst_n never completes");
    check(done_cycle > release_at, $sformatf("SNAP write during rst_n completed at %0d, reset released at %0d",
                                             done_cycle, release_at));
    model = lead_model();
    for (int i = 0; i < COUNTERS; i++) loaded[i] = (model != null) ? model.count_at(i, done_cycle) : 0;
    note($sformatf("SNAP write during rst_n complete at cycle %0d, CNT_PUSH %0d before the reset", done_cycle,
                   earlier[CNT_PUSH]));
    expect_counts(loaded, "SNAP write during rst_n");
    wait_quiet_time();
  endtask

  task automatic snapshot_resets();
    wait_idle();
    ms.round_trip_min = 8;
    ms.round_trip_max = 8;
    snap_in_reset();
    snap_short_reset(1);
    snap_short_reset(0);
    count_traffic();
    check_counters(1);
  endtask

  // Refills that lower token counts

  // Write TOKEN just after a refill edge. The block can take the value up to three pclk cycles before the write
  // completes, so no refill edge may fall in that time, and the next refill is then the first with the new value.
  task automatic token_write_between(logic [31:0] value, output int refill_edge);
    sac_ref_model model;
    int last_edge;
    int period;
    refill_edge = -1;
    model = lead_model();
    if (model == null) return;
    period = shadow.token[31:16];
    check(value[31:16] == period, "a TOKEN write between refill edges keeps the period");
    wait_refill(period + 8);
    last_edge = model.next_cycle - 1 - model.refill_count;
    config_write(REG_TOKEN, value);
    wait_cycles(4);
    refill_edge = model.next_refill();
    check(refill_edge == last_edge + period,
          $sformatf("TOKEN write after the refill edge %0d: next refill at %0d, not %0d", last_edge, refill_edge,
                    last_edge + period));
  endtask

  // Give the cores a token at the next refill and check that each waiting request drains right after it
  task automatic give_tokens(ref sac_hn_request waiting[$]);
    int refill_edge;
    token_write_between({16'd128, 8'd16, 8'd20}, refill_edge);
    foreach (waiting[i]) begin
      check(waiting[i].stash_cycle < 0, $sformatf("core %0d at 0 tokens drained at %0d, before the refill at %0d",
                                                  waiting[i].req.core, waiting[i].stash_cycle, refill_edge));
    end
    while (cycle < refill_edge + 12) wait_cycles(1);
    foreach (waiting[i]) begin
      check(waiting[i].stash_cycle > refill_edge && waiting[i].stash_cycle <= refill_edge + 10,
            $sformatf("core %0d drained at %0d after the refill at %0d that gave it a token", waiting[i].req.core,
                      waiting[i].stash_cycle, refill_edge));
    end
    waiting.delete();
    wait_idle();
  endtask

  // Let the refill at edge f lower the counts while stash snoops decided before it are in flight: pushes of
  // push_core decided in cycles f + push_first to f + push_last, and a drain of drain_core started in cycle
  // f + drain_at (a core below 0 takes no part). A decision in cycle f still sees the count after edge f - 1, so
  // the snoops decided in cycles f - 1 and f load after the refill edge. A request of each core decided about 32
  // cycles after the refill must find no token and is left waiting.
  task automatic lowered_count(string what, int refill_edge, int push_core, int push_first, int push_last,
                               int drain_core, int drain_at, ref sac_hn_request waiting[$]);
    sac_hn_request pushes[$];
    sac_hn_request deferred;
    sac_hn_request probe;
    sac_ref_model model;
    int clamped;
    int first_send;

    note($sformatf("%s: refill at edge %0d", what, refill_edge));
    model = lead_model();
    if (model == null) return;

    // Defer a request of the drain core
    if (drain_core >= 0) begin
      hold_core(drain_core);
      deferred = hn.request(drain_core, 0, hn.fresh_line());
      wait_answer(deferred);
      expect_answer(deferred, OUT_DEFER, 1, {what, ", held core before its drain"});
    end
    first_send = refill_edge + ((push_core >= 0) ? push_first - 2 : drain_at - 3);
    if (drain_core >= 0 && refill_edge + drain_at - 3 < first_send) first_send = refill_edge + drain_at - 3;
    if (cycle + 4 > first_send) begin
      fail($sformatf("%s: set-up ends at cycle %0d, after the first send at %0d", what, cycle, first_send));
      return;
    end

    // Aim the pushes and the release of the drain core at the refill
    clamped = model.empty_debits;
    if (push_core >= 0) begin
      for (int d = push_first; d <= push_last; d++) begin
        pushes.push_back(hn.request(push_core, 0, hn.fresh_line(), refill_edge + d - 2));
      end
    end
    if (drain_core >= 0) ms.report_fill(drain_core, 0, refill_edge + drain_at - 3);
    while (cycle < refill_edge + 8) wait_cycles(1);
    foreach (pushes[i]) begin
      check(pushes[i].sent == refill_edge + push_first + i - 2 && pushes[i].stash_cycle == pushes[i].sent + 4,
            $sformatf("%s: push %0d of core %0d sent at %0d with its stash snoop at %0d, planned for %0d", what, i,
                      push_core, pushes[i].sent, pushes[i].stash_cycle, refill_edge + push_first + i - 2));
      expect_answer(pushes[i], OUT_PUSH, 0, $sformatf("%s, core %0d before the refill", what, push_core));
    end
    if (drain_core >= 0) begin
      check(deferred.stash_cycle == refill_edge + drain_at + 2,
            $sformatf("%s: drain of core %0d at %0d, planned for %0d", what, drain_core, deferred.stash_cycle,
                      refill_edge + drain_at + 2));
    end
    model = lead_model();
    if (model == null) return;
    if (push_core >= 0) note($sformatf("%s: core %0d holds %0d tokens", what, push_core, model.tokens[push_core]));
    if (drain_core >= 0) note($sformatf("%s: core %0d holds %0d tokens", what, drain_core, model.tokens[drain_core]));
    note($sformatf("%s: %0d debits found the count at 0", what, model.empty_debits - clamped));
    check(model.empty_debits > clamped, $sformatf("%s: no debit found the count at 0", what));

    // Ask again before the next refill
    if (push_core >= 0) begin
      probe = hn.request(push_core, 0, hn.fresh_line(), refill_edge + 30);
      waiting.push_back(probe);
    end
    if (drain_core >= 0) begin
      probe = hn.request(drain_core, 0, hn.fresh_line(), refill_edge + 31);
      waiting.push_back(probe);
    end
    foreach (waiting[i]) wait_answer(waiting[i]);
    foreach (waiting[i]) expect_answer(waiting[i], OUT_DEFER, 2, $sformatf("%s, core %0d after the refill", what,
                                                                         waiting[i].req.core));
  endtask

  // Program TOKEN and reset the clk domain. A request decided in the cycle in which the quiet time ends for one of
  // the two edges at which the block can leave reset leaves one reference model, whose first refill edge is returned.
  task automatic reset_for_refill(logic [31:0] token, output int refill_edge);
    sac_hn_request probe;
    sac_ref_model model;
    int quiet;
    refill_edge = -1;
    config_write(REG_TOKEN, token);
    core_reset(cycles_for(8 * PCLK_PS));
    wait_credits();
    quiet = shadow.quiet[15:0];
    probe = hn.request(120, 0, hn.fresh_line(), release_at + quiet);
    wait_answer(probe);
    wait_cycles(4);
    check(probe.sent == release_at + quiet, $sformatf("quiet probe sent at %0d, planned for %0d", probe.sent,
                                                      release_at + quiet));
    check(board.models.size() == 1, "the quiet probe leaves both edges out of reset possible");
    model = lead_model();
    if (model == null) return;
    refill_edge = model.next_refill();
    note($sformatf("quiet probe answered %s reason %0d: %s, first refill at edge %0d", outcome_name(probe.outcome),
                   probe.reason, model.label, refill_edge));
  endtask

  task automatic lowered_tokens();
    sac_hn_request waiting[$];
    int refill_edge;

    note("refills that lower token counts with stash snoops in flight");
    wait_idle();
    config_write(REG_THR0, THR_RESET);
    config_write(REG_AGE, 32'h0);
    ms.round_trip_min = 8;
    ms.round_trip_max = 8;

    // First refill after rst_n with token_max 0: a push in flight and a drain started in the refill's cycle
    reset_for_refill({16'd128, 8'd0, 8'd0}, refill_edge);
    lowered_count("first refill after rst_n, one push and one drain in flight", refill_edge, 30, -3, -1, 31, 0,
                  waiting);
    give_tokens(waiting);

    // TOKEN written to token_max 0 with 16 tokens held
    token_write_between({16'd128, 8'd0, 8'd0}, refill_edge);
    lowered_count("TOKEN write, one push and one drain in flight", refill_edge, 23, -3, -1, 24, 0, waiting);
    give_tokens(waiting);
    token_write_between({16'd128, 8'd0, 8'd0}, refill_edge);
    lowered_count("TOKEN write, two pushes in flight", refill_edge, 25, -2, 0, -1, 0, waiting);
    give_tokens(waiting);
    token_write_between({16'd128, 8'd0, 8'd0}, refill_edge);
    lowered_count("TOKEN write, a drain and a push in flight", refill_edge, 27, 0, 0, 26, -1, waiting);
    give_tokens(waiting);

    // First refill after rst_n with token_max 1: two pushes in flight, and the next refill adds the token back
    reset_for_refill({16'd128, 8'd1, 8'd1}, refill_edge);
    lowered_count("first refill after rst_n, two pushes in flight", refill_edge, 32, -2, 0, -1, 0, waiting);
    while (cycle < refill_edge + 128 + 12) wait_cycles(1);
    foreach (waiting[i]) begin
      check(waiting[i].stash_cycle > refill_edge + 128 && waiting[i].stash_cycle <= refill_edge + 128 + 10,
            $sformatf("core %0d drained at %0d, the refill that gives it a token is at %0d", waiting[i].req.core,
                      waiting[i].stash_cycle, refill_edge + 128));
    end
    waiting.delete();
    wait_idle();
    check_counters(1);
  endtask

  // Transfer after a short rst_n

  // An rst_n of four clk cycles ends the 16-cycle credit wait before the transfer after it can load, so the grant
  // must wait for that load. The first request, sent on the first credit, must see the programmed thresholds.
  task automatic short_reset_config();
    sac_hn_request first;
    sac_hn_request later;
    int earliest;

    note("short rst_n after programming THR0");
    wait_idle();

    // Program class 0 so that a fill of 25 is redirected, where the reset values defer or push it
    config_write(REG_THR0, 32'h001E_140A);

    // Reset the clk domain for four cycles, then report the fill of core 1 and queue its request
    core_reset(4);
    ms.report_fill(1, 25, release_at + 6);
    first = hn.request(1, 0, hn.fresh_line());
    wait_answer(first);

    // Check the first credit against the earliest load of the transfer
    // The transfer starts at a pclk edge after rst_n falls, its request rises three pclk edges later, and the clk
    // side loads at least two clk edges after that.
    earliest = assert_at + cycles_for(3 * PCLK_PS) + 1;
    note($sformatf("first credit %0d cycles after rst_n fell, no earlier than %0d", hn.first_credit - assert_at,
                   earliest - assert_at));
    check(hn.first_credit >= earliest,
          $sformatf("first credit at %0d, before %0d, the earliest load of the transfer after the rst_n at %0d",
                    hn.first_credit, earliest, assert_at));
    check(first.sent == hn.first_credit + 1,
          $sformatf("first request sent at %0d, first credit at %0d", first.sent, hn.first_credit));
    expect_answer(first, OUT_REDIRECT, 1, "first request after a short rst_n with thresholds programmed before it");

    // Ask again once the quiet time is over
    wait_credits();
    wait_quiet_time();
    later = hn.request(1, 0, hn.fresh_line());
    wait_answer(later);
    expect_answer(later, OUT_REDIRECT, 1, "request after the quiet time of a short rst_n");

    // Restore THR0 and the fill of core 1
    wait_idle();
    config_write(REG_THR0, THR_RESET);
    ms.report_fill(1, 0);
    wait_idle();
  endtask

  // Crossing under resets

  // With the probe levels below, the set the copies held (THR0 and THR1 at CROSS_OLD), the transfer's set
  // (THR0 at CROSS_NEW) and the reset values each give other answers
  localparam logic [31:0] CROSS_OLD = 32'h003C_342C;
  localparam logic [31:0] CROSS_NEW = 32'h0028_2414;
  localparam int PROBES = 7;
  localparam int PROBE_CORE[PROBES] = '{16, 17, 18, 19, 20, 21, 22};
  localparam int PROBE_LEVEL[PROBES] = '{20, 36, 40, 44, 47, 36, 44};
  localparam int PROBE_QOS[PROBES] = '{0, 0, 0, 0, 0, 1, 1};

  // Answer to a lone request of a core that is not held, has tokens and has an empty queue
  function automatic int threshold_answer(logic [31:0] thr, int level, int qos);
    if (level >= int'(thr[21:16])) return (qos == 3) ? OUT_REDIRECT : OUT_DECLINE;
    if (level >= int'(thr[13:8])) return OUT_REDIRECT;
    if (level >= int'(thr[5:0])) return OUT_DEFER;
    return OUT_PUSH;
  endfunction

  task automatic report_probe_levels();
    for (int i = 0; i < PROBES; i++) ms.report_fill(PROBE_CORE[i], PROBE_LEVEL[i]);
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    wait_cycles(4);
  endtask

  // Send one request to each probe core and name the candidate set whose thresholds give every answer. The
  // scoreboard checks each answer against the model, which holds the set that the copies must hold.
  task automatic probe_copies(config_t sets[3], string what);
    string names[3];
    sac_hn_request records[PROBES];
    sac_ref_model model;
    config_t expected_set;
    int expected;
    int found;
    bit match;
    names = '{"the set they held", "the transfer's set", "the reset values"};
    model = lead_model();
    if (model == null) return;
    expected_set = model.latest_config();
    expected = -1;
    for (int c = 2; c >= 0; c--) if (sets[c] == expected_set) expected = c;
    check(expected >= 0, $sformatf("%s: the model holds none of the candidate sets", what));
    for (int i = 0; i < PROBES; i++) records[i] = hn.request(PROBE_CORE[i], PROBE_QOS[i], hn.fresh_line());
    for (int i = 0; i < PROBES; i++) wait_answer(records[i]);
    found = -1;
    for (int c = 2; c >= 0; c--) begin
      match = 1;
      for (int i = 0; i < PROBES; i++) begin
        if (records[i].outcome != threshold_answer(sets[c].thr[PROBE_QOS[i]], PROBE_LEVEL[i], PROBE_QOS[i])) match = 0;
      end
      if (match) found = c;
    end
    if (found < 0 || found != expected) begin
      fail($sformatf("%s: the copies hold %s, expected %s", what, found < 0 ? "no whole candidate set" : names[found],
                     expected < 0 ? "?" : names[expected]));
    end
    wait_idle();
  endtask

  task automatic close_access();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  // Write a register and put a reset on the pclk cycle that begins at edge s + step, where s is the first
  // access edge, at which the write lands (step -1 is the setup cycle). The master takes presetn too and
  // drops the access. A write cut by rst_n alone goes on until it completes.
  // kind: 0 presetn, 1 rst_n, 2 both
  task automatic cut_write(int kind, int step, logic [11:0] addr, logic [31:0] data, output bit completed,
                           output int done);
    bit open;
    bit ready;
    int waited;
    completed = 0;
    done = -1;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 1;
    apb_paddr = addr;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1;
    open = 1;
    ready = 0;

    // Follow the access to the negedge in the cycle of edge s + step
    for (int at = -1; at <= step; at++) begin
      if (at >= 0) @(negedge pclk);
      if (ready) begin
        close_access();
        open = 0;
        ready = 0;
      end
      if (open && apb_pready === 1'b1) begin
        ready = 1;
        completed = 1;
        done = cycle;
      end
    end

    // Assert the resets
    if (kind != 1) begin
      presetn = 0;
      close_access();
      open = 0;
    end
    if (kind != 0) begin
      assert_at = cycle + 2;
      release_at = assert_at + cycles_for(8 * PCLK_PS);
      hn_release_at = release_at;
      ms_release_at = release_at;
    end

    // Finish a write that rst_n alone cut
    waited = 0;
    while (open && waited < 400) begin
      @(negedge pclk);
      waited++;
      if (ready) begin
        close_access();
        open = 0;
      end else if (apb_pready === 1'b1) begin
        ready = 1;
        completed = 1;
        done = cycle;
      end
    end
    if (open) fail($sformatf("APB write of 0x%03h cut by rst_n never completes", addr));
  endtask

  // One transfer of THR0 cut by a reset at one step. The copies are checked while presetn is low and once
  // both resets are over.
  task automatic crossing_case(int kind, int step, bit core_first);
    string kind_name[3];
    config_t held;
    config_t sent;
    config_t sets[3];
    bit completed;
    int done;
    string what;
    kind_name = '{"presetn", "rst_n", "presetn and rst_n"};

    // Program the set that the copies start from
    if (shadow.thr[1] != CROSS_OLD) config_write(REG_THR0 + 12'h4, CROSS_OLD);
    if (shadow.thr[0] != CROSS_OLD) config_write(REG_THR0, CROSS_OLD);
    held = shadow;
    sent = with_register(held, REG_THR0, CROSS_NEW);
    sets[0] = held;
    sets[1] = sent;
    sets[2] = reset_config();
    what = $sformatf("%s at step %0d", kind_name[kind], step);

    // The clk side restarts with the APB registers' values
    if (kind == 1) shadow = sent;
    if (kind == 2) shadow = reset_config();
    cut_write(kind, step, REG_THR0, CROSS_NEW, completed, done);

    // The request rises at s + 3 and the acknowledge takes two synchronizers, so no write cut before s + 5
    // completes while presetn is low
    if (kind != 1) check(step >= 5 || !completed, $sformatf("%s: the write completed", what));

    if (kind == 0) begin
      // Let a load that the request started finish, then probe the copies while presetn is low
      wait_pclk(3);
      board.apb_reset(cycle, step, sent);
      probe_copies(sets, {what, ", presetn low"});
      check(apb_pready === 1'b0 && apb_prdata === 32'h0 && apb_pslverr === 1'b0, "an APB output is not 0 in reset");
      @(negedge pclk);
      presetn = 1;

      // The transfer after the release starts at the first pclk edge out of reset and loads within about
      // four edges
      wait_pclk(8);
      shadow = reset_config();
      board.apb_release_loaded(cycle);
      probe_copies(sets, {what, ", after the release"});
      return;
    end

    if (kind == 1) begin
      check(done > release_at || done <= assert_at + cycles_for(3 * PCLK_PS),
            $sformatf("%s: the write completed at %0d, in the reset from %0d to %0d", what, done, assert_at, release_at));
    end else if (core_first) begin
      while (cycle < release_at + 1) wait_cycles(1);
      wait_pclk(2);
      @(negedge pclk);
      presetn = 1;
    end else begin
      wait_pclk(4);
      @(negedge pclk);
      presetn = 1;
    end
    while (cycle < release_at + 1) wait_cycles(1);
    wait_credits();
    wait_quiet_time();
    report_probe_levels();
    probe_copies(sets, {what, ", after the release"});
  endtask

  // Move pclk against clk in steps of a quarter or a half clk period, and cut one transfer at each pclk
  // edge from the cycle before it lands to past its completion
  task automatic crossing_sweep();
    int clk_ps;
    int offset_ps;
    int phases;
    clk_ps = int'(period_ns * 1000.0);
    note("configuration transfers cut by a reset at each pclk edge");
    pause_traffic();
    wait_idle();
    report_probe_levels();
    for (int kind = 0; kind < 3; kind++) begin
      phases = (kind == 0) ? 4 : 2;
      for (int phase = 0; phase < phases; phase++) begin
        pclk_slip_ps = clk_ps / phases;
        @(posedge pclk);
        @(posedge pclk);
        offset_ps = int'((pclk_rise_ps + PCLK_PS - (clk_ps - int'(period_ns * 500.0))) % clk_ps);
        note($sformatf("%s, pclk rises %0d ps after clk", kind == 0 ? "presetn" : (kind == 1 ? "rst_n" : "both resets"),
                       offset_ps));
        for (int step = -1; step <= 8; step++) crossing_case(kind, step, phase % 2 == 0);
      end
    end
    config_write(REG_THR0, THR_RESET);
    config_write(REG_THR0 + 12'h4, THR_RESET);
  endtask

  task automatic run_reset_apb();
    logic [31:0] data;
    logic error;
    int released;
    start_run();
    config_write(REG_THR0 + 12'h4, 32'h0030_2818);
    config_write(REG_THR0 + 12'h8, 32'h0020_1810);
    config_write(REG_DRAIN, 32'h4);
    ms.round_trip_min = 10;
    ms.round_trip_max = 40;
    ms.fill_cores.delete();
    for (int k = 0; k < CORES; k++) ms.fill_cores.push_back(k);
    ms.fill_level_max = 45;
    ms.fill_permille = 300;
    stream_all();
    hn.stream_on = 1;
    wait_cycles(200);

    note("presetn alone in mid-traffic");
    @(negedge pclk);
    presetn = 0;
    repeat (4) begin
      @(negedge pclk);
      check(apb_pready === 1'b0 && apb_prdata === 32'h0 && apb_pslverr === 1'b0, "an APB output is not 0 in reset");
    end

    // Empty the pipeline before the release, so that no decision meets the transfer that loads the reset values
    pause_traffic();
    @(negedge pclk);
    check(apb_pready === 1'b0 && apb_prdata === 32'h0 && apb_pslverr === 1'b0, "an APB output is not 0 in reset");
    presetn = 1;
    released = cycle;
    shadow = reset_config();

    // Access in the first cycle after the synchronizer lets go
    @(negedge pclk);
    apb_read(REG_THR0 + 12'h4, data, error);
    check(error === 1'b0 && data === THR_RESET,
          $sformatf("first access after presetn reads 0x%08h with pslverr %b, expected 0x%08h", data, error, THR_RESET));

    for (int i = 0; i < COUNTERS; i++) expect_register(REG_COUNT0 + 12'(4 * i), 32'h0);

    // Hold decisions off until the transfer after the release has loaded the reset values, about four pclk
    // edges after the release. No port shows its end, so this is a bound in pclk edges and not a checked time.
    wait_pclk(8);
    board.apb_release_loaded(cycle);
    wait_cycles(4);
    note("traffic with the reset values");
    ms.fill_permille = 300;
    hn.stream_on = 1;
    wait_cycles(250);
    expect_register(REG_ID, ID_VALUE);
    for (int q = 0; q < 4; q++) expect_register(REG_THR0 + 12'(4 * q), THR_RESET);
    expect_register(REG_HOLD, HOLD_RESET);
    expect_register(REG_TOKEN, TOKEN_RESET);
    expect_register(REG_AGE, AGE_RESET);
    expect_register(REG_DRAIN, DRAIN_RESET);
    expect_register(REG_QUIET, QUIET_RESET);
    check_counters(0);
    pause_traffic();
    config_write(REG_THR0 + 12'h4, 32'h0030_2818);
    ms.fill_permille = 300;
    hn.stream_on = 1;
    wait_cycles(200);
    hn.stream_on = 0;
    ms.fill_permille = 0;
    note($sformatf("presetn released at cycle %0d", released));

    crossing_sweep();
    snap_apb_reset();
  endtask

  // presetn at each pclk edge of a SNAP write, from its setup cycle to past its completion. The copy reads 0
  // from the first access after the release until the next SNAP, which returns the counts of one clk edge.
  task automatic snap_apb_reset();
    bit completed;
    int done;
    string what;
    note("presetn during a SNAP write");
    pause_traffic();
    wait_idle();
    for (int step = -1; step <= 6; step++) begin
      what = $sformatf("presetn at step %0d of a SNAP write", step);
      cut_write(0, step, REG_SNAP, 32'h1, completed, done);
      wait_pclk(3);
      board.apb_reset(cycle, step, shadow);
      check(apb_pready === 1'b0 && apb_prdata === 32'h0 && apb_pslverr === 1'b0, "an APB output is not 0 in reset");
      @(negedge pclk);
      presetn = 1;

      // Read from the first cycle after the synchronizer lets go
      @(negedge pclk);
      for (int i = 0; i < COUNTERS; i++) expect_register(REG_COUNT0 + 12'(4 * i), 32'h0);

      // Let the transfer after the release load the reset values
      wait_pclk(8);
      shadow = reset_config();
      board.apb_release_loaded(cycle);
      for (int i = 0; i < COUNTERS; i++) expect_register(REG_COUNT0 + 12'(4 * i), 32'h0);
      if (completed) note($sformatf("%s: the write completed, the copy reads 0", what));
      else note($sformatf("%s: the write was cut, the copy reads 0", what));
      check_counters(1);
    end
  endtask

  task automatic run_full();
    sac_hn_request first;
    sac_hn_request record;
    sac_hn_request group[$];
    sac_hn_notice held;
    longint line_a;
    sac_ref_model model;
    start_run();
    config_write(REG_AGE, 32'h0);
    ms.round_trip_min = 10;
    ms.round_trip_max = 10;

    note("request FIFO full behind a held notice");
    ms.hold_responses = 1;
    line_a = hn.fresh_line();
    first = hn.request(1, 0, line_a);
    wait_answer(first);
    held = hn.notice(line_a);
    wait_cycles(4);
    for (int i = 0; i < REQUEST_BUFFERS; i++) group.push_back(hn.request(2 + i, 0, hn.fresh_line()));
    wait_cycles(30);
    model = board.lead();
    check(hn.req_credits == 0 && hn.outbox.size() == 0, "the home node did not spend all 8 credits");
    check(model != null && model.fifo_req.size() == REQUEST_BUFFERS, "the request FIFO is not full");
    foreach (group[i]) check(group[i].answered < 0, "a request behind the held notice was answered");
    ms.release_responses(cycle);
    wait_idle();
    group.delete();

    note("pending queue of one core full");
    hold_core(6);
    for (int i = 0; i < QUEUE_SLOTS + 2; i++) begin
      record = hn.request(6, 0, hn.fresh_line());
      wait_answer(record);
      if (i < QUEUE_SLOTS) expect_answer(record, OUT_DEFER, i == 0 ? 1 : 3, "filling the queue");
      else expect_answer(record, OUT_REDIRECT, 7, "queue full");
      wait_cycles(3);
    end
    free_core(6);
    wait_idle();

    note("tracker full");
    ms.hold_responses = 1;
    for (int i = 0; i < TRACKER_DEPTH + 3; i++) group.push_back(hn.request(32 + i, 0, hn.fresh_line()));
    foreach (group[i]) wait_answer(group[i]);
    foreach (group[i]) begin
      if (i < TRACKER_DEPTH) expect_answer(group[i], OUT_PUSH, 0, "filling the tracker");
      else expect_answer(group[i], OUT_DEFER, 4, "tracker full");
    end
    ms.release_responses(cycle);
    wait_idle();
    group.delete();

    note("mesh credits at zero");
    burst_credit_check(80);

    queue_sweep();
  endtask

  task automatic run_random();
    int cores[$];
    int core;
    int push;
    int defer;
    int redirect;
    int high;
    int choice;
    logic [31:0] data;
    logic error;
    logic [11:0] addr;
    int stop_cycle;
    start_run();

    // Random thresholds, hysteresis, tokens, age and drain wait
    for (int q = 0; q < 4; q++) begin
      push = rng.range(16, 40);
      defer = push + rng.range(2, 12);
      redirect = defer + rng.range(2, 10);
      if (redirect > 63) redirect = 63;
      if (defer > redirect) defer = redirect;
      config_write(REG_THR0 + 12'(4 * q), {8'h0, 2'b0, 6'(redirect), 2'b0, 6'(defer), 2'b0, 6'(push)});
    end
    high = rng.range(36, 56);
    config_write(REG_HOLD, {16'h0, 2'b0, 6'(rng.range(12, high - 4)), 2'b0, 6'(high)});
    // Period and maximum stay as after reset, so a refill before traffic changes nothing, whatever edge loads it
    config_write(REG_TOKEN, {16'd64, 8'd16, 8'(rng.range(1, 3))});
    config_write(REG_AGE, rng.range(3, 8));
    config_write(REG_DRAIN, rng.range(0, 10));

    while (cores.size() < 12) begin
      core = rng.below(CORES);
      if (!(core inside {cores})) cores.push_back(core);
    end
    hn.stream_cores = cores;
    hn.stream_random_core = 1;
    hn.stream_permille = 700;
    hn.notice_permille = 100;
    for (int i = 0; i < 40; i++) hn.line_pool.push_back(hn.fresh_line());
    ms.round_trip_min = 3;
    ms.round_trip_max = 40;
    ms.decline_permille = 300;
    ms.junk_permille = 20;
    ms.fill_cores = cores;
    ms.fill_permille = 150;
    ms.fill_level_max = 63;
    hn.stream_on = 1;
    note("random traffic");

    stop_cycle = cycle + 2400;
    while (cycle < stop_cycle) begin
      wait_cycles(rng.range(40, 160));
      choice = rng.below(8);
      case (choice)
        0, 1: begin
          addr = (rng.below(2) == 0) ? REG_ID : REG_THR0 + 12'(4 * rng.below(9));
          apb_read(addr, data, error);
          check(error === 1'b0 && data === register_value(shadow, addr),
                $sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, register_value(shadow, addr)));
        end
        2: check_counters(0);
        3: begin
          pause_traffic();
          push = rng.range(16, 40);
          defer = push + rng.range(2, 12);
          config_write(REG_THR0 + 12'(4 * rng.below(4)), {8'h0, 2'b0, 6'(defer + 4), 2'b0, 6'(defer), 2'b0, 6'(push)});
          hn.stream_on = 1;
          ms.fill_permille = 150;
        end
        4: begin
          pause_traffic();
          config_write(REG_DRAIN, rng.range(0, 10));
          hn.stream_on = 1;
          ms.fill_permille = 150;
        end
        5: begin
          ms.hold_credits = 1;
          wait_cycles(rng.range(10, 40));
          ms.release_credits();
        end
        6: begin
          ms.hold_responses = 1;
          wait_cycles(rng.range(10, 50));
          ms.release_responses(cycle);
        end
        default: ;
      endcase
    end
    hn.stream_on = 0;
    ms.fill_permille = 0;
    ms.junk_permille = 0;
    note($sformatf("%0d answers: %0d push, %0d defer, %0d redirect, %0d decline", hn.answer_total,
                   hn.answers[0][0], hn.answers[1][1] + hn.answers[1][2] + hn.answers[1][3] + hn.answers[1][4] +
                   hn.answers[1][5] + hn.answers[1][6], hn.answers[2][1] + hn.answers[2][6] + hn.answers[2][7], hn.answers[3][1]));
  endtask

  task automatic run_reset_skew();
    int skews[4][2];
    skews[0][0] = 12;
    skews[0][1] = 12;
    skews[1][0] = -12;
    skews[1][1] = -12;
    skews[2][0] = -12;
    skews[2][1] = 12;
    skews[3][0] = 12;
    skews[3][1] = -12;
    ms.round_trip_min = 5;
    ms.round_trip_max = 30;
    for (int phase = 0; phase < 4; phase++) begin
      if (phase == 0) begin
        start_run(skews[0][0], skews[0][1]);
      end else begin
        core_reset(24, skews[phase][0], skews[phase][1]);
        wait_credits();
      end
      note($sformatf("home node %0d, mesh stop %0d cycles from the block", skews[phase][0], skews[phase][1]));
      stream_all();
      hn.stream_on = 1;
      wait_cycles(200);
      hn.stream_on = 0;
      wait_idle();
      check(hn.req_credits == REQUEST_BUFFERS && hn.snp_credits == NOTICE_BUFFERS,
            $sformatf("home node holds %0d request and %0d notice credits", hn.req_credits, hn.snp_credits));
      burst_credit_check(100);
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic error;
    int done;
    logic [11:0] rw_addr[9];
    logic [31:0] rw_mask[9];
    logic [11:0] unmapped[6];
    sac_hn_request record;
    start_run();

    note("reset values");
    expect_register(REG_ID, ID_VALUE);
    for (int q = 0; q < 4; q++) expect_register(REG_THR0 + 12'(4 * q), THR_RESET);
    expect_register(REG_HOLD, HOLD_RESET);
    expect_register(REG_TOKEN, TOKEN_RESET);
    expect_register(REG_AGE, AGE_RESET);
    expect_register(REG_DRAIN, DRAIN_RESET);
    expect_register(REG_QUIET, QUIET_RESET);
    for (int i = 0; i < COUNTERS; i++) expect_register(REG_COUNT0 + 12'(4 * i), 32'h0);

    note("traffic for every counter");
    config_write(REG_AGE, 32'h2);
    ms.round_trip_min = 10;
    ms.round_trip_max = 10;
    ms.decline_permille = 500;
    ms.report_fill(40, 60);
    ms.report_fill(41, 50);
    ms.report_fill(43, 40);
    hold_core(42);
    for (int i = 0; i < 3; i++) begin
      record = hn.request(40, 0, hn.fresh_line());
      record = hn.request(41, 0, hn.fresh_line());
      record = hn.request(42, 0, hn.fresh_line());
      record = hn.request(43, 0, hn.fresh_line());
    end
    for (int i = 0; i < 12; i++) record = hn.request(44 + i, 0, hn.fresh_line());
    wait_idle();
    free_core(43);
    check_counters(1);
    for (int i = 0; i < COUNTERS; i++) begin
      check(board.lead() != null && board.lead().counts[i] > 0, $sformatf("counter %0d saw no event", i));
    end

    note("snapshot under a sustained stream");
    stream_all();
    hn.stream_on = 1;
    wait_cycles(50);
    check_counters(0);
    check_counters(0);
    hn.stream_on = 0;
    wait_idle();
    check_counters(1);

    note("read-write registers");
    for (int q = 0; q < 4; q++) begin
      rw_addr[q] = REG_THR0 + 12'(4 * q);
      rw_mask[q] = 32'h003F_3F3F;
    end
    rw_addr[4] = REG_HOLD;
    rw_mask[4] = 32'h0000_3F3F;
    rw_addr[5] = REG_TOKEN;
    rw_mask[5] = 32'hFFFF_FFFF;
    rw_addr[6] = REG_AGE;
    rw_mask[6] = 32'h0000_00FF;
    rw_addr[7] = REG_DRAIN;
    rw_mask[7] = 32'h0000_00FF;
    rw_addr[8] = REG_QUIET;
    rw_mask[8] = 32'h0000_FFFF;
    for (int i = 0; i < 9; i++) begin
      config_write(rw_addr[i], 32'hFFFF_FFFF);
      expect_register(rw_addr[i], rw_mask[i]);
      config_write(rw_addr[i], 32'hA5A5_5A5A);
      expect_register(rw_addr[i], 32'hA5A5_5A5A & rw_mask[i]);
      config_write(rw_addr[i], 32'h0);
      expect_register(rw_addr[i], 32'h0);
      config_write(rw_addr[i], register_value(reset_config(), rw_addr[i]));
      expect_register(rw_addr[i], register_value(reset_config(), rw_addr[i]));
    end

    note("read-only and unmapped addresses");
    apb_write(REG_ID, 32'h1234_5678, error, done);
    check(error === 1'b1, "write to ID completes without pslverr");
    expect_register(REG_ID, ID_VALUE);
    for (int i = 0; i < COUNTERS; i++) begin
      apb_read(REG_COUNT0 + 12'(4 * i), data, error);
      apb_write(REG_COUNT0 + 12'(4 * i), ~data, error, done);
      check(error === 1'b1, $sformatf("write to counter %0d completes without pslverr", i));
      expect_register(REG_COUNT0 + 12'(4 * i), data);
    end
    unmapped[0] = 12'h004;
    unmapped[1] = 12'h034;
    unmapped[2] = 12'h044;
    unmapped[3] = 12'h0A0;
    unmapped[4] = 12'h100;
    unmapped[5] = 12'hFFC;
    for (int i = 0; i < 6; i++) begin
      apb_read(unmapped[i], data, error);
      check(error === 1'b1, $sformatf("read of unmapped 0x%03h completes without pslverr", unmapped[i]));
      apb_write(unmapped[i], 32'hFFFF_FFFF, error, done);
      check(error === 1'b1, $sformatf("write of unmapped 0x%03h completes without pslverr", unmapped[i]));
    end
    for (int i = 0; i < 9; i++) expect_register(rw_addr[i], register_value(reset_config(), rw_addr[i]));

    level_sweep();
    threshold_sweep();
    class_redirect_check();
    register_verdicts();
  endtask

  // Directed writes of every configuration register, each seen in the answers against the model
  task automatic register_verdicts();
    int levels[4];
    int outcomes[4];
    sac_hn_request records[$];
    sac_hn_request record;
    sac_hn_request early;
    sac_hn_request late;
    int fill_cycle;
    int waited;

    note("every configuration register seen in the answers");
    wait_idle();
    ms.round_trip_min = 8;
    ms.round_trip_max = 8;

    // Push 10, defer 20 and redirect 30 for one class at a time, met by levels 9, 10, 20 and 30. At the reset
    // thresholds every one of these levels is pushed.
    levels = '{9, 10, 20, 30};
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 4; i++) ms.report_fill(64 + 4 * q + i, levels[i]);
      while (ms.fill_queue.size() > 0) wait_cycles(1);
      wait_cycles(4);
      config_write(REG_THR0 + 12'(4 * q), 32'h001E_140A);
      outcomes = '{OUT_PUSH, OUT_DEFER, OUT_REDIRECT, (q == 3) ? OUT_REDIRECT : OUT_DECLINE};
      records.delete();
      for (int i = 0; i < 4; i++) records.push_back(hn.request(64 + 4 * q + i, q, hn.fresh_line()));
      foreach (records[i]) wait_answer(records[i]);
      foreach (records[i]) begin
        expect_answer(records[i], outcomes[i], (i == 0) ? 0 : 1, $sformatf("THR%0d written, level %0d", q, levels[i]));
      end
      wait_idle();
      config_write(REG_THR0 + 12'(4 * q), THR_RESET);
    end

    // hold_high 40 and hold_low 20: a level of 42 and then 30 holds a core, a level of 30 alone does not
    config_write(REG_HOLD, 32'h0000_1428);
    ms.report_fill(80, 42);
    ms.report_fill(80, 30);
    ms.report_fill(81, 30);
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    wait_cycles(4);
    early = hn.request(80, 0, hn.fresh_line());
    late = hn.request(81, 0, hn.fresh_line());
    wait_answer(early);
    wait_answer(late);
    expect_answer(early, OUT_DEFER, 1, "HOLD written, level 30 after 42");
    expect_answer(late, OUT_PUSH, 0, "HOLD written, level 30 alone");
    ms.report_fill(80, 10);
    wait_done(early);
    check(early.stashed, "core 80 did not drain below hold_low");
    config_write(REG_HOLD, HOLD_RESET);
    wait_idle();

    // An age limit of 3 ticks, where the reset limit of 64 ticks keeps the entry for over 1,000 cycles
    config_write(REG_AGE, 32'h3);
    hold_core(82);
    record = hn.request(82, 0, hn.fresh_line());
    wait_answer(record);
    expect_answer(record, OUT_DEFER, 1, "held core 82");
    wait_done(record, 5 * AGE_TICK);
    check(record.aged && record.done_cycle - record.answered >= 2 * AGE_TICK,
          $sformatf("AGE written as 3 ticks, entry of core 82 aged %0d, answered %0d, done %0d", record.aged,
                    record.answered, record.done_cycle));
    free_core(82);
    config_write(REG_AGE, AGE_RESET);
    wait_idle();

    // A drain wait of 40 cycles under a push in every cycle, where the reset wait of 8 drains within 15
    config_write(REG_DRAIN, 32'd40);
    hold_core(83);
    record = hn.request(83, 0, hn.fresh_line());
    wait_answer(record);
    expect_answer(record, OUT_DEFER, 1, "held core 83");
    stream_all(-1, -1, 83 % BANKS);
    hn.stream_on = 1;
    wait_cycles(20);
    ms.report_fill(83, 0);
    while (ms.fill_queue.size() > 0) wait_cycles(1);
    fill_cycle = ms.fill_sent;
    waited = 0;
    while (record.stash_cycle < 0 && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    hn.stream_on = 0;
    note($sformatf("core 83 drained %0d cycles after its fill report, with a drain wait of 40",
                   record.stash_cycle - fill_cycle));
    check(record.stash_cycle >= fill_cycle + 40 && record.stash_cycle <= fill_cycle + 40 + 10,
          $sformatf("DRAIN written as 40, core 83 drained at %0d after a fill report at %0d", record.stash_cycle,
                    fill_cycle));
    wait_idle();
    config_write(REG_DRAIN, DRAIN_RESET);

    // A quiet time of 100 cycles after rst_n: a decision 82 cycles after the release is deferred with reason 4,
    // where the reset quiet time of 64 would push it
    config_write(REG_QUIET, 32'd100);
    core_reset(cycles_for(8 * PCLK_PS));
    wait_credits();
    early = hn.request(90, 0, hn.fresh_line(), release_at + 80);
    late = hn.request(91, 0, hn.fresh_line(), release_at + 3 + 100 + 2);
    wait_answer(early);
    wait_answer(late);
    check(early.sent == release_at + 80 && late.sent == release_at + 105,
          $sformatf("quiet probes sent at %0d and %0d, reset released at %0d", early.sent, late.sent, release_at));
    expect_answer(early, OUT_DEFER, 4, "QUIET written as 100, decision 82 cycles after the release");
    expect_answer(late, OUT_PUSH, 0, "QUIET written as 100, decision after the quiet time");
    wait_idle();
    config_write(REG_QUIET, QUIET_RESET);

    // TOKEN periods of 99 and 0, each written in a transfer that rst_n cuts. The refill counter then starts
    // with the reset, and the copies take the write's own transfer, with its derived fields, a few edges
    // after the release and before any refill edge.
    token_verdict({16'd99, 8'd16, 8'd1}, 84);
    token_verdict({16'd0, 8'd16, 8'd1}, 85);
    config_write(REG_AGE, AGE_RESET);
  endtask

  // Write TOKEN into a transfer cut by rst_n, then spend one core's tokens and follow its deferrals
  task automatic token_verdict(logic [31:0] token, int core);
    bit completed;
    int done;
    int count;
    int period;
    sac_ref_model model;
    sac_hn_request records[$];
    sac_hn_request deferred[$];

    period = token[31:16];
    note($sformatf("TOKEN 0x%08h in a transfer cut by rst_n", token));
    wait_idle();
    shadow = with_register(shadow, REG_TOKEN, token);
    cut_write(1, 0, REG_TOKEN, token, completed, done);
    check(done > release_at || done <= assert_at + cycles_for(3 * PCLK_PS),
          $sformatf("TOKEN write cut by rst_n completed at %0d, in the reset from %0d to %0d", done, assert_at, release_at));
    while (cycle < release_at + 1) wait_cycles(1);
    wait_credits();
    check(hn.first_credit < release_at + 2 + 63,
          $sformatf("first credit %0d cycles after the reset, past the reset period's first refill edge",
                    hn.first_credit - release_at));
    wait_quiet_time();

    // Spend the core's 16 tokens right after a refill edge and defer three more requests
    if (period != 0) wait_refill(period + 8);
    model = lead_model();
    if (model == null) return;
    count = model.tokens[core];
    for (int i = 0; i < count + 3; i++) records.push_back(hn.request(core, 0, hn.fresh_line()));
    foreach (records[i]) wait_answer(records[i]);
    for (int i = 0; i < count; i++) expect_answer(records[i], OUT_PUSH, 0, $sformatf("core %0d spending tokens", core));
    for (int i = count; i < count + 3; i++) begin
      expect_answer(records[i], OUT_DEFER, (i == count) ? 2 : 3, $sformatf("core %0d without tokens", core));
      deferred.push_back(records[i]);
    end

    if (period != 0) begin
      // One refill of one token drains one entry, so the drains are one period apart
      foreach (deferred[i]) wait_done(deferred[i], period + 50);
      note($sformatf("core %0d drained at %0d, %0d and %0d", core, deferred[0].stash_cycle, deferred[1].stash_cycle,
                     deferred[2].stash_cycle));
      for (int i = 1; i < 3; i++) begin
        check(deferred[i].stash_cycle - deferred[i - 1].stash_cycle == period,
              $sformatf("TOKEN period %0d, drains of core %0d %0d cycles apart", period, core,
                        deferred[i].stash_cycle - deferred[i - 1].stash_cycle));
      end
    end else begin
      // No refill, so nothing drains until the entries age out
      wait_cycles(3 * 99 + 20);
      foreach (deferred[i]) begin
        check(deferred[i].stash_cycle < 0, $sformatf("TOKEN period 0, core %0d got a token", core));
      end
      config_write(REG_AGE, 32'h1);
      foreach (deferred[i]) wait_done(deferred[i], 600);
      foreach (deferred[i]) check(deferred[i].aged, $sformatf("deferred request of core %0d did not age out", core));
    end
    wait_idle();
  endtask

  // Settle, check that every credit came home, and give the verdict
  task automatic finish_run();
    hn.stream_on = 0;
    hn.notice_permille = 0;
    ms.fill_permille = 0;
    ms.junk_permille = 0;
    if (ms.hold_responses) ms.release_responses(cycle);
    if (ms.hold_credits) ms.release_credits();
    wait_idle(4000);
    check(hn.req_credits == REQUEST_BUFFERS && hn.snp_credits == NOTICE_BUFFERS,
          $sformatf("home node ends with %0d request and %0d notice credits", hn.req_credits, hn.snp_credits));
    check(ms.block_credits == MESH_BUFFERS, $sformatf("block ends with %0d mesh credits", ms.block_credits));
    if (board.lead() != null) begin
      check(board.lead().credits_held() == ms.block_credits, "the model counts other mesh credits than the mesh stop");
      note($sformatf("reference model: %s", board.lead().label));
    end
    note($sformatf("%0d requests, %0d stash snoops, %0.3f ns per cycle", hn.log.size(), ms.stash_total,
                   $realtime / cycle));
    $display("FIGURE cycles %0d", cycle);
    end_run();
  endtask

  initial begin : main
    wait_cycles(1);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "notice": run_notice();
      "back_to_back": run_back_to_back();
      "drain": run_drain();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "full": run_full();
      "random": run_random();
      "reset_skew": run_reset_skew();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
