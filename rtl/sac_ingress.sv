// SAC ingress

module sac_ingress
  import sac_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_ready,

  input  logic hn_req_valid,
  input  logic [REQ_W-1:0] hn_req_flit,
  output logic hn_req_credit,
  input  logic hn_snp_valid,
  input  logic [SNP_W-1:0] hn_snp_flit,
  output logic hn_snp_credit,

  output logic issue,
  output sac_request_t head_request,

  output logic [ADDR_W-1:0] notice_addr,
  input  logic [TRACKER_DEPTH-1:0] tracker_hits,
  input  logic l_valid,
  input  logic [ADDR_W-1:0] l_addr,
  input  logic p_valid,
  input  logic [ADDR_W-1:0] p_addr,
  input  logic a_valid,
  input  logic [ADDR_W-1:0] a_addr,

  output logic release_valid,
  output logic [SNPID_W-1:0] release_snp_id
);

  localparam int REQ_PTR_W = $clog2(REQ_FIFO_DEPTH) + 1;
  localparam int SNP_PTR_W = $clog2(SNP_FIFO_DEPTH) + 1;

  // Request FIFO pointers
  logic [REQ_PTR_W-1:0] req_wr_ptr;
  logic [REQ_PTR_W-1:0] req_rd_ptr;
  logic [REQ_PTR_W-1:0] req_wr_ptr_next;
  logic req_empty;

  assign req_wr_ptr_next = req_wr_ptr + REQ_PTR_W'(hn_req_valid);
  assign req_empty = req_wr_ptr == req_rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_wr_ptr <= '0;
    end else begin
      req_wr_ptr <= req_wr_ptr_next;
    end
  end

  // Request FIFO entries
  sac_request_t [REQ_FIFO_DEPTH-1:0] req_entry;

  for (genvar i = 0; i < REQ_FIFO_DEPTH; i++) begin : g_req_entry
    logic write;
    logic gated_clk;
    sac_request_t entry;

    assign write = hn_req_valid && req_wr_ptr[REQ_PTR_W-2:0] == i;

    sac_clock_gate u_gate (
      .clk(clk),
      .enable(write || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= hn_req_flit;
    end

    assign req_entry[i] = entry;
  end

  // Read the head through a one-hot copy of the read pointer
  // The copy saves the pointer decode on the way to the occupancy read, which is a critical path.
  logic [REQ_FIFO_DEPTH-1:0] req_rd_onehot;

  always_comb begin
    head_request = '0;
    for (int i = 0; i < REQ_FIFO_DEPTH; i++) begin
      if (req_rd_onehot[i]) begin
        head_request = head_request | req_entry[i];
      end
    end
  end

  // Snoop FIFO pointers
  logic [SNP_PTR_W-1:0] snp_wr_ptr;
  logic [SNP_PTR_W-1:0] snp_rd_ptr;
  logic [SNP_FIFO_DEPTH-1:0] snp_rd_onehot;
  logic snp_empty;

  assign snp_empty = snp_wr_ptr == snp_rd_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_wr_ptr <= '0;
    end else begin
      snp_wr_ptr <= snp_wr_ptr + SNP_PTR_W'(hn_snp_valid);
    end
  end

  // Keep a one-hot copy of the read pointer for the head select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_rd_ptr <= '0;
      snp_rd_onehot <= SNP_FIFO_DEPTH'(1);
    end else if (release_valid) begin
      snp_rd_ptr <= snp_rd_ptr + 1'b1;
      snp_rd_onehot <= {snp_rd_onehot[SNP_FIFO_DEPTH-2:0], snp_rd_onehot[SNP_FIFO_DEPTH-1]};
    end
  end

  // Snoop FIFO entries
  // Each notice keeps the request write pointer after its own write edge, so every request below that mark is older.
  logic [SNP_FIFO_DEPTH-1:0][ADDR_W-1:0] snp_addr;
  logic [SNP_FIFO_DEPTH-1:0][SNPID_W-1:0] snp_id;
  logic [SNP_FIFO_DEPTH-1:0][REQ_PTR_W-1:0] snp_marker;
  sac_notice_t notice_in;

  assign notice_in = hn_snp_flit;

  for (genvar i = 0; i < SNP_FIFO_DEPTH; i++) begin : g_snp_entry
    logic write;
    logic gated_clk;
    logic [ADDR_W-1:0] addr;
    logic [SNPID_W-1:0] id;
    logic [REQ_PTR_W-1:0] marker;

    assign write = hn_snp_valid && snp_wr_ptr[SNP_PTR_W-2:0] == i;

    sac_clock_gate u_gate (
      .clk(clk),
      .enable(write || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      addr <= notice_in.addr;
      id <= notice_in.snp_id;
      marker <= req_wr_ptr_next;
    end

    assign snp_addr[i] = addr;
    assign snp_id[i] = id;
    assign snp_marker[i] = marker;
  end

  // Select the head notice
  logic [REQ_PTR_W-1:0] head_marker;
  logic [SNPID_W-1:0] head_snp_id;

  always_comb begin
    notice_addr = '0;
    head_marker = '0;
    head_snp_id = '0;
    for (int i = 0; i < SNP_FIFO_DEPTH; i++) begin
      if (snp_rd_onehot[i]) begin
        notice_addr = notice_addr | snp_addr[i];
        head_marker = head_marker | snp_marker[i];
        head_snp_id = head_snp_id | snp_id[i];
      end
    end
  end

  // Count requests older than the head notice
  // The read pointer can pass a waiting notice's marker by up to three entries, one for each notice released
  // ahead of it, so a difference above the FIFO depth means that no queued request is older.
  logic [REQ_PTR_W-1:0] older_span;
  logic older_valid;
  logic head_older;
  logic [REQ_FIFO_DEPTH-1:0] entry_older;

  assign older_span = head_marker - req_rd_ptr;
  assign older_valid = older_span <= REQ_PTR_W'(REQ_FIFO_DEPTH);
  assign head_older = older_valid && older_span != '0;

  for (genvar i = 0; i < REQ_FIFO_DEPTH; i++) begin : g_older
    logic [REQ_PTR_W-2:0] distance;

    assign distance = (REQ_PTR_W-1)'(i) - req_rd_ptr[REQ_PTR_W-2:0];
    assign entry_older[i] = older_valid && REQ_PTR_W'(distance) < older_span;
  end

  // Compare the head notice
  logic [REQ_FIFO_DEPTH-1:0] fifo_hits;
  logic [2:0] stage_hits;
  logic notice_hit;

  for (genvar i = 0; i < REQ_FIFO_DEPTH; i++) begin : g_fifo_hit
    assign fifo_hits[i] = entry_older[i] && req_entry[i].record.addr == notice_addr;
  end

  assign stage_hits[0] = l_valid && l_addr == notice_addr;
  assign stage_hits[1] = p_valid && p_addr == notice_addr;
  assign stage_hits[2] = a_valid && a_addr == notice_addr;
  assign notice_hit = |tracker_hits || |fifo_hits || |stage_hits;

  // Release or hold the head notice
  assign release_valid = !snp_empty && !notice_hit;
  assign release_snp_id = head_snp_id;

  // Issue the request head
  logic stall;

  assign stall = !snp_empty && notice_hit && !head_older;
  assign issue = !req_empty && !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_rd_ptr <= '0;
      req_rd_onehot <= REQ_FIFO_DEPTH'(1);
    end else if (issue) begin
      req_rd_ptr <= req_rd_ptr + 1'b1;
      req_rd_onehot <= {req_rd_onehot[REQ_FIFO_DEPTH-2:0], req_rd_onehot[REQ_FIFO_DEPTH-1]};
    end
  end

  // Wait before the first credits
  localparam int WAIT_W = $clog2(CREDIT_WAIT + 1);
  localparam int REQ_GRANT_W = $clog2(REQ_FIFO_DEPTH + 1);
  localparam int SNP_GRANT_W = $clog2(SNP_FIFO_DEPTH + 1);

  logic [WAIT_W-1:0] wait_count;
  logic wait_done;
  logic granted;
  logic [REQ_GRANT_W-1:0] req_grant_left;
  logic [SNP_GRANT_W-1:0] snp_grant_left;

  assign wait_done = wait_count == WAIT_W'(CREDIT_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!wait_done) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Grant the buffer count, then return freed buffers
  // A freed buffer is returned in its own cycle and the initial grant fills the cycles between, so both links
  // keep to one credit a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      req_grant_left <= '0;
      snp_grant_left <= '0;
      hn_req_credit <= 1'b0;
      hn_snp_credit <= 1'b0;
    end else begin
      hn_req_credit <= issue || req_grant_left != '0;
      hn_snp_credit <= release_valid || snp_grant_left != '0;
      if (!granted && wait_done && cfg_ready) begin
        granted <= 1'b1;
        req_grant_left <= REQ_GRANT_W'(REQ_FIFO_DEPTH);
        snp_grant_left <= SNP_GRANT_W'(SNP_FIFO_DEPTH);
      end else begin
        if (!issue && req_grant_left != '0) begin
          req_grant_left <= req_grant_left - 1'b1;
        end
        if (!release_valid && snp_grant_left != '0) begin
          snp_grant_left <= snp_grant_left - 1'b1;
        end
      end
    end
  end

endmodule
