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
  logic [SNP_PTR_W-1:0] snp_wr_ptr_next;
  logic [SNP_PTR_W-1:0] snp_rd_ptr_next;
  logic [SNP_FIFO_DEPTH-1:0] snp_rd_onehot;
  logic snp_filled;

  assign snp_wr_ptr_next = snp_wr_ptr + SNP_PTR_W'(hn_snp_valid);
  assign snp_rd_ptr_next = snp_rd_ptr + SNP_PTR_W'(release_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_wr_ptr <= '0;
    end else begin
      snp_wr_ptr <= snp_wr_ptr_next;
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

  // Flag a notice at the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_filled <= 1'b0;
    end else begin
      snp_filled <= snp_wr_ptr_next != snp_rd_ptr_next;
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

  // Select the notice behind the head
  logic [SNP_FIFO_DEPTH-1:0] snp_second_onehot;
  logic [ADDR_W-1:0] second_addr;
  logic [REQ_PTR_W-1:0] second_marker;
  logic [SNPID_W-1:0] second_snp_id;

  assign snp_second_onehot = {snp_rd_onehot[SNP_FIFO_DEPTH-2:0], snp_rd_onehot[SNP_FIFO_DEPTH-1]};

  always_comb begin
    second_addr = '0;
    second_marker = '0;
    second_snp_id = '0;
    for (int i = 0; i < SNP_FIFO_DEPTH; i++) begin
      if (snp_second_onehot[i]) begin
        second_addr = second_addr | snp_addr[i];
        second_marker = second_marker | snp_marker[i];
        second_snp_id = second_snp_id | snp_id[i];
      end
    end
  end

  // Hold the head notice in a register of its own
  // The head register always equals the FIFO entry at the read pointer. It loads from the port during reset, as
  // every entry does, and when a notice is written into the slot that becomes the head. The tracker compares its
  // own copy of the address, which halves the fan-out of each copy.
  logic port_to_head;
  logic port_to_second;
  logic head_from_port;
  logic [ADDR_W-1:0] head_addr;
  logic [SNPID_W-1:0] head_snp_id;

  assign port_to_head = hn_snp_valid && snp_wr_ptr[SNP_PTR_W-2:0] == snp_rd_ptr[SNP_PTR_W-2:0];
  assign port_to_second = hn_snp_valid && snp_wr_ptr[SNP_PTR_W-2:0] == snp_rd_ptr[SNP_PTR_W-2:0] + 1'b1;
  assign head_from_port = release_valid ? port_to_second : port_to_head;

  always_ff @(posedge clk) begin
    if (!rst_n || head_from_port) begin
      notice_addr <= notice_in.addr;
      head_addr <= notice_in.addr;
      head_snp_id <= notice_in.snp_id;
    end else if (release_valid) begin
      notice_addr <= second_addr;
      head_addr <= second_addr;
      head_snp_id <= second_snp_id;
    end
  end

  // Prepare the span from the read pointer to the head notice's marker
  // The span is registered instead of the marker, so the older flags need no subtraction. Issue, release and the
  // port valid bits come late, so they only select between the prepared spans.
  logic [REQ_PTR_W-1:0] older_span;
  logic [REQ_PTR_W-1:0] span_queued;
  logic [REQ_PTR_W-1:0] span_second;
  logic [REQ_PTR_W-1:0] span_kept;
  logic [REQ_PTR_W-1:0] span_port;

  assign span_queued = req_wr_ptr - req_rd_ptr;
  assign span_second = second_marker - req_rd_ptr;

  always_comb begin
    case ({release_valid, issue})
      2'b00: span_kept = older_span;
      2'b01: span_kept = older_span - 1'b1;
      2'b10: span_kept = span_second;
      default: span_kept = span_second - 1'b1;
    endcase
    case ({hn_req_valid, issue})
      2'b00: span_port = span_queued;
      2'b01: span_port = span_queued - 1'b1;
      2'b10: span_port = span_queued + 1'b1;
      default: span_port = span_queued;
    endcase
  end

  // Track the span, which reset loads from the marker as the FIFO entries do
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_span <= req_wr_ptr_next;
    end else if (head_from_port) begin
      older_span <= span_port;
    end else begin
      older_span <= span_kept;
    end
  end

  // Count requests older than the head notice
  // The read pointer can pass a waiting notice's marker by up to three entries, one for each notice released
  // ahead of it, so a difference above the FIFO depth means that no queued request is older.
  logic older_valid;
  logic head_older;
  logic [REQ_FIFO_DEPTH-1:0] entry_older;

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
    assign fifo_hits[i] = entry_older[i] && req_entry[i].record.addr == head_addr;
  end

  assign stage_hits[0] = l_valid && l_addr == head_addr;
  assign stage_hits[1] = p_valid && p_addr == head_addr;
  assign stage_hits[2] = a_valid && a_addr == head_addr;
  assign notice_hit = |tracker_hits || |fifo_hits || |stage_hits;

  // Release or hold the head notice
  assign release_valid = snp_filled && !notice_hit;
  assign release_snp_id = head_snp_id;

  // Mark the notices that each request must wait for
  // A request waits for every queued notice to its line that is older than it, and it learns them as it is
  // written, so the issue path sees only registered bits. A notice released at the write edge is left out, and a
  // release clears its bit in every entry.
  logic [SNP_FIFO_DEPTH-1:0] snp_queued;
  logic [SNP_FIFO_DEPTH-1:0] snp_released;
  logic [SNP_FIFO_DEPTH-1:0] wait_in;
  logic [REQ_FIFO_DEPTH-1:0][SNP_FIFO_DEPTH-1:0] req_wait;
  logic [SNP_FIFO_DEPTH-1:0] head_wait;
  sac_request_t request_in;

  assign request_in = hn_req_flit;
  assign snp_released = release_valid ? snp_rd_onehot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_queued <= '0;
    end else begin
      for (int j = 0; j < SNP_FIFO_DEPTH; j++) begin
        if (hn_snp_valid && snp_wr_ptr[SNP_PTR_W-2:0] == j) begin
          snp_queued[j] <= 1'b1;
        end else if (snp_released[j]) begin
          snp_queued[j] <= 1'b0;
        end
      end
    end
  end

  for (genvar j = 0; j < SNP_FIFO_DEPTH; j++) begin : g_wait_in
    assign wait_in[j] = snp_queued[j] && request_in.record.addr == snp_addr[j];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_wait <= '0;
    end else begin
      for (int i = 0; i < REQ_FIFO_DEPTH; i++) begin
        if (hn_req_valid && req_wr_ptr[REQ_PTR_W-2:0] == i) begin
          req_wait[i] <= wait_in & ~snp_released;
        end else begin
          req_wait[i] <= req_wait[i] & ~snp_released;
        end
      end
    end
  end

  always_comb begin
    head_wait = '0;
    for (int i = 0; i < REQ_FIFO_DEPTH; i++) begin
      if (req_rd_onehot[i]) begin
        head_wait = head_wait | req_wait[i];
      end
    end
  end

  // Issue the request head
  // The head notice holds every younger request while it hits. A notice behind it holds only a younger request to
  // its own line, which would otherwise issue in the cycle the head notice is released, before that notice is
  // compared.
  logic stall;

  assign stall = snp_filled && notice_hit && !head_older || |(head_wait & ~snp_rd_onehot);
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

  // Prepare the grant counts with and without a freed buffer
  // A freed buffer is returned in its own cycle and the initial grant fills the cycles between, so both links
  // keep to one credit a cycle. Issue and release come late, so they only select between the prepared counts.
  logic grant_start;
  logic [REQ_GRANT_W-1:0] req_left_freed;
  logic [REQ_GRANT_W-1:0] req_left_idle;
  logic [SNP_GRANT_W-1:0] snp_left_freed;
  logic [SNP_GRANT_W-1:0] snp_left_idle;

  assign grant_start = !granted && wait_done && cfg_ready;

  always_comb begin
    if (grant_start) begin
      req_left_freed = REQ_GRANT_W'(REQ_FIFO_DEPTH);
      req_left_idle = REQ_GRANT_W'(REQ_FIFO_DEPTH);
      snp_left_freed = SNP_GRANT_W'(SNP_FIFO_DEPTH);
      snp_left_idle = SNP_GRANT_W'(SNP_FIFO_DEPTH);
    end else begin
      req_left_freed = req_grant_left;
      req_left_idle = req_grant_left - REQ_GRANT_W'(req_grant_left != '0);
      snp_left_freed = snp_grant_left;
      snp_left_idle = snp_grant_left - SNP_GRANT_W'(snp_grant_left != '0);
    end
  end

  // Grant the buffer count, then return freed buffers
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
      if (grant_start) begin
        granted <= 1'b1;
      end
      req_grant_left <= issue ? req_left_freed : req_left_idle;
      snp_grant_left <= release_valid ? snp_left_freed : snp_left_idle;
    end
  end

endmodule
