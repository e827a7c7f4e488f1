// SAC policy stage

module sac_policy
  import sac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  sac_cfg_t cfg,

  input  logic issue,
  input  sac_request_t head_request,
  input  logic [LEVEL_W-1:0] read_fill,
  input  logic read_held,
  input  logic [TOKEN_W-1:0] read_tokens,
  input  logic [BANKS-1:0][3:0] read_count,

  input  logic trk_ok,
  input  logic credit_ok,
  input  logic drain_go,
  input  logic drain_forced,
  input  logic drain_p,
  input  logic [CORE_W-1:0] drain_p_core,
  input  logic drain_a,
  input  logic [CORE_W-1:0] drain_a_core,

  output logic take,
  output logic l_push,

  output logic l_valid,
  output logic [ADDR_W-1:0] l_addr,
  output logic p_valid,
  output logic [ADDR_W-1:0] p_addr,
  output logic a_valid,
  output logic [ADDR_W-1:0] a_addr,

  output logic p_defer,
  output logic [CORE_W-1:0] p_core,
  output sac_record_t p_record,
  output logic stash_p,
  output logic [CORE_W-1:0] stash_p_core,

  output logic [1:0] a_outcome,
  output logic [2:0] a_reason,
  output logic [TXN_W-1:0] a_txn,
  output logic [CORE_W-1:0] a_core,
  output logic [15:0] a_ctx
);

  // Stage L register
  sac_request_t l_request;
  logic [LEVEL_W-1:0] l_fill;
  logic l_held;
  logic [TOKEN_W-1:0] l_tokens;
  logic [3:0] l_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l_valid <= 1'b0;
    end else begin
      l_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    l_request <= head_request;
    l_fill <= read_fill;
    l_held <= read_held;
    l_tokens <= read_tokens;
    l_count <= read_count[head_request.record.core[1:0]];
  end

  assign l_addr = l_request.record.addr;

  // Select the class thresholds
  logic [CORE_W-1:0] core;
  logic [QOS_W-1:0] qos;
  logic over_redirect;
  logic over_defer;
  logic over_push;

  assign core = l_request.record.core;
  assign qos = l_request.record.qos;
  assign over_redirect = l_fill >= cfg.thr_redirect[qos];
  assign over_defer = l_fill >= cfg.thr_defer[qos];
  assign over_push = l_fill >= cfg.thr_push[qos];

  // Correct tokens for stashes in P and A
  logic p_push;
  logic a_push;
  logic a_defer;
  logic stash_in_p;
  logic stash_in_a;
  logic no_tokens;

  assign stash_in_p = (p_push && p_core == core) || (drain_p && drain_p_core == core);
  assign stash_in_a = (a_push && a_core == core) || (drain_a && drain_a_core == core);

  always_comb begin
    case (l_tokens)
      8'd0: no_tokens = 1'b1;
      8'd1: no_tokens = stash_in_p || stash_in_a;
      8'd2: no_tokens = stash_in_p && stash_in_a;
      default: no_tokens = 1'b0;
    endcase
  end

  // Correct the pending count for deferrals in P and A
  logic defer_in_p;
  logic defer_in_a;
  logic [4:0] count;
  logic queue_order;
  logic queue_full;

  assign defer_in_p = p_defer && p_core == core;
  assign defer_in_a = a_defer && a_core == core;
  assign count = 5'(l_count) + 5'(defer_in_p) + 5'(defer_in_a);
  assign queue_order = count != '0 && count < 5'(QUEUE_DEPTH);
  assign queue_full = count >= 5'(QUEUE_DEPTH);

  // Decide the outcome
  logic would_push;
  logic push;
  logic [1:0] outcome;
  logic [2:0] reason;

  always_comb begin
    would_push = 1'b0;
    if (over_redirect) begin
      outcome = OUT_DECLINE;
      reason = WHY_FILL;
    end else if (over_defer) begin
      outcome = OUT_REDIRECT;
      reason = WHY_FILL;
    end else if (queue_order) begin
      outcome = OUT_DEFER;
      reason = WHY_ORDER;
    end else if (queue_full) begin
      outcome = OUT_REDIRECT;
      reason = WHY_QUEUE_FULL;
    end else if (l_held || over_push) begin
      outcome = OUT_DEFER;
      reason = WHY_FILL;
    end else if (no_tokens) begin
      outcome = OUT_DEFER;
      reason = WHY_TOKEN;
    end else if (!trk_ok) begin
      outcome = OUT_DEFER;
      reason = WHY_TRACKER;
    end else if (!credit_ok) begin
      outcome = OUT_DEFER;
      reason = WHY_CREDIT;
    end else begin
      would_push = 1'b1;
      outcome = OUT_PUSH;
      reason = WHY_NONE;
    end
    if (would_push && drain_forced) begin
      outcome = OUT_REDIRECT;
      reason = WHY_DRAIN;
    end
  end

  // Give the slot to a forced drain, else to the push, and to a drain when no request pushes
  assign l_push = l_valid && would_push;
  assign push = l_push && !drain_forced;
  assign take = push || drain_go;

  // Stage P register
  sac_request_t p_request;
  logic [1:0] p_outcome;
  logic [2:0] p_reason;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_push <= 1'b0;
      p_defer <= 1'b0;
    end else begin
      p_valid <= l_valid;
      p_push <= push;
      p_defer <= l_valid && outcome == OUT_DEFER;
    end
  end

  always_ff @(posedge clk) begin
    p_request <= l_request;
    p_outcome <= outcome;
    p_reason <= reason;
  end

  assign p_addr = p_request.record.addr;
  assign p_core = p_request.record.core;
  assign p_record = p_request.record;
  assign stash_p = p_push || drain_p;
  assign stash_p_core = drain_p ? drain_p_core : p_core;

  // Redirect class 3 where its fill declines the other classes
  logic p_class3_decline;

  assign p_class3_decline = p_outcome == OUT_DECLINE && p_request.record.qos == 2'd3;

  // Stage A register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_push <= 1'b0;
      a_defer <= 1'b0;
    end else begin
      a_valid <= p_valid;
      a_push <= p_push;
      a_defer <= p_defer;
    end
  end

  always_ff @(posedge clk) begin
    a_addr <= p_request.record.addr;
    a_core <= p_request.record.core;
    a_txn <= p_request.record.txn;
    a_ctx <= p_request.ctx;
    a_outcome <= p_class3_decline ? OUT_REDIRECT : p_outcome;
    a_reason <= p_reason;
  end

endmodule
