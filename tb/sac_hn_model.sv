// Home-node model

package sac_hn_pkg;

  import sac_ref_pkg::*;
  import sac_bench_pkg::*;

  // Request states
  localparam int HN_QUEUED = 0;
  localparam int HN_SENT = 1;
  localparam int HN_PUSHED = 2;
  localparam int HN_DEFERRED = 3;
  localparam int HN_DONE = 4;

  class sac_hn_request;
    request_t req;
    int state;
    int send_at;
    int sent;
    int answered;
    int outcome;
    int reason;
    bit race;
    bit stashed;
    int stash_cycle;
    bit aged;
    bit llc;
    int done_cycle;
    int seq;

    function new(request_t req);
      this.req = req;
      state = HN_QUEUED;
      send_at = 0;
      sent = -1;
      answered = -1;
      outcome = -1;
      reason = -1;
      race = 0;
      stashed = 0;
      stash_cycle = -1;
      aged = 0;
      llc = 0;
      done_cycle = -1;
      seq = 0;
    endfunction
  endclass

  class sac_hn_notice;
    notice_t flit;
    int send_at;
    int sent;
    int released;
    bit race;

    function new(notice_t flit);
      this.flit = flit;
      send_at = 0;
      sent = -1;
      released = -1;
      race = 0;
    endfunction
  endclass

  class sac_hn_model;

    sac_random rng;
    string errors[$];
    bit in_reset;
    int req_credits;
    int snp_credits;
    int req_credit_at;
    int snp_credit_at;
    int first_credit;

    // flits waiting for a credit
    sac_hn_request outbox[$];
    sac_hn_notice notice_outbox[$];

    // requests and notices in flight
    sac_hn_request live[int];
    sac_hn_request log[$];
    sac_hn_notice notices[$];
    sac_hn_notice notice_log[$];

    // open requests by line and state, for the two rules
    int line_count[longint];

    bit txn_used[4096];
    bit buffer_used[1024];
    int next_txn;
    int next_buffer;
    int next_snp_id;
    int next_line;
    int seq;

    // sustained stream
    bit stream_on;
    int stream_permille;
    int stream_cores[$];
    int stream_index;
    bit stream_random_core;
    int stream_qos;
    longint line_pool[$];
    int notice_permille;

    // outcome statistics
    int answers[4][8];
    int answer_total;

    function new(sac_random rng);
      this.rng = rng;
      for (int i = 0; i < 4096; i++) txn_used[i] = 0;
      for (int i = 0; i < 1024; i++) buffer_used[i] = 0;
      next_txn = 0;
      next_buffer = 0;
      next_snp_id = 0;
      next_line = 1;
      seq = 0;
      stream_on = 0;
      stream_permille = 1000;
      stream_index = 0;
      stream_random_core = 0;
      stream_qos = -1;
      notice_permille = 0;
      clear_stats();
      reset();
    endfunction

    function void clear_stats();
      for (int o = 0; o < 4; o++) begin
        for (int r = 0; r < 8; r++) answers[o][r] = 0;
      end
      answer_total = 0;
    endfunction

    function void error(int cycle, string text);
      errors.push_back($sformatf("home node, cycle %0d: %s", cycle, text));
    endfunction

    // Drop everything in flight, since the home-node pipeline takes the slice reset
    function void reset();
      in_reset = 1;
      req_credits = 0;
      snp_credits = 0;
      first_credit = -1;
      req_credit_at = -1;
      snp_credit_at = -1;
      foreach (live[txn]) begin
        txn_used[txn] = 0;
        buffer_used[live[txn].req.buffer] = 0;
      end
      foreach (outbox[i]) begin
        txn_used[outbox[i].req.txn] = 0;
        buffer_used[outbox[i].req.buffer] = 0;
      end
      live.delete();
      outbox.delete();
      notice_outbox.delete();
      notices.delete();
      line_count.delete();
    endfunction

    function void leave_reset();
      in_reset = 0;
    endfunction

    // Fresh, unique line addresses that still use every address bit
    function longint fresh_line();
      longint unsigned high;
      high = rng.wide();
      next_line++;
      return ((high << 16) | (next_line & 16'hFFFF)) & 46'h3FFF_FFFF_FFFF;
    endfunction

    function sac_hn_request make_request(int core, int qos, longint addr);
      request_t req;
      sac_hn_request record;
      int guard;
      guard = 0;
      while (txn_used[next_txn] && guard < 4096) begin
        next_txn = (next_txn + 1) % 4096;
        guard++;
      end
      guard = 0;
      while (buffer_used[next_buffer] && guard < 1024) begin
        next_buffer = (next_buffer + 1) % 1024;
        guard++;
      end
      req.addr = addr;
      req.txn = next_txn;
      req.buffer = next_buffer;
      req.core = core;
      req.qos = (qos < 0) ? rng.below(4) : qos;
      req.opcode = rng.below(8);
      req.attr = rng.below(4096);
      req.user = {rng.next(), 4'(rng.below(16))};
      req.ctx = rng.below(65536);
      txn_used[next_txn] = 1;
      buffer_used[next_buffer] = 1;
      next_txn = (next_txn + 1) % 4096;
      next_buffer = (next_buffer + 1) % 1024;
      record = new(req);
      return record;
    endfunction

    function sac_hn_request request(int core, int qos, longint addr, int send_at = 0);
      sac_hn_request record;
      record = make_request(core, qos, addr);
      record.send_at = send_at;
      outbox.push_back(record);
      return record;
    endfunction

    // A snoop id of -1 takes the next in turn
    function sac_hn_notice notice(longint addr, bit race = 0, int send_at = 0, int snp_id = -1);
      notice_t flit;
      sac_hn_notice item;
      flit.reserved = 0;
      flit.kind = rng.below(8);
      flit.snp_id = (snp_id < 0) ? next_snp_id : snp_id;
      flit.addr = addr;
      if (snp_id < 0) next_snp_id = (next_snp_id + 1) % 4096;
      item = new(flit);
      item.race = race;
      item.send_at = send_at;
      notice_outbox.push_back(item);
      return item;
    endfunction

    function longint line_key(longint addr, int state);
      return (addr << 3) | state;
    endfunction

    function int count_of(longint addr, int state);
      longint key;
      key = line_key(addr, state);
      return line_count.exists(key) ? line_count[key] : 0;
    endfunction

    function void adjust(longint addr, int state, int delta);
      longint key;
      key = line_key(addr, state);
      if (!line_count.exists(key)) line_count[key] = 0;
      line_count[key] += delta;
      if (line_count[key] == 0) line_count.delete(key);
    endfunction

    function void set_state(sac_hn_request record, int state, int cycle);
      longint addr;
      addr = record.req.addr;
      if (record.state == HN_SENT || record.state == HN_PUSHED || record.state == HN_DEFERRED) begin
        adjust(addr, record.state, -1);
      end
      record.state = state;
      if (state == HN_SENT || state == HN_PUSHED || state == HN_DEFERRED) begin
        adjust(addr, state, 1);
      end
      case (state)
        HN_DONE: begin
          record.done_cycle = cycle;
          live.delete(record.req.txn);
          txn_used[record.req.txn] = 0;
          buffer_used[record.req.buffer] = 0;
        end
        default: ;
      endcase
    endfunction

    // Allow no request for a line with an earlier request still open (rule 2)
    function bit request_allowed(longint addr);
      return count_of(addr, HN_SENT) == 0 && count_of(addr, HN_PUSHED) == 0 &&
             count_of(addr, HN_DEFERRED) == 0;
    endfunction

    // Allow no notice for a line with an unanswered request or an open deferral (rule 1)
    function bit notice_allowed(longint addr, bit race);
      if (count_of(addr, HN_DEFERRED) != 0) return 0;
      return race || count_of(addr, HN_SENT) == 0;
    endfunction

    function void generate_stream();
      int core;
      longint addr;
      int pick;
      bit found;
      sac_hn_request record;
      if (stream_cores.size() == 0) return;
      if (stream_random_core) begin
        core = stream_cores[rng.below(stream_cores.size())];
      end else begin
        core = stream_cores[stream_index % stream_cores.size()];
        stream_index++;
      end
      if (line_pool.size() == 0) begin
        addr = fresh_line();
      end else begin
        found = 0;
        for (int tries = 0; tries < 8 && !found; tries++) begin
          pick = rng.below(line_pool.size());
          if (request_allowed(line_pool[pick])) begin
            addr = line_pool[pick];
            found = 1;
          end
        end
        if (!found) return;
      end
      record = request(core, stream_qos, addr);
    endfunction

    function void generate_notice();
      longint addr;
      int pick;
      bit found;
      sac_hn_notice item;
      if (line_pool.size() == 0) begin
        addr = fresh_line();
      end else begin
        found = 0;
        for (int tries = 0; tries < 8 && !found; tries++) begin
          pick = rng.below(line_pool.size());
          if (notice_allowed(line_pool[pick], 0)) begin
            addr = line_pool[pick];
            found = 1;
          end
        end
        if (!found) return;
      end
      item = notice(addr);
    endfunction

    // Drive one cycle's flits with credits that arrived in earlier cycles
    function void drive(int cycle, output logic req_valid, output logic [143:0] req_flit,
                        output logic snp_valid, output logic [63:0] snp_flit);
      sac_hn_request record;
      sac_hn_notice item;
      int req_usable;
      int snp_usable;
      req_valid = 0;
      req_flit = '0;
      snp_valid = 0;
      snp_flit = '0;
      if (in_reset) return;
      req_usable = req_credits - (req_credit_at == cycle ? 1 : 0);
      snp_usable = snp_credits - (snp_credit_at == cycle ? 1 : 0);

      if (stream_on && outbox.size() == 0 && req_usable > 0 && rng.chance(stream_permille)) begin
        generate_stream();
      end

      // Send a request
      if (outbox.size() > 0 && req_usable > 0 && outbox[0].send_at <= cycle) begin
        record = outbox.pop_front();
        if (!request_allowed(record.req.addr)) begin
          error(cycle, $sformatf("rule 2 broken by the bench: txn 0x%03h to line 0x%012h with an earlier request open",
                                 record.req.txn, record.req.addr));
        end
        req_credits--;
        record.sent = cycle;
        record.seq = seq++;
        live[record.req.txn] = record;
        log.push_back(record);
        set_state(record, HN_SENT, cycle);
        req_valid = 1;
        req_flit = record.req;
      end

      // Send a notice, made up only now so that it sees the request of this cycle
      if (stream_on && notice_permille > 0 && notice_outbox.size() == 0 && snp_usable > 0 &&
          rng.chance(notice_permille)) begin
        generate_notice();
      end
      if (notice_outbox.size() > 0 && snp_usable > 0 && notice_outbox[0].send_at <= cycle) begin
        item = notice_outbox.pop_front();
        if (!notice_allowed(item.flit.addr, item.race)) begin
          error(cycle, $sformatf("rule 1 broken by the bench: notice 0x%03h to line 0x%012h",
                                 item.flit.snp_id, item.flit.addr));
        end
        if (item.race) begin
          foreach (live[txn]) begin
            if (live[txn].state == HN_SENT && live[txn].req.addr == item.flit.addr) live[txn].race = 1;
          end
        end
        snp_credits--;
        item.sent = cycle;
        notices.push_back(item);
        notice_log.push_back(item);
        snp_valid = 1;
        snp_flit = item.flit;
      end
    endfunction

    function void observe(int cycle, logic req_credit, logic snp_credit, logic vrd_valid, logic [143:0] vrd_flit);
      verdict_t v;
      if (in_reset) return;
      if (req_credit === 1'b1) begin
        if (first_credit < 0) first_credit = cycle;
        req_credit_at = cycle;
        req_credits++;
        if (req_credits > REQUEST_BUFFERS) error(cycle, $sformatf("holds %0d request credits", req_credits));
      end
      if (snp_credit === 1'b1) begin
        snp_credit_at = cycle;
        snp_credits++;
        if (snp_credits > NOTICE_BUFFERS) error(cycle, $sformatf("holds %0d notice credits", snp_credits));
      end
      if (vrd_valid !== 1'b1) return;
      v = verdict_t'(vrd_flit);

      // Release first, so that a completion in the same cycle does not count as before it
      if (v.rel_valid === 1'b1) take_release(cycle, v);
      if (v.ans_valid === 1'b1) take_answer(cycle, v);
      if (v.trk_valid === 1'b1) take_tracker(cycle, v);
      if (v.pnd_valid === 1'b1) take_pending(cycle, v);
    endfunction

    function void take_answer(int cycle, verdict_t v);
      sac_hn_request record;
      if (!live.exists(v.ans_txn)) begin
        error(cycle, $sformatf("answer for txn 0x%03h, which has no open request", v.ans_txn));
        return;
      end
      record = live[v.ans_txn];
      if (record.state != HN_SENT) begin
        error(cycle, $sformatf("second answer for txn 0x%03h", v.ans_txn));
        return;
      end
      if (v.ans_core !== record.req.core || v.ans_ctx !== record.req.ctx) begin
        error(cycle, $sformatf("answer for txn 0x%03h carries core %0d ctx 0x%04h, sent core %0d ctx 0x%04h",
                               v.ans_txn, v.ans_core, v.ans_ctx, record.req.core, record.req.ctx));
      end
      record.answered = cycle;
      record.outcome = v.ans_outcome;
      record.reason = v.ans_reason;
      answers[v.ans_outcome][v.ans_reason]++;
      answer_total++;
      case (v.ans_outcome)
        OUT_PUSH: set_state(record, HN_PUSHED, cycle);
        OUT_DEFER: begin
          if (record.race) begin
            error(cycle, $sformatf("rule 1 broken by the bench: txn 0x%03h deferred after a notice to its line", record.req.txn));
          end
          foreach (live[txn]) begin
            if (live[txn].req.core == record.req.core && live[txn].seq > record.seq && live[txn].stashed) begin
              error(cycle, $sformatf("core %0d: txn 0x%03h deferred after the later txn 0x%03h left as a stash",
                                     record.req.core, record.req.txn, txn));
            end
          end
          set_state(record, HN_DEFERRED, cycle);
        end
        default: set_state(record, HN_DONE, cycle);
      endcase
    endfunction

    // A stash snoop seen at the mesh stop, pushed or drained
    function void note_stash(int cycle, int txn, int core);
      sac_hn_request record;
      if (in_reset || !live.exists(txn)) return;
      record = live[txn];
      if (record.stashed) error(cycle, $sformatf("second stash snoop for txn 0x%03h", txn));
      record.stashed = 1;
      record.stash_cycle = cycle;
      foreach (live[other]) begin
        if (live[other].req.core == core && live[other].seq < record.seq && live[other].state == HN_DEFERRED &&
            !live[other].stashed) begin
          error(cycle, $sformatf("core %0d: stash of txn 0x%03h ahead of the deferred txn 0x%03h", core, txn, other));
        end
      end
    endfunction

    function void take_tracker(int cycle, verdict_t v);
      sac_hn_request record;
      if (!live.exists(v.trk_txn)) begin
        error(cycle, $sformatf("tracker completion for txn 0x%03h, which has no open stash", v.trk_txn));
        return;
      end
      record = live[v.trk_txn];
      if (!(record.state == HN_PUSHED || (record.state == HN_DEFERRED && record.stashed))) begin
        error(cycle, $sformatf("tracker completion for txn 0x%03h in state %0d", v.trk_txn, record.state));
        return;
      end
      if (v.trk_buffer !== record.req.buffer) begin
        error(cycle, $sformatf("tracker completion for txn 0x%03h carries buf 0x%03h, sent 0x%03h",
                               v.trk_txn, v.trk_buffer, record.req.buffer));
      end
      record.llc = v.trk_llc;
      set_state(record, HN_DONE, cycle);
    endfunction

    function void take_pending(int cycle, verdict_t v);
      sac_hn_request record;
      if (!live.exists(v.pnd_txn) || live[v.pnd_txn].state != HN_DEFERRED || live[v.pnd_txn].stashed) begin
        error(cycle, $sformatf("pending-queue completion for txn 0x%03h, which has no open deferral", v.pnd_txn));
        return;
      end
      record = live[v.pnd_txn];
      if (v.pnd_buffer !== record.req.buffer) begin
        error(cycle, $sformatf("pending-queue completion for txn 0x%03h carries buf 0x%03h, sent 0x%03h",
                               v.pnd_txn, v.pnd_buffer, record.req.buffer));
      end
      record.aged = 1;
      record.llc = 1;
      set_state(record, HN_DONE, cycle);
    endfunction

    function void take_release(int cycle, verdict_t v);
      sac_hn_notice item;
      if (notices.size() == 0) begin
        error(cycle, $sformatf("release of notice 0x%03h with none held", v.rel_id));
        return;
      end
      item = notices.pop_front();
      if (v.rel_id !== item.flit.snp_id) begin
        error(cycle, $sformatf("release of notice 0x%03h, oldest held is 0x%03h", v.rel_id, item.flit.snp_id));
      end
      item.released = cycle;

      // Every older request to the line is answered, and every stash to it completed in an earlier cycle
      foreach (live[txn]) begin
        if (live[txn].req.addr == item.flit.addr &&
            ((live[txn].state == HN_SENT && live[txn].sent <= item.sent) || live[txn].state == HN_PUSHED ||
             (live[txn].state == HN_DEFERRED && live[txn].stashed))) begin
          error(cycle, $sformatf("notice 0x%03h released while txn 0x%03h to its line is open in state %0d",
                                 item.flit.snp_id, txn, live[txn].state));
        end
      end
    endfunction

    function int open_items();
      return live.size() + outbox.size() + notice_outbox.size() + notices.size();
    endfunction

    function string open_text();
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (live[txn]) begin
        if (shown < 6) begin
          text = {text, $sformatf(" txn 0x%03h core %0d state %0d sent %0d;", txn, live[txn].req.core,
                                  live[txn].state, live[txn].sent)};
        end
        shown++;
      end
      if (notices.size() > 0) text = {text, $sformatf(" %0d notices held;", notices.size())};
      if (outbox.size() > 0) text = {text, $sformatf(" %0d requests unsent;", outbox.size())};
      return text;
    endfunction

  endclass

endpackage
