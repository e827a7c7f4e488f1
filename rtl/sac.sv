// Stash admission controller

module sac
  import sac_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic hn_req_valid,
  input  logic [REQ_W-1:0] hn_req_flit,
  output logic hn_req_credit,
  input  logic hn_snp_valid,
  input  logic [SNP_W-1:0] hn_snp_flit,
  output logic hn_snp_credit,
  output logic hn_vrd_valid,
  output logic [VRD_W-1:0] hn_vrd_flit,

  output logic ms_stash_valid,
  output logic [STASH_W-1:0] ms_stash_flit,
  input  logic ms_stash_credit,
  input  logic ms_rsp_valid,
  input  logic [RSP_W-1:0] ms_rsp_flit,
  input  logic ms_fill_valid,
  input  logic [FILL_W-1:0] ms_fill_flit,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic rst_n_sync;
  logic presetn_sync;

  sac_reset_sync u_rst_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rst_n_sync)
  );

  sac_reset_sync u_prst_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .scan_mode(scan_mode),
    .rst_n_out(presetn_sync)
  );

  // Registers
  sac_cfg_t cfg;
  logic cfg_ready;
  logic [COUNTERS-1:0] count_inc;

  sac_apb_regs u_apb_regs (
    .pclk(pclk),
    .presetn_sync(presetn_sync),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .scan_en(scan_en),
    .cfg(cfg),
    .cfg_ready(cfg_ready),
    .count_inc(count_inc)
  );

  // Ingress
  logic issue;
  sac_request_t head_request;
  logic [ADDR_W-1:0] notice_addr;
  logic [TRACKER_DEPTH-1:0] tracker_hits;
  logic release_valid;
  logic [SNPID_W-1:0] release_snp_id;

  logic l_valid;
  logic [ADDR_W-1:0] l_addr;
  logic p_valid;
  logic [ADDR_W-1:0] p_addr;
  logic a_valid;
  logic [ADDR_W-1:0] a_addr;

  sac_ingress #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_ingress (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .cfg_ready(cfg_ready),
    .hn_req_valid(hn_req_valid),
    .hn_req_flit(hn_req_flit),
    .hn_req_credit(hn_req_credit),
    .hn_snp_valid(hn_snp_valid),
    .hn_snp_flit(hn_snp_flit),
    .hn_snp_credit(hn_snp_credit),
    .issue(issue),
    .head_request(head_request),
    .notice_addr(notice_addr),
    .tracker_hits(tracker_hits),
    .l_valid(l_valid),
    .l_addr(l_addr),
    .p_valid(p_valid),
    .p_addr(p_addr),
    .a_valid(a_valid),
    .a_addr(a_addr),
    .release_valid(release_valid),
    .release_snp_id(release_snp_id)
  );

  // Occupancy table
  logic [LEVEL_W-1:0] read_fill;
  logic read_held;
  logic [TOKEN_W-1:0] read_tokens;
  logic stash_p;
  logic [CORE_W-1:0] stash_p_core;
  logic [CORES-1:0] release_bits;

  sac_occupancy u_occupancy (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .cfg(cfg),
    .ms_fill_valid(ms_fill_valid),
    .ms_fill_flit(ms_fill_flit),
    .read_core(head_request.record.core),
    .read_fill(read_fill),
    .read_held(read_held),
    .read_tokens(read_tokens),
    .debit_valid(stash_p),
    .debit_core(stash_p_core),
    .release_bits(release_bits)
  );

  // Policy
  logic [BANKS-1:0][3:0] read_count;
  logic trk_ok;
  logic quiet_over;
  logic credit_ok;
  logic drain_go;
  logic drain_forced;
  logic l_push;
  logic drain_p;
  logic [CORE_W-1:0] drain_p_core;
  logic drain_a;
  logic [CORE_W-1:0] drain_a_core;
  logic take;
  logic p_defer;
  logic [CORE_W-1:0] p_core;
  sac_record_t p_record;
  logic [1:0] a_outcome;
  logic [2:0] a_reason;
  logic [TXN_W-1:0] a_txn;
  logic [CORE_W-1:0] a_core;
  logic [15:0] a_ctx;

  sac_policy u_policy (
    .clk(clk),
    .rst_n(rst_n_sync),
    .cfg(cfg),
    .issue(issue),
    .head_request(head_request),
    .read_fill(read_fill),
    .read_held(read_held),
    .read_tokens(read_tokens),
    .read_count(read_count),
    .trk_ok(trk_ok),
    .credit_ok(credit_ok),
    .drain_go(drain_go),
    .drain_forced(drain_forced),
    .drain_p(drain_p),
    .drain_p_core(drain_p_core),
    .drain_a(drain_a),
    .drain_a_core(drain_a_core),
    .take(take),
    .l_push(l_push),
    .l_valid(l_valid),
    .l_addr(l_addr),
    .p_valid(p_valid),
    .p_addr(p_addr),
    .a_valid(a_valid),
    .a_addr(a_addr),
    .p_defer(p_defer),
    .p_core(p_core),
    .p_record(p_record),
    .stash_p(stash_p),
    .stash_p_core(stash_p_core),
    .a_outcome(a_outcome),
    .a_reason(a_reason),
    .a_txn(a_txn),
    .a_core(a_core),
    .a_ctx(a_ctx)
  );

  // Pending-queue banks
  logic age_tick;
  logic [BANKS-1:0] aged_any;
  logic [BANKS-1:0] drain_any;
  logic [BANKS-1:0][CORES_PER_BANK-1:0] candidate;
  logic [BANKS-1:0][4:0] candidate_index;
  logic [BANKS-1:0][CORES_PER_BANK-1:0] drained_mask;
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0] pop;
  sac_record_t [BANKS-1:0] bank_record;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [CORES_PER_BANK-1:0] bank_release;

    for (genvar i = 0; i < CORES_PER_BANK; i++) begin : g_release
      assign bank_release[i] = release_bits[i * BANKS + b];
    end

    sac_pending_bank #(
      .BANK(b)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n_sync),
      .scan_en(scan_en),
      .age_limit(cfg.age_limit),
      .age_tick(age_tick),
      .l_index(head_request.record.core[CORE_W-1:2]),
      .l_count(read_count[b]),
      .p_defer(p_defer),
      .p_core(p_core),
      .p_record(p_record),
      .release_bits(bank_release),
      .drained_mask(drained_mask[b]),
      .aged_any(aged_any[b]),
      .drain_any(drain_any[b]),
      .candidate(candidate[b]),
      .candidate_index(candidate_index[b]),
      .read_select(read_select[b]),
      .read_enable(read_enable[b]),
      .pop(pop[b]),
      .read_record(bank_record[b])
    );
  end

  // Drain arbiter
  logic aged_p;
  sac_record_t read_record;

  sac_drain_arbiter u_drain_arbiter (
    .clk(clk),
    .rst_n(rst_n_sync),
    .drain_wait(cfg.drain_wait),
    .age_tick(age_tick),
    .aged_any(aged_any),
    .drain_any(drain_any),
    .candidate(candidate),
    .candidate_index(candidate_index),
    .bank_record(bank_record),
    .l_push(l_push),
    .trk_ok(trk_ok),
    .quiet_over(quiet_over),
    .credit_ok(credit_ok),
    .read_select(read_select),
    .read_enable(read_enable),
    .pop(pop),
    .drained_mask(drained_mask),
    .drain_go(drain_go),
    .drain_forced(drain_forced),
    .drain_p(drain_p),
    .drain_p_core(drain_p_core),
    .drain_a(drain_a),
    .drain_a_core(drain_a_core),
    .aged_p(aged_p),
    .read_record(read_record)
  );

  // Tracker
  logic [TAG_W-1:0] alloc_tag;
  logic done_valid;
  logic done_llc;
  logic [TXN_W-1:0] done_txn;
  logic [BUF_W-1:0] done_buf_id;

  sac_tracker #(
    .TRACKER_DEPTH(TRACKER_DEPTH)
  ) u_tracker (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .quiet(cfg.quiet),
    .ms_rsp_valid(ms_rsp_valid),
    .ms_rsp_flit(ms_rsp_flit),
    .take(take),
    .trk_ok(trk_ok),
    .quiet_over(quiet_over),
    .stash_p(stash_p),
    .drain_p(drain_p),
    .p_record(p_record),
    .drain_record(read_record),
    .alloc_tag(alloc_tag),
    .notice_addr(notice_addr),
    .notice_hits(tracker_hits),
    .done_valid(done_valid),
    .done_llc(done_llc),
    .done_txn(done_txn),
    .done_buf_id(done_buf_id)
  );

  // Stash-snoop output
  sac_mesh_out u_mesh_out (
    .clk(clk),
    .rst_n(rst_n_sync),
    .ms_stash_credit(ms_stash_credit),
    .take(take),
    .credit_ok(credit_ok),
    .stash_p(stash_p),
    .drain_p(drain_p),
    .p_record(p_record),
    .drain_record(read_record),
    .alloc_tag(alloc_tag),
    .ms_stash_valid(ms_stash_valid),
    .ms_stash_flit(ms_stash_flit)
  );

  // Verdict
  sac_verdict u_verdict (
    .clk(clk),
    .rst_n(rst_n_sync),
    .a_valid(a_valid),
    .a_outcome(a_outcome),
    .a_reason(a_reason),
    .a_txn(a_txn),
    .a_core(a_core),
    .a_ctx(a_ctx),
    .done_valid(done_valid),
    .done_llc(done_llc),
    .done_txn(done_txn),
    .done_buf_id(done_buf_id),
    .aged_p(aged_p),
    .aged_record(read_record),
    .release_valid(release_valid),
    .release_snp_id(release_snp_id),
    .drain_a(drain_a),
    .hn_vrd_valid(hn_vrd_valid),
    .hn_vrd_flit(hn_vrd_flit),
    .count_inc(count_inc)
  );

endmodule
