// Mesh-stop model

package sac_ms_pkg;

  import sac_ref_pkg::*;
  import sac_bench_pkg::*;

  localparam int MESH_BUFFERS = 8;

  class sac_ms_model;

    sac_random rng;
    string errors[$];

    // reset and credits
    bit in_reset;
    int reset_end;
    int grant_left;
    int owed;
    int block_credits;
    int credit_due[$];
    bit hold_credits;
    int held_credits;
    int credit_delay_max;

    // responses, ordered by the cycle they are due, and the reset count when each was scheduled
    response_t rsp_flit[$];
    int rsp_due[$];
    int rsp_epoch[$];
    int epoch;
    int stale_sent;
    int stale_last;
    bit hold_responses;
    response_t held_flit[$];
    int round_trip_min;
    int round_trip_max;
    int decline_permille;
    int decision[longint];
    bit keep_stale;
    int junk_permille;
    response_t last_sent;
    bit have_last;
    int last_cycle;
    bit tag_open[64];

    // fill reports
    fill_t fill_queue[$];
    int fill_at[$];
    int fill_permille;
    int fill_cores[$];
    int fill_level_max;
    int fill_sent;

    // stash snoops seen
    stash_t stash_log[$];
    int stash_cycle[$];
    int stash_total;

    function new(sac_random rng);
      this.rng = rng;
      round_trip_min = TRACKER_DEPTH - 3;
      round_trip_max = TRACKER_DEPTH - 3;
      decline_permille = 0;
      credit_delay_max = 2;
      hold_credits = 0;
      hold_responses = 0;
      keep_stale = 0;
      junk_permille = 0;
      fill_permille = 0;
      fill_level_max = 31;
      fill_sent = -1;
      stash_total = 0;
      epoch = 0;
      stale_sent = 0;
      stale_last = -1;
      have_last = 0;
      last_cycle = 0;
      last_sent = '0;
      reset();
    endfunction

    function void error(int cycle, string text);
      errors.push_back($sformatf("mesh stop, cycle %0d: %s", cycle, text));
    endfunction

    // Stale responses from before the reset can still arrive when keep_stale is set
    function void reset();
      in_reset = 1;
      epoch++;
      grant_left = 0;
      owed = 0;
      block_credits = 0;
      credit_due.delete();
      held_credits = 0;
      held_flit.delete();
      fill_queue.delete();
      fill_at.delete();
      for (int t = 0; t < 64; t++) tag_open[t] = 0;
      if (!keep_stale) begin
        rsp_flit.delete();
        rsp_due.delete();
        rsp_epoch.delete();
      end
    endfunction

    function void leave_reset(int cycle);
      in_reset = 0;
      reset_end = cycle;
      grant_left = MESH_BUFFERS;
    endfunction

    // A report goes out in order, and not before its cycle send_at
    function void report_fill(int core, int level, int send_at = 0);
      fill_t report;
      report.reserved = 0;
      report.core = core;
      report.level = level;
      fill_queue.push_back(report);
      fill_at.push_back(send_at);
    endfunction

    function void decide(longint addr, bit accept);
      decision[addr] = accept;
    endfunction

    function void schedule(response_t flit, int due);
      int at;
      at = rsp_due.size();
      while (at > 0 && rsp_due[at - 1] > due) at--;
      rsp_due.insert(at, due);
      rsp_flit.insert(at, flit);
      rsp_epoch.insert(at, epoch);
    endfunction

    function void release_responses(int cycle);
      hold_responses = 0;
      while (held_flit.size() > 0) schedule(held_flit.pop_front(), cycle + 1);
    endfunction

    function void release_credits();
      hold_credits = 0;
      owed += held_credits;
      held_credits = 0;
    endfunction

    function int pending();
      return rsp_flit.size() + held_flit.size();
    endfunction

    function void drive(int cycle, output logic stash_credit, output logic rsp_valid,
                        output logic [63:0] rsp_flit_out, output logic fill_valid,
                        output logic [31:0] fill_flit_out);
      response_t flit;
      fill_t report;
      stash_credit = 0;
      rsp_valid = 0;
      rsp_flit_out = '0;
      fill_valid = 0;
      fill_flit_out = '0;

      // Return credits, the first grant 16 cycles after the own reset
      if (!in_reset) begin
        if (grant_left > 0 && cycle >= reset_end + CREDIT_WAIT) begin
          owed += grant_left;
          grant_left = 0;
        end
        while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          if (hold_credits) held_credits++;
          else owed++;
        end
        if (owed > 0) begin
          owed--;
          block_credits++;
          stash_credit = 1;
        end
      end

      // Send the oldest response that is due
      if (rsp_due.size() > 0 && rsp_due[0] <= cycle) begin
        void'(rsp_due.pop_front());
        flit = rsp_flit.pop_front();
        if (rsp_epoch.pop_front() != epoch) begin
          stale_sent++;
          stale_last = cycle;
        end
        rsp_valid = 1;
        rsp_flit_out = flit;
        tag_open[flit.tag] = 0;
        last_sent = flit;
        last_cycle = cycle;
        have_last = 1;
      end else if (!in_reset && junk_permille > 0 && rng.chance(junk_permille)) begin
        // Repeat a response within three cycles, before its entry can be taken again, or send one that matches nothing
        if (have_last && cycle <= last_cycle + 3) begin
          flit = last_sent;
        end else begin
          flit.reserved = 0;
          flit.tag = rng.below(64);
          flit.accept = rng.below(2);
          flit.core = rng.below(128);
          flit.addr = {rng.next(), 14'(rng.below(16384))};
        end
        have_last = 0;
        rsp_valid = 1;
        rsp_flit_out = flit;
      end

      // Report fill levels
      if (!in_reset) begin
        if (fill_queue.size() == 0 && fill_permille > 0 && fill_cores.size() > 0 && rng.chance(fill_permille)) begin
          report_fill(fill_cores[rng.below(fill_cores.size())], rng.range(0, fill_level_max));
        end
        if (fill_queue.size() > 0 && fill_at[0] <= cycle) begin
          void'(fill_at.pop_front());
          report = fill_queue.pop_front();
          fill_sent = cycle;
          fill_valid = 1;
          fill_flit_out = report;
        end
      end
    endfunction

    function void observe(int cycle, logic stash_valid, logic [95:0] stash_flit_in);
      stash_t stash;
      response_t flit;
      int round_trip;
      if (stash_valid !== 1'b1) return;
      stash = stash_t'(stash_flit_in);
      if (in_reset) begin
        error(cycle, "stash snoop while the mesh stop is in reset");
        return;
      end
      if (block_credits == 0) error(cycle, $sformatf("stash snoop for txn 0x%03h without a mesh credit", stash.txn));
      else block_credits--;
      if (tag_open[stash.tag]) error(cycle, $sformatf("stash snoop reuses tag %0d before its response", stash.tag));
      tag_open[stash.tag] = 1;
      stash_log.push_back(stash);
      stash_cycle.push_back(cycle);
      stash_total++;

      credit_due.push_back(cycle + rng.range(1, credit_delay_max));

      flit.reserved = 0;
      flit.tag = stash.tag;
      flit.core = stash.core;
      flit.addr = stash.addr;
      if (decision.exists(stash.addr)) flit.accept = decision[stash.addr];
      else flit.accept = !rng.chance(decline_permille);
      round_trip = rng.range(round_trip_min, round_trip_max);
      if (hold_responses) held_flit.push_back(flit);
      else schedule(flit, cycle + round_trip);
    endfunction

  endclass

endpackage
