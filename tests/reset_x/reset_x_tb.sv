// Four-state reset testbench

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sac_pkg::*;

  localparam real CLK_PERIOD = 1.112;
  localparam real PCLK_PERIOD = 10.0;
  localparam int REPORT_LIMIT = 10;
  localparam int MESH_BUFFERS = 6;
  localparam int APB_TIMEOUT = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  logic hn_req_valid;
  logic [REQ_W-1:0] hn_req_flit;
  logic hn_req_credit;
  logic hn_snp_valid;
  logic [SNP_W-1:0] hn_snp_flit;
  logic hn_snp_credit;
  logic hn_vrd_valid;
  logic [VRD_W-1:0] hn_vrd_flit;
  logic ms_stash_valid;
  logic [STASH_W-1:0] ms_stash_flit;
  logic ms_stash_credit;
  logic ms_rsp_valid;
  logic [RSP_W-1:0] ms_rsp_flit;
  logic ms_fill_valid;
  logic [FILL_W-1:0] ms_fill_flit;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Functional mode throughout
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Start pclk out of phase with clk, since the two are asynchronous
  initial begin
    #0.37;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Run settings
  int seed;
  int run_cycles;
  int reset_release_edge;
  int preset_release_edge;

  // Cycle counts and results
  int clk_edges = 0;
  int pclk_edges = 0;
  int cycles_after_reset = 0;
  bit clk_running = 1'b0;
  bit pclk_running = 1'b0;
  int errors = 0;

  // Traffic counts
  int requests = 0;
  int notices = 0;
  int answers [4];
  int tracker_done = 0;
  int aged = 0;
  int releases = 0;
  int stashes = 0;
  int responses = 0;
  int fills = 0;
  int apb_reads = 0;
  int apb_writes = 0;
  int apb_errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("reset x: ERROR at %0t: %s", $realtime, message);
    end
  endfunction

  // Clock edges since time 0
  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // Cycles since the release of rst_n
  always @(posedge clk) begin
    if (clk_running) begin
      cycles_after_reset++;
    end
  end

  // Check the clk-domain outputs in every cycle from the second edge of the reset on
  always @(negedge clk) begin
    if (clk_edges >= 2) begin
      if ($isunknown(hn_req_credit)) fail($sformatf("hn_req_credit is %b", hn_req_credit));
      if ($isunknown(hn_snp_credit)) fail($sformatf("hn_snp_credit is %b", hn_snp_credit));
      if ($isunknown(hn_vrd_valid)) fail($sformatf("hn_vrd_valid is %b", hn_vrd_valid));
      if ($isunknown(hn_vrd_flit[0])) fail($sformatf("hn_vrd_flit ans_valid is %b", hn_vrd_flit[0]));
      if ($isunknown(hn_vrd_flit[48])) fail($sformatf("hn_vrd_flit trk_valid is %b", hn_vrd_flit[48]));
      if ($isunknown(hn_vrd_flit[80])) fail($sformatf("hn_vrd_flit pnd_valid is %b", hn_vrd_flit[80]));
      if ($isunknown(hn_vrd_flit[112])) fail($sformatf("hn_vrd_flit rel_valid is %b", hn_vrd_flit[112]));
      if ($isunknown(ms_stash_valid)) fail($sformatf("ms_stash_valid is %b", ms_stash_valid));
      if (rst_n === 1'b0) begin
        if (hn_req_credit !== 1'b0 || hn_snp_credit !== 1'b0 || hn_vrd_valid !== 1'b0 || hn_vrd_flit !== '0 ||
            ms_stash_valid !== 1'b0 || ms_stash_flit !== '0) begin
          fail("a clk-domain output is not 0 in reset");
        end
      end
    end
  end

  // Check the APB outputs in every pclk cycle from the second edge of the reset on
  always @(negedge pclk) begin
    if (pclk_edges >= 2) begin
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) fail($sformatf("apb_prdata is %h", apb_prdata));
      if (presetn === 1'b0 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0)) begin
        fail("an APB output is not 0 in reset");
      end
    end
  end

  // Home-node side
  int req_credits = 0;
  int snp_credits = 0;
  logic [ADDR_W-1:0] request_addr [int];
  logic [ADDR_W-1:0] notice_lines [$];
  int next_line = 0;
  int next_txn = 0;
  int next_snp_id = 0;

  // Count the credits and read the verdict, then offer the next flits
  always @(negedge clk) begin
    sac_verdict_t verdict;
    sac_request_t request;
    sac_notice_t notice;
    int new_req_credit;
    int new_snp_credit;
    if (clk_running) begin
      new_req_credit = hn_req_credit === 1'b1;
      new_snp_credit = hn_snp_credit === 1'b1;

      // Free a line for notices once its request can no longer become a stash
      verdict = hn_vrd_flit;
      if (hn_vrd_valid === 1'b1 && !$isunknown(verdict)) begin
        if (verdict.ans_valid) begin
          answers[verdict.outcome]++;
          if (verdict.outcome != OUT_DEFER && request_addr.exists(verdict.txn)) begin
            notice_lines.push_back(request_addr[verdict.txn]);
          end
        end
        if (verdict.trk_valid) begin
          tracker_done++;
          if (request_addr.exists(verdict.trk_txn)) begin
            notice_lines.push_back(request_addr[verdict.trk_txn]);
          end
        end
        if (verdict.pnd_valid) begin
          aged++;
          if (request_addr.exists(verdict.pnd_txn)) begin
            notice_lines.push_back(request_addr[verdict.pnd_txn]);
          end
        end
        if (verdict.rel_valid) begin
          releases++;
        end
      end else if (hn_vrd_valid === 1'b1) begin
        fail($sformatf("verdict has unknown bits: %h", hn_vrd_flit));
      end

      // Offer a request on a fresh line, mostly for eight cores
      hn_req_valid = 1'b0;
      hn_req_flit = 'x;
      if (req_credits > 0 && $urandom_range(99) < 60) begin
        request = '0;
        request.record.addr = ADDR_W'(46'h1000 + next_line);
        request.record.txn = TXN_W'(next_txn);
        request.record.buf_id = BUF_W'($urandom);
        request.record.core = ($urandom_range(3) == 0) ? CORE_W'($urandom) : CORE_W'($urandom_range(7));
        request.record.qos = QOS_W'($urandom);
        request.record.opcode = 3'($urandom);
        request.record.attr = 12'($urandom);
        request.record.user = 36'({$urandom, $urandom});
        request.ctx = 16'($urandom);
        request_addr[next_txn] = request.record.addr;
        next_line++;
        next_txn = (next_txn + 1) % (1 << TXN_W);
        hn_req_valid = 1'b1;
        hn_req_flit = request;
        req_credits--;
        requests++;
      end

      // Offer a notice on a freed line or on a line never requested
      hn_snp_valid = 1'b0;
      hn_snp_flit = 'x;
      if (snp_credits > 0 && $urandom_range(99) < 15) begin
        notice = '0;
        if (notice_lines.size() > 0 && $urandom_range(1) == 0) begin
          notice.addr = notice_lines.pop_front();
        end else begin
          notice.addr = ADDR_W'(46'h80_0000 + $urandom_range(4095));
        end
        notice.snp_id = SNPID_W'(next_snp_id);
        notice.snp_type = 3'($urandom);
        next_snp_id++;
        hn_snp_valid = 1'b1;
        hn_snp_flit = notice;
        snp_credits--;
        notices++;
      end

      req_credits += new_req_credit;
      snp_credits += new_snp_credit;
    end
  end

  // Mesh-stop side
  typedef struct {
    int due;
    sac_response_t flit;
  } pending_response_t;

  pending_response_t response_queue [$];
  int credit_due [$];
  int mesh_grants_left = MESH_BUFFERS;

  // Answer stash snoops, return their credits and send fill reports
  always @(negedge clk) begin
    sac_stash_t stash;
    sac_response_t response;
    sac_fill_t fill;
    pending_response_t entry;
    int index;
    if (clk_running) begin
      if (ms_stash_valid === 1'b1) begin
        stash = ms_stash_flit;
        if ($isunknown(stash)) begin
          fail($sformatf("stash snoop has unknown bits: %h", ms_stash_flit));
        end else begin
          stashes++;
          credit_due.push_back(cycles_after_reset + $urandom_range(2, 8));
          entry.due = cycles_after_reset + $urandom_range(8, 30);
          entry.flit = '0;
          entry.flit.addr = stash.addr;
          entry.flit.core = stash.core;
          entry.flit.accept = 1'($urandom);
          entry.flit.tag = stash.tag;
          response_queue.push_back(entry);
        end
      end

      // Grant the buffers after the reset wait, then return one credit a cycle
      ms_stash_credit = 1'b0;
      if (cycles_after_reset >= CREDIT_WAIT + 4 && mesh_grants_left > 0) begin
        ms_stash_credit = 1'b1;
        mesh_grants_left--;
      end else begin
        credit_due.sort();
        if (credit_due.size() > 0 && credit_due[0] <= cycles_after_reset) begin
          void'(credit_due.pop_front());
          ms_stash_credit = 1'b1;
        end
      end

      // Send a due response, or now and then one that matches no stash
      ms_rsp_valid = 1'b0;
      ms_rsp_flit = 'x;
      index = -1;
      foreach (response_queue[i]) begin
        if (index < 0 && response_queue[i].due <= cycles_after_reset) begin
          index = i;
        end
      end
      if (index >= 0) begin
        ms_rsp_valid = 1'b1;
        ms_rsp_flit = response_queue[index].flit;
        response_queue.delete(index);
        responses++;
      end else if ($urandom_range(99) < 3) begin
        response = '0;
        response.addr = ADDR_W'(46'h40_0000 + $urandom_range(255));
        response.core = CORE_W'($urandom);
        response.accept = 1'($urandom);
        response.tag = TAG_W'($urandom);
        ms_rsp_valid = 1'b1;
        ms_rsp_flit = response;
      end

      // Report a fill level, mostly for the eight busy cores
      ms_fill_valid = 1'b0;
      ms_fill_flit = 'x;
      if ($urandom_range(99) < 25) begin
        fill = '0;
        fill.core = ($urandom_range(3) == 0) ? CORE_W'($urandom) : CORE_W'($urandom_range(7));
        fill.level = LEVEL_W'($urandom);
        ms_fill_valid = 1'b1;
        ms_fill_flit = fill;
        fills++;
      end
    end
  end

  // APB side
  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS, APB_DONE} apb_state_t;

  apb_state_t apb_state = APB_IDLE;
  int apb_wait = 0;
  int apb_gap = 0;
  int apb_count = 0;
  logic [11:0] read_offsets [] = '{12'h000, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028,
                                   12'h02C, 12'h030, 12'h040, 12'h080, 12'h084, 12'h088, 12'h08C, 12'h090,
                                   12'h094, 12'h098, 12'h09C, 12'h004, 12'h011, 12'h100};
  logic [11:0] write_offsets [] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C,
                                    12'h030, 12'h040, 12'h000, 12'h084, 12'h0FC};

  function automatic logic [31:0] write_value(logic [11:0] offset);
    case (offset)
      12'h010, 12'h014, 12'h018, 12'h01C: return {10'd0, 6'($urandom_range(40, 63)), 2'd0,
                                                  6'($urandom_range(24, 50)), 2'd0, 6'($urandom_range(8, 40))};
      12'h024: return {16'($urandom_range(1, 64)), 8'($urandom_range(4, 32)), 8'($urandom_range(1, 4))};
      12'h028: return 32'($urandom_range(0, 8));
      12'h030: return 32'($urandom_range(0, 32));
      default: return $urandom;
    endcase
  endfunction

  // Start a transfer: first shorten the quiet time so that stashes start early, then random accesses
  task automatic apb_start();
    logic [11:0] offset;
    logic write;
    if (apb_count == 0) begin
      write = 1'b1;
      offset = 12'h030;
    end else begin
      write = $urandom_range(2) == 0;
      offset = write ? write_offsets[$urandom_range(write_offsets.size() - 1)]
                     : read_offsets[$urandom_range(read_offsets.size() - 1)];
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = offset;
    apb_pwdata = write ? ((apb_count == 0) ? 32'd8 : write_value(offset)) : 'x;
    apb_count++;
    apb_wait = 0;
    apb_state = APB_SETUP;
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
  endtask

  always @(negedge pclk) begin
    if (pclk_running) begin
      case (apb_state)
        APB_IDLE: begin
          apb_idle();
          if (apb_gap > 0) begin
            apb_gap--;
          end else begin
            apb_start();
          end
        end
        APB_SETUP: begin
          apb_penable = 1'b1;
          apb_state = APB_ACCESS;
        end
        APB_ACCESS: begin
          if (apb_pready === 1'b1) begin
            if (apb_pwrite) begin
              apb_writes++;
            end else begin
              apb_reads++;
            end
            if (apb_pslverr === 1'b1) begin
              apb_errors++;
            end
            apb_state = APB_DONE;
          end else if (++apb_wait > APB_TIMEOUT) begin
            fail($sformatf("APB access to %h had no pready in %0d cycles", apb_paddr, APB_TIMEOUT));
            apb_state = APB_DONE;
          end
        end
        APB_DONE: begin
          apb_gap = $urandom_range(2);
          if (apb_gap == 0) begin
            apb_start();
          end else begin
            apb_idle();
            apb_state = APB_IDLE;
          end
        end
      endcase
    end
  end

  // Reset, release and run
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 1200;
    end
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    reset_release_edge = $urandom_range(4, 40);
    preset_release_edge = $urandom_range(2, 4);
    $display("reset x: seed %0d, rst_n released after %0d clk edges, presetn after %0d pclk edges, %0d cycles",
             seed, reset_release_edge, preset_release_edge, run_cycles);

    // Assert both resets with every other input unknown
    // The ports ignore their inputs while the reset behind them is asserted. At each release the valids and credits
    // go to 0, because a sender holds no credit yet and responses and fill reports are taken in every cycle.
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_in = 'x;
    hn_req_valid = 1'bx;
    hn_req_flit = 'x;
    hn_snp_valid = 1'bx;
    hn_snp_flit = 'x;
    ms_stash_credit = 1'bx;
    ms_rsp_valid = 1'bx;
    ms_rsp_flit = 'x;
    ms_fill_valid = 1'bx;
    ms_fill_flit = 'x;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;

    fork
      begin
        while (pclk_edges < preset_release_edge) begin
          @(negedge pclk);
        end
        presetn = 1'b1;
        apb_idle();
        apb_gap = 3;
        pclk_running = 1'b1;
        $display("reset x: presetn released at %0t", $realtime);
      end
      begin
        while (clk_edges < reset_release_edge) begin
          @(negedge clk);
        end
        rst_n = 1'b1;
        hn_req_valid = 1'b0;
        hn_snp_valid = 1'b0;
        ms_stash_credit = 1'b0;
        ms_rsp_valid = 1'b0;
        ms_fill_valid = 1'b0;
        clk_running = 1'b1;
        $display("reset x: rst_n released at %0t", $realtime);
      end
    join

    // Run with traffic and report as it goes
    while (cycles_after_reset < run_cycles) begin
      @(negedge clk);
      if (cycles_after_reset % 200 == 0) begin
        $display("reset x: cycle %0d, %0d requests, %0d answers, %0d stashes, %0d APB accesses, %0d errors",
                 cycles_after_reset, requests, answers.sum(), stashes, apb_reads + apb_writes, errors);
      end
    end

    $display("reset x: requests %0d, notices %0d, releases %0d", requests, notices, releases);
    $display("reset x: answers push %0d, defer %0d, redirect %0d, decline %0d", answers[OUT_PUSH], answers[OUT_DEFER],
             answers[OUT_REDIRECT], answers[OUT_DECLINE]);
    $display("reset x: stashes %0d, responses %0d, tracker completions %0d, aged %0d, fill reports %0d", stashes,
             responses, tracker_done, aged, fills);
    $display("reset x: APB reads %0d, writes %0d, errors %0d", apb_reads, apb_writes, apb_errors);

    // A run without traffic would pass by default
    if (requests == 0 || answers.sum() == 0 || stashes == 0 || releases == 0 || apb_reads == 0 || apb_writes == 0) begin
      fail("too little traffic to judge the run");
    end
    if (errors != 0) begin
      $error("reset x: %0d errors", errors);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
