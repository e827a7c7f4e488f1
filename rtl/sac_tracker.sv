// SAC in-flight tracker

module sac_tracker
  import sac_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] quiet,

  input  logic ms_rsp_valid,
  input  logic [RSP_W-1:0] ms_rsp_flit,

  input  logic take,
  output logic trk_ok,
  output logic quiet_over,

  input  logic stash_p,
  input  logic drain_p,
  input  sac_record_t p_record,
  input  sac_record_t drain_record,
  output logic [TAG_W-1:0] alloc_tag,

  input  logic [ADDR_W-1:0] notice_addr,
  output logic [TRACKER_DEPTH-1:0] notice_hits,

  output logic done_valid,
  output logic done_llc,
  output logic [TXN_W-1:0] done_txn,
  output logic [BUF_W-1:0] done_buf_id
);

  localparam int AVAIL_W = $clog2(TRACKER_DEPTH + 1);

  // Count the quiet time after reset
  logic [15:0] quiet_count;

  assign quiet_over = quiet_count >= quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (quiet_count != 16'hFFFF) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // Register the response, with copies of its tag and address for the match
  // The match decides trk_ok in the same cycle, so each group of eight entries compares its own copy of the
  // tag and address, which keeps their fan-out low.
  localparam int MATCH_GROUP = 8;
  localparam int MATCH_COPIES = (TRACKER_DEPTH + MATCH_GROUP - 1) / MATCH_GROUP;

  logic rsp_valid;
  sac_response_t rsp;
  sac_response_t rsp_in;
  logic [MATCH_COPIES-1:0][TAG_W-1:0] match_tag;
  logic [MATCH_COPIES-1:0][ADDR_W-1:0] match_addr;

  assign rsp_in = ms_rsp_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= ms_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp <= rsp_in;
    match_tag <= {MATCH_COPIES{rsp_in.tag}};
    match_addr <= {MATCH_COPIES{rsp_in.addr}};
  end

  // Entry state
  logic [TRACKER_DEPTH-1:0] valid;
  logic [TRACKER_DEPTH-1:0][ADDR_W-1:0] entry_addr;
  logic [TRACKER_DEPTH-1:0][TXN_W-1:0] entry_txn;
  logic [TRACKER_DEPTH-1:0][BUF_W-1:0] entry_buf_id;

  // Match the response with every entry in parallel
  logic [TRACKER_DEPTH-1:0] match_select;
  logic [TRACKER_DEPTH-1:0] entry_match;
  logic [TRACKER_DEPTH-1:0] entry_done;

  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_match
    assign match_select[i] = match_tag[i / MATCH_GROUP] == i;
    assign entry_match[i] = match_select[i] && valid[i] && entry_addr[i] == match_addr[i / MATCH_GROUP];
    assign entry_done[i] = rsp_valid && entry_match[i];
  end

  assign done_valid = rsp_valid && |entry_match;

  // Look up the completed entry by tag
  logic [TRACKER_DEPTH-1:0] tag_select;
  logic [TXN_W-1:0] tag_txn;
  logic [BUF_W-1:0] tag_buf_id;

  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_tag_select
    assign tag_select[i] = rsp.tag == i;
  end

  always_comb begin
    tag_txn = '0;
    tag_buf_id = '0;
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      if (tag_select[i]) begin
        tag_txn = tag_txn | entry_txn[i];
        tag_buf_id = tag_buf_id | entry_buf_id[i];
      end
    end
  end

  assign done_llc = !rsp.accept;
  assign done_txn = tag_txn;
  assign done_buf_id = tag_buf_id;

  // Count entries free after reservations
  // An entry that a response frees in this cycle is forwarded to the decision of this cycle.
  logic [AVAIL_W-1:0] avail;
  logic [AVAIL_W-1:0] avail_up;
  logic [AVAIL_W-1:0] avail_down;
  logic [AVAIL_W-1:0] avail_next;
  logic avail_any;

  assign trk_ok = quiet_over && (avail_any || done_valid);

  // Prepare both steps so that the late take only selects
  assign avail_up = avail + 1'b1;
  assign avail_down = avail - 1'b1;

  always_comb begin
    if (done_valid == take) begin
      avail_next = avail;
    end else if (done_valid) begin
      avail_next = avail_up;
    end else begin
      avail_next = avail_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail <= AVAIL_W'(TRACKER_DEPTH);
    end else begin
      avail <= avail_next;
    end
  end

  // Flag a free entry for the next cycle
  // The late take only selects between the flags of both counts.
  logic avail_any_taken;
  logic avail_any_kept;

  assign avail_any_taken = done_valid ? avail_any : avail_down != '0;
  assign avail_any_kept = done_valid ? avail_up != '0 : avail_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_any <= 1'b1;
    end else begin
      avail_any <= take ? avail_any_taken : avail_any_kept;
    end
  end

  // Allocate the lowest free entry
  logic [TRACKER_DEPTH-1:0] free_first;
  logic [5:0] free_position;
  sac_record_t alloc_record;

  assign free_first = TRACKER_DEPTH'(lowest_one(64'(~valid)));
  assign free_position = onehot_index(64'(free_first));
  assign alloc_tag = TAG_W'(free_position);
  assign alloc_record = drain_p ? drain_record : p_record;

  // Set on allocation, clear on completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~entry_done) | (stash_p ? free_first : '0);
    end
  end

  // Entry data, one clock gate each
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_entry
    logic gated_clk;

    sac_clock_gate u_gate (
      .clk(clk),
      .enable((stash_p && free_first[i]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic [ADDR_W-1:0] addr;
    logic [TXN_W-1:0] txn;
    logic [BUF_W-1:0] buf_id;

    always_ff @(posedge gated_clk) begin
      addr <= alloc_record.addr;
      txn <= alloc_record.txn;
      buf_id <= alloc_record.buf_id;
    end

    assign entry_addr[i] = addr;
    assign entry_txn[i] = txn;
    assign entry_buf_id[i] = buf_id;
  end

  // Compare the head notice with every valid entry
  for (genvar i = 0; i < TRACKER_DEPTH; i++) begin : g_notice
    assign notice_hits[i] = valid[i] && entry_addr[i] == notice_addr;
  end

endmodule
