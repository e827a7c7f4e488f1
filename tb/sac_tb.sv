// Stash admission controller testbench

module sac_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sac_ref_pkg::*;
  import sac_bench_pkg::*;
  import sac_hn_pkg::*;
  import sac_ms_pkg::*;
  import sac_score_pkg::*;

  localparam int CYCLE_LIMIT = 40000;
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

  // APB clock, 10 ns

  initial begin
    #370ps;
    forever begin
      #5ns pclk = 1;
      #5ns pclk = 0;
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
      // The access ends within five cycles of done, and the counters may count up to three
      // cycles ahead of the port at which the model counts
      low = model.count_at(i, exact ? done : start - 4);
      high = model.count_at(i, done + 8);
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

  // Tests

  task automatic run_workload();
    int window;
    int percent;
    window = 3000;
    start_run();
    ms.round_trip_min = TRACKER_DEPTH - 3;
    ms.round_trip_max = TRACKER_DEPTH - 3;
    ms.decline_permille = 100;
    for (int k = 0; k < CORES; k++) ms.report_fill(k, rng.range(0, 31));
    wait_cycles(CORES + 10);
    ms.fill_cores.delete();
    for (int k = 0; k < CORES; k++) ms.fill_cores.push_back(k);
    ms.fill_permille = 200;
    ms.fill_level_max = 31;
    stream_all();
    hn.notice_permille = 20;
    hn.stream_on = 1;
    note($sformatf("request offered every cycle, mesh round trip %0d cycles", TRACKER_DEPTH - 3));
    wait_cycles(100);
    window_start = cycle + 2;
    window_end = window_start + window;
    wait_cycles(window + 4);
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
  endtask

  task automatic run_back_to_back();
    sac_hn_request record;
    sac_hn_request burst[3];
    sac_hn_request filler[$];
    start_run();
    config_write(REG_TOKEN, 32'h0000_1001);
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
    config_write(REG_TOKEN, 32'h0000_1001);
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
    // Pushes go to the other three banks. Every forced drain turns the push it displaces into a
    // deferral there, and the banks take turns, so bank 3 drains at least once in every four drains.
    stream_all(-1, -1, 3);
    hn.stream_on = 1;
    wait_cycles(100);
    released = cycle;
    free_core(3);
    bound = 6 * BANKS * (shadow.drain[7:0] + 3) + 20;
    while (cycle < released + bound && waiting[5].stash_cycle < 0) wait_cycles(1);
    foreach (waiting[i]) begin
      check(waiting[i].stash_cycle >= 0 && waiting[i].stash_cycle <= released + bound,
            $sformatf("deferred request %0d of core 3 not drained within %0d cycles", i, bound));
    end
    note($sformatf("core 3 drained %0d cycles after its fill fell", waiting[5].stash_cycle - released));
    hn.stream_on = 0;
    check(hn.answers[OUT_DEFER][6] > 0, "no request was displaced by a waiting drain");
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
  endtask

  task automatic run_reset_core();
    sac_hn_request first;
    bit write_done;
    int write_cycle;
    start_run();
    config_write(REG_THR0, 32'h001E_140A);
    ms.round_trip_min = 30;
    ms.round_trip_max = 200;
    ms.decline_permille = 200;
    ms.keep_stale = 1;
    stream_all();
    hn.stream_on = 1;
    wait_cycles(150);
    check(board.lead() != null && board.lead().tracker_in_use() > 20, "few stashes outstanding before the reset");

    note("rst_n alone in mid-traffic");
    hn.stream_on = 0;
    write_done = 0;
    write_cycle = 0;
    plan_core_reset(20);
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
    wait_answer(first);
    check(hn.first_credit >= 0 && first.sent == hn.first_credit + 1,
          $sformatf("first request sent at %0d, first credit at %0d", first.sent, hn.first_credit));
    expect_answer(first, OUT_REDIRECT, 1, "first request after the reset with thresholds programmed before it");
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
    stream_all();
    hn.stream_on = 1;
    wait_cycles(200);
    hn.stream_on = 0;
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
    presetn = 1;
    released = cycle;
    hn.stream_on = 0;
    ms.fill_permille = 0;
    shadow = reset_config();

    // Access in the first cycle after the synchronizer lets go
    @(negedge pclk);
    apb_read(REG_THR0 + 12'h4, data, error);
    check(error === 1'b0 && data === THR_RESET,
          $sformatf("first access after presetn reads 0x%08h with pslverr %b, expected 0x%08h", data, error, THR_RESET));

    for (int i = 0; i < COUNTERS; i++) expect_register(REG_COUNT0 + 12'(4 * i), 32'h0);

    // Hold decisions off for 300 cycles while the reset values reach the clk side. No port shows the
    // end of that transfer, so this is a bound and not a checked time.
    wait_cycles(300);
    board.set_config(cycle, shadow);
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
                   hn.answers[1][5] + hn.answers[1][6], hn.answers[2][1] + hn.answers[2][7], hn.answers[3][1]));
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
