// SAC types and constants

package sac_pkg;

  // Flit widths
  localparam int REQ_W = 144;
  localparam int SNP_W = 64;
  localparam int VRD_W = 144;
  localparam int STASH_W = 96;
  localparam int RSP_W = 64;
  localparam int FILL_W = 32;
  localparam int RECORD_W = 128;

  // Field widths
  localparam int ADDR_W = 46;
  localparam int TXN_W = 12;
  localparam int BUF_W = 10;
  localparam int CORE_W = 7;
  localparam int QOS_W = 2;
  localparam int SNPID_W = 12;
  localparam int TAG_W = 6;
  localparam int LEVEL_W = 6;
  localparam int TOKEN_W = 8;

  // Sizes
  localparam int CORES = 128;
  localparam int BANKS = 4;
  localparam int CORES_PER_BANK = 32;
  localparam int QUEUE_DEPTH = 8;
  localparam int REQ_FIFO_DEPTH = 8;
  localparam int SNP_FIFO_DEPTH = 4;
  localparam int MESH_CREDIT_MAX = 31;
  localparam int CREDIT_WAIT = 16;
  localparam int TOKEN_RESET = 16;

  // Outcomes
  localparam logic [1:0] OUT_PUSH = 2'd0;
  localparam logic [1:0] OUT_DEFER = 2'd1;
  localparam logic [1:0] OUT_REDIRECT = 2'd2;
  localparam logic [1:0] OUT_DECLINE = 2'd3;

  // Reason codes
  localparam logic [2:0] WHY_NONE = 3'd0;
  localparam logic [2:0] WHY_FILL = 3'd1;
  localparam logic [2:0] WHY_TOKEN = 3'd2;
  localparam logic [2:0] WHY_ORDER = 3'd3;
  localparam logic [2:0] WHY_TRACKER = 3'd4;
  localparam logic [2:0] WHY_CREDIT = 3'd5;
  localparam logic [2:0] WHY_DRAIN = 3'd6;
  localparam logic [2:0] WHY_QUEUE_FULL = 3'd7;

  // Core-side copy of the APB configuration
  // The refill fields are derived from token_add, token_max and token_period when TOKEN is written, so that the
  // refill logic of every core starts at a register.
  typedef struct packed {
    logic [3:0][LEVEL_W-1:0] thr_push;
    logic [3:0][LEVEL_W-1:0] thr_defer;
    logic [3:0][LEVEL_W-1:0] thr_redirect;
    logic [LEVEL_W-1:0] hold_high;
    logic [LEVEL_W-1:0] hold_low;
    logic [7:0] token_add;
    logic [7:0] token_max;
    logic [15:0] token_period;
    logic [7:0] age_limit;
    logic [7:0] drain_wait;
    logic [15:0] quiet;
    logic refill_on;
    logic [15:0] refill_last;
    logic refill_always_max;
    logic [TOKEN_W-1:0] refill_limit;
  } sac_cfg_t;

  // Outcome counters, in the order of their registers
  localparam int COUNTERS = 8;
  localparam int CNT_PUSH = 0;
  localparam int CNT_DEFER = 1;
  localparam int CNT_REDIR = 2;
  localparam int CNT_DECL = 3;
  localparam int CNT_DRAIN = 4;
  localparam int CNT_AGED = 5;
  localparam int CNT_DONE = 6;
  localparam int CNT_LLC = 7;

  // Request record, the part of a request that the pending queue stores
  typedef struct packed {
    logic [35:0] user;
    logic [11:0] attr;
    logic [2:0] opcode;
    logic [QOS_W-1:0] qos;
    logic [CORE_W-1:0] core;
    logic [BUF_W-1:0] buf_id;
    logic [TXN_W-1:0] txn;
    logic [ADDR_W-1:0] addr;
  } sac_record_t;

  // Request flit
  typedef struct packed {
    logic [15:0] ctx;
    sac_record_t record;
  } sac_request_t;

  // Snoop notice flit
  typedef struct packed {
    logic [2:0] reserved;
    logic [2:0] snp_type;
    logic [SNPID_W-1:0] snp_id;
    logic [ADDR_W-1:0] addr;
  } sac_notice_t;

  // Snoop response flit
  typedef struct packed {
    logic [3:0] reserved;
    logic [TAG_W-1:0] tag;
    logic accept;
    logic [CORE_W-1:0] core;
    logic [ADDR_W-1:0] addr;
  } sac_response_t;

  // Fill report flit
  typedef struct packed {
    logic [18:0] reserved;
    logic [LEVEL_W-1:0] level;
    logic [CORE_W-1:0] core;
  } sac_fill_t;

  // Stash snoop flit
  typedef struct packed {
    logic [11:0] attr;
    logic [2:0] opcode;
    logic [TAG_W-1:0] tag;
    logic [BUF_W-1:0] buf_id;
    logic [TXN_W-1:0] txn;
    logic [CORE_W-1:0] core;
    logic [ADDR_W-1:0] addr;
  } sac_stash_t;

  // Verdict flit
  typedef struct packed {
    logic [18:0] reserved_top;
    logic [SNPID_W-1:0] rel_snp_id;
    logic rel_valid;
    logic [8:0] reserved_rel;
    logic [BUF_W-1:0] pnd_buf_id;
    logic [TXN_W-1:0] pnd_txn;
    logic pnd_valid;
    logic [7:0] reserved_pnd;
    logic [BUF_W-1:0] trk_buf_id;
    logic [TXN_W-1:0] trk_txn;
    logic trk_llc;
    logic trk_valid;
    logic [6:0] reserved_trk;
    logic [15:0] ctx;
    logic [CORE_W-1:0] core;
    logic [TXN_W-1:0] txn;
    logic [2:0] reason;
    logic [1:0] outcome;
    logic ans_valid;
  } sac_verdict_t;

  // Lowest set bit as a one-hot vector
  // The prefix OR is built in doubling steps so that it stays log-depth.
  function automatic logic [63:0] lowest_one(input logic [63:0] bits);
    logic [63:0] prefix;
    prefix = bits;
    prefix = prefix | (prefix << 1);
    prefix = prefix | (prefix << 2);
    prefix = prefix | (prefix << 4);
    prefix = prefix | (prefix << 8);
    prefix = prefix | (prefix << 16);
    prefix = prefix | (prefix << 32);
    return bits & ~(prefix << 1);
  endfunction

  // Positions above the lowest set bit
  function automatic logic [63:0] above_lowest(input logic [63:0] bits);
    logic [63:0] prefix;
    prefix = bits;
    prefix = prefix | (prefix << 1);
    prefix = prefix | (prefix << 2);
    prefix = prefix | (prefix << 4);
    prefix = prefix | (prefix << 8);
    prefix = prefix | (prefix << 16);
    prefix = prefix | (prefix << 32);
    return prefix << 1;
  endfunction

  // Index of a one-hot vector
  function automatic logic [5:0] onehot_index(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

endpackage
