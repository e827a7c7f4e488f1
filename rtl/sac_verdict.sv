// SAC verdict register

module sac_verdict
  import sac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic a_valid,
  input  logic [1:0] a_outcome,
  input  logic [2:0] a_reason,
  input  logic [TXN_W-1:0] a_txn,
  input  logic [CORE_W-1:0] a_core,
  input  logic [15:0] a_ctx,

  input  logic done_valid,
  input  logic done_llc,
  input  logic [TXN_W-1:0] done_txn,
  input  logic [BUF_W-1:0] done_buf_id,

  input  logic aged_p,
  input  sac_record_t aged_record,

  input  logic release_valid,
  input  logic [SNPID_W-1:0] release_snp_id,

  input  logic drain_a,

  output logic hn_vrd_valid,
  output logic [VRD_W-1:0] hn_vrd_flit,
  output logic [COUNTERS-1:0] count_inc
);

  // Fill the four sections
  sac_verdict_t verdict;

  always_comb begin
    verdict = '0;
    if (a_valid) begin
      verdict.ans_valid = 1'b1;
      verdict.outcome = a_outcome;
      verdict.reason = a_reason;
      verdict.txn = a_txn;
      verdict.core = a_core;
      verdict.ctx = a_ctx;
    end
    if (done_valid) begin
      verdict.trk_valid = 1'b1;
      verdict.trk_llc = done_llc;
      verdict.trk_txn = done_txn;
      verdict.trk_buf_id = done_buf_id;
    end
    if (aged_p) begin
      verdict.pnd_valid = 1'b1;
      verdict.pnd_txn = aged_record.txn;
      verdict.pnd_buf_id = aged_record.buf_id;
    end
    if (release_valid) begin
      verdict.rel_valid = 1'b1;
      verdict.rel_snp_id = release_snp_id;
    end
  end

  // Register the verdict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hn_vrd_valid <= 1'b0;
    end else begin
      hn_vrd_valid <= a_valid || done_valid || aged_p || release_valid;
    end
  end

  // Reserved fields get no flop and are tied to 0, because synthesis keeps every register as written.
  localparam sac_verdict_t USED_BITS = '{reserved_top: '0, reserved_rel: '0, reserved_pnd: '0, reserved_trk: '0,
                                         default: '1};

  for (genvar i = 0; i < VRD_W; i++) begin : g_bit
    if (USED_BITS[i]) begin : g_used
      logic bit_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bit_q <= 1'b0;
        end else begin
          bit_q <= verdict[i];
        end
      end

      assign hn_vrd_flit[i] = bit_q;
    end else begin : g_reserved
      assign hn_vrd_flit[i] = 1'b0;
    end
  end

  sac_verdict_t verdict_q;

  assign verdict_q = hn_vrd_flit;

  // Strobe the outcome counters
  logic answer_push;
  logic answer_defer;
  logic answer_redirect;
  logic answer_decline;

  assign answer_push = verdict_q.ans_valid && verdict_q.outcome == OUT_PUSH;
  assign answer_defer = verdict_q.ans_valid && verdict_q.outcome == OUT_DEFER;
  assign answer_redirect = verdict_q.ans_valid && verdict_q.outcome == OUT_REDIRECT;
  assign answer_decline = verdict_q.ans_valid && verdict_q.outcome == OUT_DECLINE;

  always_comb begin
    count_inc = '0;
    count_inc[CNT_PUSH] = answer_push;
    count_inc[CNT_DEFER] = answer_defer;
    count_inc[CNT_REDIR] = answer_redirect;
    count_inc[CNT_DECL] = answer_decline;
    count_inc[CNT_DRAIN] = drain_a;
    count_inc[CNT_AGED] = verdict_q.pnd_valid;
    count_inc[CNT_DONE] = verdict_q.trk_valid && !verdict_q.trk_llc;
    count_inc[CNT_LLC] = verdict_q.trk_valid && verdict_q.trk_llc;
  end

endmodule
