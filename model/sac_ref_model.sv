// Stash admission reference model

package sac_ref_pkg;

  // Sizes
  localparam int CORES = 128;
  localparam int BANKS = 4;
  localparam int QUEUE_SLOTS = 8;
  localparam int TRACKER_DEPTH = 24;
  localparam int REQUEST_BUFFERS = 8;
  localparam int NOTICE_BUFFERS = 4;
  localparam int MESH_CREDIT_LIMIT = 31;
  localparam int AGE_TICK = 16;
  localparam int CREDIT_WAIT = 16;
  localparam int HISTORY = 16;

  // Outcomes
  localparam int OUT_PUSH = 0;
  localparam int OUT_DEFER = 1;
  localparam int OUT_REDIRECT = 2;
  localparam int OUT_DECLINE = 3;

  // Counters, in register order
  localparam int COUNTERS = 8;
  localparam int CNT_PUSH = 0;
  localparam int CNT_DEFER = 1;
  localparam int CNT_REDIR = 2;
  localparam int CNT_DECL = 3;
  localparam int CNT_DRAIN = 4;
  localparam int CNT_AGED = 5;
  localparam int CNT_DONE = 6;
  localparam int CNT_LLC = 7;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_THR0 = 12'h010;
  localparam logic [11:0] REG_HOLD = 12'h020;
  localparam logic [11:0] REG_TOKEN = 12'h024;
  localparam logic [11:0] REG_AGE = 12'h028;
  localparam logic [11:0] REG_DRAIN = 12'h02C;
  localparam logic [11:0] REG_QUIET = 12'h030;
  localparam logic [11:0] REG_SNAP = 12'h040;
  localparam logic [11:0] REG_COUNT0 = 12'h080;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h5AC0_0001;
  localparam logic [31:0] THR_RESET = 32'h0038_3020;
  localparam logic [31:0] HOLD_RESET = 32'h0000_2030;
  localparam logic [31:0] TOKEN_RESET = 32'h0040_1001;
  localparam logic [31:0] AGE_RESET = 32'h0000_0040;
  localparam logic [31:0] DRAIN_RESET = 32'h0000_0008;
  localparam logic [31:0] QUIET_RESET = 32'h0000_0040;

  // Flits
  typedef struct packed {
    logic [15:0] ctx;
    logic [35:0] user;
    logic [11:0] attr;
    logic [2:0] opcode;
    logic [1:0] qos;
    logic [6:0] core;
    logic [9:0] buffer;
    logic [11:0] txn;
    logic [45:0] addr;
  } request_t;

  typedef struct packed {
    logic [2:0] reserved;
    logic [2:0] kind;
    logic [11:0] snp_id;
    logic [45:0] addr;
  } notice_t;

  typedef struct packed {
    logic [11:0] attr;
    logic [2:0] opcode;
    logic [5:0] tag;
    logic [9:0] buffer;
    logic [11:0] txn;
    logic [6:0] core;
    logic [45:0] addr;
  } stash_t;

  typedef struct packed {
    logic [3:0] reserved;
    logic [5:0] tag;
    logic accept;
    logic [6:0] core;
    logic [45:0] addr;
  } response_t;

  typedef struct packed {
    logic [18:0] reserved;
    logic [5:0] level;
    logic [6:0] core;
  } fill_t;

  typedef struct packed {
    logic [18:0] reserved_top;
    logic [11:0] rel_id;
    logic rel_valid;
    logic [8:0] reserved_pnd;
    logic [9:0] pnd_buffer;
    logic [11:0] pnd_txn;
    logic pnd_valid;
    logic [7:0] reserved_trk;
    logic [9:0] trk_buffer;
    logic [11:0] trk_txn;
    logic trk_llc;
    logic trk_valid;
    logic [6:0] reserved_ans;
    logic [15:0] ans_ctx;
    logic [6:0] ans_core;
    logic [11:0] ans_txn;
    logic [2:0] ans_reason;
    logic [1:0] ans_outcome;
    logic ans_valid;
  } verdict_t;

  // Everything at the ports in one cycle
  typedef struct packed {
    logic req_valid;
    logic [143:0] req_flit;
    logic snp_valid;
    logic [63:0] snp_flit;
    logic rsp_valid;
    logic [63:0] rsp_flit;
    logic fill_valid;
    logic [31:0] fill_flit;
    logic stash_credit;
    logic req_credit;
    logic snp_credit;
    logic vrd_valid;
    logic [143:0] vrd_flit;
    logic stash_valid;
    logic [95:0] stash_flit;
  } port_t;

  // Core-side configuration, as register words
  typedef struct packed {
    logic [3:0][31:0] thr;
    logic [31:0] hold;
    logic [31:0] token;
    logic [31:0] age;
    logic [31:0] drain;
    logic [31:0] quiet;
  } config_t;

  function automatic config_t reset_config();
    config_t cfg;
    for (int q = 0; q < 4; q++) begin
      cfg.thr[q] = THR_RESET;
    end
    cfg.hold = HOLD_RESET;
    cfg.token = TOKEN_RESET;
    cfg.age = AGE_RESET;
    cfg.drain = DRAIN_RESET;
    cfg.quiet = QUIET_RESET;
    return cfg;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_PUSH: return "push";
      OUT_DEFER: return "defer";
      OUT_REDIRECT: return "redirect";
      default: return "decline";
    endcase
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  class sac_ref_model;

    string label;
    int start_edge;
    config_t cfg;
    int age_limit_low;
    int age_limit_high;

    // configuration changes waiting for their cycle
    int config_cycle[$];
    config_t config_value[$];

    // port history, by cycle
    port_t ports[HISTORY];
    int last_port;
    int next_cycle;

    // occupancy table
    int fill[CORES];
    bit held[CORES];
    int tokens[CORES];
    bit release_bit[CORES];
    int refill_count;
    int empty_debits;

    // pending queue
    request_t queue[CORES][$];
    int age_restart[CORES];
    int last_drain[CORES];
    int read_core;
    int core_skips[CORES];
    int bank_skips[BANKS];

    // stash and deferral of each decision cycle
    bit step_stash[HISTORY];
    int step_stash_core[HISTORY];
    int step_stash_tag[HISTORY];
    request_t step_stash_req[HISTORY];
    bit step_defer[HISTORY];
    int step_defer_core[HISTORY];
    request_t step_defer_req[HISTORY];

    // in-flight tracker and mesh credits
    bit entry_valid[TRACKER_DEPTH];
    bit entry_busy[TRACKER_DEPTH];
    request_t entry_req[TRACKER_DEPTH];
    int busy_count;
    int free_tag;
    int mesh_credits;
    int wait_run;

    // request FIFO and stages L, P and A
    request_t fifo_req[$];
    int fifo_edge[$];
    bit stage_valid[3];
    request_t stage_req[3];
    bit issue_next;

    // snoop notices
    notice_t notice[$];
    int notice_edge[$];
    bit release_next;

    // credits owed to the home node
    int req_owed;
    int snp_owed;
    bit req_started;
    bit snp_started;

    // expected verdict sections, by port cycle
    verdict_t expect_vrd[HISTORY];

    // counters, with the port cycle of every event
    longint counts[COUNTERS];
    int count_log_cycle[$];
    int count_log_index[$];

    string errors[$];
    int error_total;
    int trace_from = -1;
    int trace_to = -1;

    function new(string label, int start_edge, config_t cfg);
      this.label = label;
      this.start_edge = start_edge;
      this.cfg = cfg;
      age_limit_low = cfg.age[7:0];
      age_limit_high = cfg.age[7:0];
      last_port = -1000;
      next_cycle = start_edge;
      for (int k = 0; k < CORES; k++) begin
        fill[k] = 0;
        held[k] = 0;
        tokens[k] = 16;
        release_bit[k] = 0;
        age_restart[k] = start_edge;
        last_drain[k] = -1000;
        core_skips[k] = 0;
      end
      refill_count = 0;
      empty_debits = 0;
      read_core = -1;
      for (int b = 0; b < BANKS; b++) bank_skips[b] = 0;
      for (int i = 0; i < HISTORY; i++) begin
        step_stash[i] = 0;
        step_defer[i] = 0;
        step_stash_core[i] = 0;
        step_stash_tag[i] = 0;
        step_defer_core[i] = 0;
        step_stash_req[i] = '0;
        step_defer_req[i] = '0;
        expect_vrd[i] = '0;
        ports[i] = '0;
      end
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        entry_valid[t] = 0;
        entry_busy[t] = 0;
        entry_req[t] = '0;
      end
      busy_count = 0;
      free_tag = -1;
      mesh_credits = 0;
      wait_run = 0;
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] = 0;
        stage_req[s] = '0;
      end
      issue_next = 0;
      release_next = 0;
      req_owed = REQUEST_BUFFERS;
      snp_owed = NOTICE_BUFFERS;
      req_started = 0;
      snp_started = 0;
      for (int i = 0; i < COUNTERS; i++) begin
        counts[i] = 0;
      end
      error_total = 0;
    endfunction

    function void error(int cycle, string text);
      error_total++;
      if (errors.size() < 20) begin
        errors.push_back($sformatf("[%s] cycle %0d: %s", label, cycle, text));
      end
    endfunction

    // Use a completed register write for the decisions from the next cycle on
    function void set_config(int cycle, config_t value);
      config_cycle.push_back(cycle + 1);
      config_value.push_back(value);
    endfunction

    // The set that the copies hold, or will hold once the pending changes are in
    function config_t latest_config();
      if (config_value.size() > 0) return config_value[config_value.size() - 1];
      return cfg;
    endfunction

    // presetn reached the pclk side in the cycle that begins at edge s + step of a transfer of sent, whose
    // write landed at edge s (step -1 is the cycle before s, and a reset then stops the write from landing).
    // The request rises at s + 3, so a reset in the cycles s - 1 to s + 2 leaves the copies with the set they
    // held, and a later one lets the transfer's set load. Either way the copies keep one whole set until the
    // transfer after the release loads the reset values (apb_release_loaded).
    function void apb_reset(int cycle, int step, config_t sent);
      set_config(cycle, (step <= 2) ? latest_config() : sent);
    endfunction

    function void apb_release_loaded(int cycle);
      set_config(cycle, reset_config());
    endfunction

    // Accept either age limit while a write of AGE is in flight
    function void age_window(int old_limit, int new_limit);
      int low;
      int high;
      low = (old_limit == 0) ? new_limit : ((new_limit == 0) ? old_limit : min_int(old_limit, new_limit));
      high = (old_limit == 0 || new_limit == 0) ? 0 : ((old_limit > new_limit) ? old_limit : new_limit);
      age_limit_low = low;
      age_limit_high = high;
    endfunction

    function longint count_at(int index, int cycle);
      longint value;
      value = counts[index];
      for (int i = count_log_cycle.size() - 1; i >= 0; i--) begin
        if (count_log_cycle[i] <= cycle) break;
        if (count_log_index[i] == index) value--;
      end
      return value;
    endfunction

    function void count(int index, int cycle);
      counts[index]++;
      count_log_cycle.push_back(cycle);
      count_log_index.push_back(index);
      if (count_log_cycle.size() > 4000) begin
        void'(count_log_cycle.pop_front());
        void'(count_log_index.pop_front());
      end
    endfunction

    // Take the ports of one cycle and check every cycle that is now complete
    function void put(int cycle, port_t value);
      ports[cycle % HISTORY] = value;
      last_port = cycle;
      while (next_cycle + 2 <= last_port) begin
        process(next_cycle);
        next_cycle++;
      end
    endfunction

    function bit accepted(int cycle);
      return cycle >= start_edge;
    endfunction

    function int lowest_free_tag();
      for (int t = 0; t < TRACKER_DEPTH; t++) begin
        if (!entry_busy[t]) return t;
      end
      return -1;
    endfunction

    function int age_after(int core, int edge_number);
      int restart;
      restart = age_restart[core];
      if (edge_number <= restart) return 0;
      return (edge_number - start_edge) / AGE_TICK - (restart - start_edge) / AGE_TICK;
    endfunction

    // Age-out timing is checked to one cycle either side of the exact tick
    function bit possibly_due(int core, int cycle);
      if (queue[core].size() == 0 || age_limit_low == 0) return 0;
      return age_after(core, cycle + 1) >= age_limit_low;
    endfunction

    function bit surely_due(int core, int cycle);
      if (queue[core].size() == 0 || age_limit_high == 0) return 0;
      return age_after(core, cycle - 1) >= age_limit_high;
    endfunction

    function void process(int c);
      port_t early;
      port_t late;
      port_t ahead;
      int view_core;
      int view_fill;
      bit view_held;
      int view_tokens;
      int view_count;
      bit have_view;

      while (config_cycle.size() > 0 && config_cycle[0] <= c) begin
        cfg = config_value.pop_front();
        void'(config_cycle.pop_front());
        age_limit_low = cfg.age[7:0];
        age_limit_high = cfg.age[7:0];
      end

      // Capture the table as after edge c-1
      for (int k = 0; k < CORES; k++) begin
        release_bit[k] = !held[k] && tokens[k] >= 1;
      end
      have_view = issue_next && fifo_req.size() > 0;
      view_core = 0;
      view_fill = 0;
      view_held = 0;
      view_tokens = 0;
      view_count = 0;
      if (have_view) begin
        view_core = fifo_req[0].core;
        view_fill = fill[view_core];
        view_held = held[view_core];
        view_tokens = tokens[view_core];
        view_count = queue[view_core].size();
      end

      early = ports[(c + HISTORY - 2) % HISTORY];
      late = ports[(c + HISTORY - 1) % HISTORY];
      ahead = ports[(c + 2) % HISTORY];

      apply_edge(c, early, late);
      match_response(c, late);
      decide(c, ahead, have_view, view_fill, view_held, view_tokens, view_count);
      compare_notice(c);
      check_credits(c);
      check_verdict(c + 1);
    endfunction

    function void apply_edge(int c, port_t early, port_t late);
      int slot;
      int core;
      fill_t report;
      int period;

      slot = (c + HISTORY - 2) % HISTORY;

      // Write fill reports
      if (accepted(c - 2) && early.fill_valid === 1'b1) begin
        report = fill_t'(early.fill_flit);
        core = report.core;
        fill[core] = report.level;
        if (report.level >= cfg.hold[5:0]) held[core] = 1;
        else if (report.level < cfg.hold[13:8]) held[core] = 0;
      end

      // Debit the token of the stash loaded at this edge, then refill
      // A refill that lowers a count can leave fewer tokens than the stash snoops already decided, and a debit
      // that finds the count at 0 leaves it there.
      if (step_stash[slot]) begin
        core = step_stash_core[slot];
        if (tokens[core] > 0) tokens[core]--;
        else empty_debits++;
      end
      period = cfg.token[31:16];
      if (c > start_edge) begin
        if (period != 0 && refill_count == period - 1) begin
          refill_count = 0;
          for (int k = 0; k < CORES; k++) begin
            tokens[k] = min_int(tokens[k] + cfg.token[7:0], cfg.token[15:8]);
          end
        end else begin
          refill_count = (refill_count + 1) % 65536;
        end
      end

      // Remove the head read in the previous cycle
      if (read_core >= 0) begin
        void'(queue[read_core].pop_front());
        if (queue[read_core].size() > 0) age_restart[read_core] = c;
        read_core = -1;
      end

      // Write the deferral decided two cycles ago
      if (step_defer[slot]) begin
        core = step_defer_core[slot];
        if (queue[core].size() == 0) age_restart[core] = c;
        queue[core].push_back(step_defer_req[slot]);
        if (queue[core].size() > QUEUE_SLOTS) begin
          error(c, $sformatf("model: pending queue of core %0d overflows", core));
        end
      end

      // Free and allocate tracker entries
      if (free_tag >= 0) begin
        entry_valid[free_tag] = 0;
        free_tag = -1;
      end
      if (step_stash[slot]) begin
        entry_valid[step_stash_tag[slot]] = 1;
        entry_req[step_stash_tag[slot]] = step_stash_req[slot];
      end

      // Count mesh credits
      if (accepted(c - 2) && early.stash_credit === 1'b1) begin
        if (mesh_credits < MESH_CREDIT_LIMIT) mesh_credits++;
      end

      // Advance the request stages and issue the FIFO head
      stage_valid[2] = stage_valid[1];
      stage_req[2] = stage_req[1];
      stage_valid[1] = stage_valid[0];
      stage_req[1] = stage_req[0];
      stage_valid[0] = 0;
      if (issue_next && fifo_req.size() > 0) begin
        stage_valid[0] = 1;
        stage_req[0] = fifo_req.pop_front();
        void'(fifo_edge.pop_front());
        req_owed++;
      end
      issue_next = 0;
      if (accepted(c - 1) && late.req_valid === 1'b1) begin
        fifo_req.push_back(request_t'(late.req_flit));
        fifo_edge.push_back(c);
        if (fifo_req.size() > REQUEST_BUFFERS) begin
          error(c, "request FIFO overflow: the home node was given a credit for a buffer in use");
        end
      end

      // Pop the released notice and write the new one
      if (release_next) begin
        void'(notice.pop_front());
        void'(notice_edge.pop_front());
        snp_owed++;
        release_next = 0;
      end
      if (accepted(c - 1) && late.snp_valid === 1'b1) begin
        notice.push_back(notice_t'(late.snp_flit));
        notice_edge.push_back(c);
        if (notice.size() > NOTICE_BUFFERS) begin
          error(c, "notice FIFO overflow: the home node was given a credit for a buffer in use");
        end
      end
    endfunction

    // A response at the port in cycle c-1 is matched in cycle c
    function void match_response(int c, port_t late);
      response_t rsp;
      int tag;
      int slot;
      if (!accepted(c - 1) || late.rsp_valid !== 1'b1) return;
      rsp = response_t'(late.rsp_flit);
      tag = rsp.tag;
      if (tag >= TRACKER_DEPTH) return;
      if (!entry_valid[tag] || entry_req[tag].addr != rsp.addr) return;
      slot = (c + 1) % HISTORY;
      expect_vrd[slot].trk_valid = 1;
      expect_vrd[slot].trk_llc = !rsp.accept;
      expect_vrd[slot].trk_txn = entry_req[tag].txn;
      expect_vrd[slot].trk_buffer = entry_req[tag].buffer;
      entry_busy[tag] = 0;
      busy_count--;
      free_tag = tag;
      count(rsp.accept ? CNT_DONE : CNT_LLC, c + 1);
    endfunction

    function stash_t stash_of(request_t req, int tag);
      stash_t flit;
      flit.attr = req.attr;
      flit.opcode = req.opcode;
      flit.tag = tag;
      flit.buffer = req.buffer;
      flit.txn = req.txn;
      flit.core = req.core;
      flit.addr = req.addr;
      return flit;
    endfunction

    function bit eligible(int core, int c, int blocked_bank);
      if (queue[core].size() == 0) return 0;
      if (!release_bit[core]) return 0;
      if (last_drain[core] >= c - 2) return 0;
      if (core % BANKS == blocked_bank) return 0;
      return 1;
    endfunction

    function void decide(int c, port_t ahead, bit have_view, int view_fill, bit view_held,
                         int view_tokens, int view_count);
      int prev1;
      int prev2;
      int blocked_bank;
      bit have_req;
      request_t req;
      int core;
      int push_level;
      int defer_level;
      int redirect_level;
      int token_view;
      int count_view;
      bit trk_ok;
      bit credit_ok;
      int outcome;
      int reason;
      bit would_push;
      int tag;
      stash_t expected;
      stash_t seen;
      verdict_t aged;
      bit stash_seen;
      bit aged_seen;
      bit drain_ready;
      bit slot_free;
      bit forced;
      bit drained;
      bit pushed;
      int aged_core;
      bit due_blocked;
      bit due_open;
      int slot;
      string why;
      int drain_wait;
      int answer_slot;

      prev1 = (c + HISTORY - 1) % HISTORY;
      prev2 = (c + HISTORY - 2) % HISTORY;
      slot = c % HISTORY;
      step_stash[slot] = 0;
      step_defer[slot] = 0;
      blocked_bank = step_defer[prev1] ? step_defer_core[prev1] % BANKS : -1;
      drain_wait = cfg.drain[7:0];

      trk_ok = (c >= start_edge + int'(cfg.quiet[15:0])) && busy_count < TRACKER_DEPTH;
      credit_ok = mesh_credits >= 1;

      // Outcome as the table gives it, before the drain takes the slot
      have_req = stage_valid[0];
      req = stage_req[0];
      would_push = 0;
      outcome = OUT_PUSH;
      reason = 0;
      core = req.core;
      if (have_req) begin
        if (!have_view) error(c, "model: request in L without a table view");
        push_level = cfg.thr[req.qos][5:0];
        defer_level = cfg.thr[req.qos][13:8];
        redirect_level = cfg.thr[req.qos][21:16];
        token_view = view_tokens;
        count_view = view_count;
        if (step_stash[prev2] && step_stash_core[prev2] == core) token_view--;
        if (step_stash[prev1] && step_stash_core[prev1] == core) token_view--;
        if (step_defer[prev2] && step_defer_core[prev2] == core) count_view++;
        if (step_defer[prev1] && step_defer_core[prev1] == core) count_view++;
        if (view_fill >= redirect_level && req.qos == 2'd3) begin
          outcome = OUT_REDIRECT;
          reason = 1;
        end else if (view_fill >= redirect_level) begin
          outcome = OUT_DECLINE;
          reason = 1;
        end else if (view_fill >= defer_level) begin
          outcome = OUT_REDIRECT;
          reason = 1;
        end else if (count_view != 0 && count_view < QUEUE_SLOTS) begin
          outcome = OUT_DEFER;
          reason = 3;
        end else if (count_view >= QUEUE_SLOTS) begin
          outcome = OUT_REDIRECT;
          reason = 7;
        end else if (view_held || view_fill >= push_level) begin
          outcome = OUT_DEFER;
          reason = 1;
        end else if (token_view <= 0) begin
          outcome = OUT_DEFER;
          reason = 2;
        end else if (!trk_ok) begin
          outcome = OUT_DEFER;
          reason = 4;
        end else if (!credit_ok) begin
          outcome = OUT_DEFER;
          reason = 5;
        end else begin
          would_push = 1;
        end
      end

      // What the block did with the read and stash slots of this cycle
      aged = verdict_t'(ahead.vrd_flit);
      aged_seen = (ahead.vrd_valid === 1'b1) && (aged.pnd_valid === 1'b1);
      stash_seen = (ahead.stash_valid === 1'b1);
      seen = stash_t'(ahead.stash_flit);
      if (ahead.stash_valid !== 1'b0 && ahead.stash_valid !== 1'b1) begin
        error(c + 2, "ms_stash_valid is unknown");
      end

      // Age-outs
      due_blocked = 0;
      due_open = 0;
      for (int k = 0; k < CORES; k++) begin
        if (possibly_due(k, c) && k % BANKS == blocked_bank) due_blocked = 1;
        if (surely_due(k, c) && k % BANKS != blocked_bank) due_open = 1;
      end
      aged_core = -1;
      if (aged_seen) begin
        for (int k = 0; k < CORES; k++) begin
          if (queue[k].size() > 0 && queue[k][0].txn == aged.pnd_txn && queue[k][0].buffer == aged.pnd_buffer) begin
            aged_core = k;
          end
        end
        if (aged_core < 0) begin
          error(c + 2, $sformatf("pending-queue completion txn 0x%03h buf 0x%03h is no queue head",
                                 aged.pnd_txn, aged.pnd_buffer));
        end else begin
          if (!possibly_due(aged_core, c)) begin
            error(c + 2, $sformatf("core %0d aged out early: head age %0d ticks of limit %0d (restart at edge %0d)",
                                   aged_core, age_after(aged_core, c), age_limit_low, age_restart[aged_core]));
          end
          if (aged_core % BANKS == blocked_bank) begin
            error(c + 2, $sformatf("age-out read of core %0d in bank %0d while a deferral writes it",
                                   aged_core, blocked_bank));
          end
          for (int k = 0; k < CORES; k++) begin
            if (k != aged_core && surely_due(k, c) && k % BANKS != blocked_bank &&
                (k % BANKS < aged_core % BANKS || (k % BANKS == aged_core % BANKS && k < aged_core))) begin
              error(c + 2, $sformatf("age-out of core %0d ahead of core %0d", aged_core, k));
            end
          end
          read_core = aged_core;
          expect_vrd[(c + 2) % HISTORY].pnd_valid = 1;
          expect_vrd[(c + 2) % HISTORY].pnd_txn = queue[aged_core][0].txn;
          expect_vrd[(c + 2) % HISTORY].pnd_buffer = queue[aged_core][0].buffer;
          count(CNT_AGED, c + 2);
        end
      end else if (due_open) begin
        error(c, "an aged head is due but no age-out read starts");
      end

      // Drains
      drain_ready = 0;
      if (trk_ok && credit_ok) begin
        for (int k = 0; k < CORES; k++) begin
          if (eligible(k, c, blocked_bank)) drain_ready = 1;
        end
      end
      // The slot is free in every cycle whose request is not pushed, and forced after drain_wait cycles of waiting
      slot_free = !would_push || wait_run >= drain_wait;

      tag = lowest_free_tag();
      expected = stash_of(req, tag);
      forced = would_push && drain_ready && wait_run >= drain_wait && !aged_seen;
      pushed = 0;
      drained = 0;
      if (stash_seen) begin
        if (would_push && seen === expected) begin
          pushed = 1;
          if (forced) begin
            error(c + 2, $sformatf("push of txn 0x%03h taken although a drain of %s waited %0d of %0d cycles",
                                   req.txn, eligible_text(c, blocked_bank), wait_run, drain_wait));
          end
        end else begin
          why = drain_fault(c, seen, would_push, trk_ok, credit_ok, blocked_bank, aged_seen, due_open, tag);
          if (why != "") begin
            if (would_push) begin
              error(c + 2, $sformatf("stash snoop %s, expected the push %s (%s)",
                                     stash_text(seen), stash_text(expected), why));
            end else begin
              error(c + 2, $sformatf("stash snoop %s is no legal drain: %s", stash_text(seen), why));
            end
          end
          drained = 1;
        end
      end else if (would_push && !forced) begin
        error(c + 2, $sformatf("push of txn 0x%03h for core %0d has no stash snoop", req.txn, req.core));
      end
      if (!stash_seen && !aged_seen && drain_ready && slot_free && !due_blocked) begin
        error(c, $sformatf("a drain of %s can start (wait %0d of %0d) but none does", eligible_text(c, blocked_bank),
                           wait_run, drain_wait));
      end

      if (drained) check_turns(c, seen.core, blocked_bank);

      // Take the drain or the push
      if (drained) begin
        core = seen.core;
        if (tag >= 0) begin
          entry_busy[tag] = 1;
          busy_count++;
        end
        mesh_credits--;
        step_stash[slot] = 1;
        step_stash_core[slot] = core;
        step_stash_tag[slot] = (tag >= 0) ? tag : 0;
        step_stash_req[slot] = (queue[core].size() > 0) ? queue[core][0] : '0;
        last_drain[core] = c;
        if (queue[core].size() > 0) read_core = core;
        count(CNT_DRAIN, c + 2);
        if (would_push) begin
          outcome = OUT_REDIRECT;
          reason = 6;
        end
      end else if (pushed) begin
        entry_busy[tag] = 1;
        busy_count++;
        mesh_credits--;
        step_stash[slot] = 1;
        step_stash_core[slot] = req.core;
        step_stash_tag[slot] = tag;
        step_stash_req[slot] = req;
      end

      if (c >= trace_from && c <= trace_to) begin
        $display("TRACE %s c=%0d req=%0d core=%0d would_push=%0d outcome=%0d/%0d ready=%0d slot_free=%0d wait=%0d/%0d trk=%0d cr=%0d stash=%0d drained=%0d pushed=%0d aged=%0d blocked=%0d elig=%s",
                 label, c, have_req, req.core, would_push, outcome, reason, drain_ready, slot_free, wait_run, drain_wait, trk_ok, credit_ok,
                 stash_seen, drained, pushed, aged_seen, blocked_bank, eligible_text(c, blocked_bank));
      end
      // A cycle counts toward drain_wait only when a push holds the slot, not when an age-out has the read
      if (drain_ready && would_push && !drained && !aged_seen) wait_run++;
      else wait_run = 0;

      if (have_req) begin
        if (outcome == OUT_DEFER) begin
          step_defer[slot] = 1;
          step_defer_core[slot] = req.core;
          step_defer_req[slot] = req;
        end
        answer_slot = (c + 3) % HISTORY;
        expect_vrd[answer_slot].ans_valid = 1;
        expect_vrd[answer_slot].ans_outcome = outcome;
        expect_vrd[answer_slot].ans_reason = reason;
        expect_vrd[answer_slot].ans_txn = req.txn;
        expect_vrd[answer_slot].ans_core = req.core;
        expect_vrd[answer_slot].ans_ctx = req.ctx;
        case (outcome)
          OUT_PUSH: count(CNT_PUSH, c + 3);
          OUT_DEFER: count(CNT_DEFER, c + 3);
          OUT_REDIRECT: count(CNT_REDIR, c + 3);
          default: count(CNT_DECL, c + 3);
        endcase
      end
    endfunction

    function string drain_fault(int c, stash_t seen, bit would_push, bit trk_ok, bit credit_ok,
                                int blocked_bank, bit aged_seen, bit due_open, int tag);
      int core;
      request_t head;
      core = seen.core;
      if (queue[core].size() == 0) return $sformatf("core %0d has no deferred request", core);
      head = queue[core][0];
      if (seen.addr !== head.addr || seen.txn !== head.txn || seen.buffer !== head.buffer ||
          seen.opcode !== head.opcode || seen.attr !== head.attr) begin
        return $sformatf("core %0d head is txn 0x%03h", core, head.txn);
      end
      if (!release_bit[core]) return $sformatf("core %0d is not released", core);
      if (last_drain[core] >= c - 2) return $sformatf("core %0d was drained in cycle %0d", core, last_drain[core]);
      if (core % BANKS == blocked_bank) return $sformatf("bank %0d is written at the next edge", blocked_bank);
      if (!trk_ok) return "no tracker entry";
      if (!credit_ok) return "no mesh credit";
      if (aged_seen) return "an age-out read starts in the same cycle";
      if (due_open) return "an aged head is due";
      if (would_push && wait_run < int'(cfg.drain[7:0])) begin
        return $sformatf("a push holds the slot and the drain waited %0d of %0d cycles", wait_run, cfg.drain[7:0]);
      end
      if (seen.tag != tag) return $sformatf("tag %0d, lowest free is %0d", seen.tag, tag);
      return "";
    endfunction

    // Each bank's round robin drains an eligible core within 32 drains of the bank, and the banks take
    // turns, so an eligible bank waits for at most three drains of other banks. A core or bank that is
    // not eligible at a drain may be passed by the pointer, so its count starts again.
    function void check_turns(int c, int core, int blocked_bank);
      int bank;
      bit bank_ready[BANKS];
      bank = core % BANKS;
      for (int b = 0; b < BANKS; b++) bank_ready[b] = 0;
      for (int k = 0; k < CORES; k++) begin
        if (eligible(k, c, blocked_bank)) bank_ready[k % BANKS] = 1;
        if (k % BANKS != bank) continue;
        if (k == core || !eligible(k, c, blocked_bank)) begin
          core_skips[k] = 0;
        end else begin
          core_skips[k]++;
          if (core_skips[k] >= CORES / BANKS) begin
            error(c + 2, $sformatf("eligible core %0d passed over by %0d drains of its bank", k, core_skips[k]));
          end
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        if (b == bank || !bank_ready[b]) begin
          bank_skips[b] = 0;
        end else begin
          bank_skips[b]++;
          if (bank_skips[b] >= BANKS) begin
            error(c + 2, $sformatf("eligible bank %0d passed over by %0d drains of other banks", b, bank_skips[b]));
          end
        end
      end
    endfunction

    function string eligible_text(int c, int blocked_bank);
      string text;
      text = "";
      for (int k = 0; k < CORES; k++) begin
        if (eligible(k, c, blocked_bank)) begin
          text = {text, $sformatf("core %0d (%0d queued, last drain %0d) ", k, queue[k].size(), last_drain[k])};
        end
      end
      return text;
    endfunction

    function string stash_text(stash_t flit);
      return $sformatf("{core %0d txn 0x%03h buf 0x%03h tag %0d addr 0x%012h op %0d attr 0x%03h}",
                       flit.core, flit.txn, flit.buffer, flit.tag, flit.addr, flit.opcode, flit.attr);
    endfunction

    // The head notice is compared in cycle c against everything older that can still become a stash
    function void compare_notice(int c);
      bit hit;
      bit stall;
      notice_t head;
      int head_edge;
      stall = 0;
      if (notice.size() > 0) begin
        head = notice[0];
        head_edge = notice_edge[0];
        hit = 0;
        for (int t = 0; t < TRACKER_DEPTH; t++) begin
          if (entry_valid[t] && entry_req[t].addr == head.addr) hit = 1;
        end
        for (int s = 0; s < 3; s++) begin
          if (stage_valid[s] && stage_req[s].addr == head.addr) hit = 1;
        end
        for (int i = 0; i < fifo_req.size(); i++) begin
          if (fifo_edge[i] <= head_edge && fifo_req[i].addr == head.addr) hit = 1;
        end
        if (!hit) begin
          release_next = 1;
          expect_vrd[(c + 1) % HISTORY].rel_valid = 1;
          expect_vrd[(c + 1) % HISTORY].rel_id = head.snp_id;
        end else if (fifo_req.size() > 0 && fifo_edge[0] > head_edge) begin
          stall = 1;
        end
      end

      // Hold the FIFO head behind a queued notice to its line that is older than it, even in the cycle in
      // which the compared notice is released, since that notice has not been compared yet
      if (fifo_req.size() > 0) begin
        for (int i = 1; i < notice.size(); i++) begin
          if (notice_edge[i] < fifo_edge[0] && notice[i].addr == fifo_req[0].addr) stall = 1;
        end
      end
      issue_next = fifo_req.size() > 0 && !stall;
    endfunction

    // Check that no credit pulse comes ahead of a free buffer and none is withheld. The first grant
    // is only bounded, since it also waits for the configuration transfer.
    function void check_credits(int c);
      port_t now;
      now = ports[c % HISTORY];
      if (now.req_credit !== 1'b0 && now.req_credit !== 1'b1) error(c, "hn_req_credit is unknown");
      if (now.snp_credit !== 1'b0 && now.snp_credit !== 1'b1) error(c, "hn_snp_credit is unknown");
      if (now.req_credit === 1'b1) begin
        if (!req_started && c < start_edge + CREDIT_WAIT) begin
          error(c, $sformatf("first request credit %0d cycles after reset, before %0d", c - start_edge, CREDIT_WAIT));
        end
        if (req_owed == 0) error(c, "request credit with no free buffer");
        else req_owed--;
        req_started = 1;
      end else if (req_started && req_owed > 0) begin
        error(c, $sformatf("request credit withheld, %0d buffers free", req_owed));
      end
      if (now.snp_credit === 1'b1) begin
        if (!snp_started && c < start_edge + CREDIT_WAIT) begin
          error(c, $sformatf("first notice credit %0d cycles after reset, before %0d", c - start_edge, CREDIT_WAIT));
        end
        if (snp_owed == 0) error(c, "notice credit with no free buffer");
        else snp_owed--;
        snp_started = 1;
      end else if (snp_started && snp_owed > 0) begin
        error(c, $sformatf("notice credit withheld, %0d buffers free", snp_owed));
      end
    endfunction

    function void check_verdict(int p);
      port_t now;
      verdict_t seen;
      verdict_t want;
      logic any;
      now = ports[p % HISTORY];
      seen = verdict_t'(now.vrd_flit);
      want = expect_vrd[p % HISTORY];
      expect_vrd[p % HISTORY] = '0;

      if ($isunknown({now.vrd_valid, seen.ans_valid, seen.trk_valid, seen.pnd_valid, seen.rel_valid})) begin
        error(p, "verdict valid bits are unknown");
        return;
      end
      any = seen.ans_valid | seen.trk_valid | seen.pnd_valid | seen.rel_valid;
      if (now.vrd_valid !== any) error(p, "hn_vrd_valid is not the OR of the section valid bits");
      if (seen.reserved_top !== '0 || seen.reserved_pnd !== '0 || seen.reserved_trk !== '0 ||
          seen.reserved_ans !== '0) begin
        error(p, "reserved verdict bits are not 0");
      end

      if (want.ans_valid) begin
        if (seen.ans_valid !== 1'b1) begin
          error(p, $sformatf("missing answer %s reason %0d for txn 0x%03h core %0d",
                             outcome_name(want.ans_outcome), want.ans_reason, want.ans_txn, want.ans_core));
        end else if (seen.ans_outcome !== want.ans_outcome || seen.ans_reason !== want.ans_reason ||
                     seen.ans_txn !== want.ans_txn || seen.ans_core !== want.ans_core ||
                     seen.ans_ctx !== want.ans_ctx) begin
          error(p, $sformatf("answer %s reason %0d txn 0x%03h core %0d ctx 0x%04h, expected %s reason %0d txn 0x%03h core %0d ctx 0x%04h",
                             outcome_name(seen.ans_outcome), seen.ans_reason, seen.ans_txn, seen.ans_core, seen.ans_ctx,
                             outcome_name(want.ans_outcome), want.ans_reason, want.ans_txn, want.ans_core, want.ans_ctx));
        end
      end else if (seen.ans_valid === 1'b1) begin
        error(p, $sformatf("unexpected answer %s reason %0d for txn 0x%03h", outcome_name(seen.ans_outcome),
                           seen.ans_reason, seen.ans_txn));
      end

      if (want.trk_valid) begin
        if (seen.trk_valid !== 1'b1) begin
          error(p, $sformatf("missing tracker completion for txn 0x%03h (llc %0d)", want.trk_txn, want.trk_llc));
        end else if (seen.trk_llc !== want.trk_llc || seen.trk_txn !== want.trk_txn ||
                     seen.trk_buffer !== want.trk_buffer) begin
          error(p, $sformatf("tracker completion txn 0x%03h buf 0x%03h llc %0d, expected txn 0x%03h buf 0x%03h llc %0d",
                             seen.trk_txn, seen.trk_buffer, seen.trk_llc, want.trk_txn, want.trk_buffer, want.trk_llc));
        end
      end else if (seen.trk_valid === 1'b1) begin
        error(p, $sformatf("unexpected tracker completion for txn 0x%03h", seen.trk_txn));
      end

      if (want.pnd_valid) begin
        if (seen.pnd_valid !== 1'b1 || seen.pnd_txn !== want.pnd_txn || seen.pnd_buffer !== want.pnd_buffer) begin
          error(p, $sformatf("pending-queue completion differs from txn 0x%03h", want.pnd_txn));
        end
      end else if (seen.pnd_valid === 1'b1) begin
        error(p, $sformatf("unexpected pending-queue completion for txn 0x%03h", seen.pnd_txn));
      end

      if (want.rel_valid) begin
        if (seen.rel_valid !== 1'b1) begin
          error(p, $sformatf("missing release of notice 0x%03h", want.rel_id));
        end else if (seen.rel_id !== want.rel_id) begin
          error(p, $sformatf("release of notice 0x%03h, expected 0x%03h", seen.rel_id, want.rel_id));
        end
      end else if (seen.rel_valid === 1'b1) begin
        error(p, $sformatf("unexpected release of notice 0x%03h", seen.rel_id));
      end
    endfunction

    // Nothing in flight inside the block
    function bit idle();
      bit busy;
      busy = fifo_req.size() > 0 || notice.size() > 0 || busy_count > 0;
      for (int s = 0; s < 3; s++) begin
        if (stage_valid[s]) busy = 1;
      end
      for (int k = 0; k < CORES; k++) begin
        if (queue[k].size() > 0) busy = 1;
      end
      return !busy;
    endfunction

    // Edge of the next refill after the last edge processed, or -1 while the refill is off. A change of the
    // configuration that is still waiting for its cycle is not taken into account.
    function int next_refill();
      int period;
      period = cfg.token[31:16];
      if (period == 0) return -1;
      return next_cycle + (period - 1 - refill_count + 65536) % 65536;
    endfunction

    function int tracker_in_use();
      return busy_count;
    endfunction

    function int credits_held();
      return mesh_credits;
    endfunction

  endclass

endpackage
