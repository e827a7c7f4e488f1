// SAC shared types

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

endpackage
