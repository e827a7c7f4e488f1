// Outcome counters and snapshot

module sac_counter_sync
  import sac_pkg::COUNTERS;
(
  input  logic                         pclk,
  input  logic                         presetn_sync,
  input  logic                         snap_request,
  output logic                         snap_done,
  output logic [COUNTERS-1:0][31:0]    snap_copy,
  input  logic                         clk,
  input  logic                         rst_n_sync,
  input  logic                         scan_en,
  input  logic [COUNTERS-1:0]          count_inc
);

  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic request_seen;
  logic snap_load;
  logic snapshot_clk;
  logic [COUNTERS-1:0] counter_clk;
  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0][31:0] snapshot;

  // Synchronize the acknowledge
  // Neither synchronizer of the handshake takes a reset, so after a reset of either side each side still sees the
  // other's true state, and a request that has been served is never served again.
  sac_sync u_pclk_sync (
    .clk(pclk),
    .rst_n(1'b1),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign snap_done = request && acknowledge_seen;

  // Request a snapshot once the previous acknowledge has returned to zero
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      request <= 1'b0;
    end else if (snap_done) begin
      request <= 1'b0;
    end else if (snap_request && !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  // Copy the held snapshot
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      snap_copy <= '0;
    end else if (snap_done) begin
      snap_copy <= snapshot;
    end
  end

  // Synchronize the request
  sac_sync u_clk_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_seen)
  );

  // Load once for each request, and only out of reset
  assign snap_load = request_seen && !acknowledge && rst_n_sync;

  // Acknowledge the load until the request falls
  // No reset clears the acknowledge. Cleared by rst_n while the request is still up, it would let the same
  // request load the snapshot again while the pclk side copies it.
  always_ff @(posedge clk) begin
    acknowledge <= snap_load || acknowledge && request_seen;
  end

  // Count outcomes
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    sac_clock_gate u_gate (
      .clk(clk),
      .enable(count_inc[index] || !rst_n_sync),
      .test_enable(scan_en),
      .gated_clk(counter_clk[index])
    );

    // Count in two halves
    // The flag marks a low half of all ones, so the high half steps at the same edge as the low half wraps and
    // the count is exact at every edge.
    logic [15:0] low;
    logic [15:0] high;
    logic low_full;

    always_ff @(posedge counter_clk[index]) begin
      if (!rst_n_sync) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        low_full <= low == 16'hFFFE;
        if (low_full) begin
          high <= high + 16'd1;
        end
      end
    end

    assign count[index] = {high, low};
  end

  // Take the snapshot
  sac_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snap_load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

  // Mark the cycles in which the pclk side may copy the snapshot
  // From the edge after the acknowledge rises with the request up, the pclk synchronizer can hold the acknowledge,
  // and the copy can follow until the request falls. A reset of either side does not end that time.
  logic copy_window;

  always_ff @(posedge clk) begin
    if (!request) begin
      copy_window <= 1'b0;
    end else if (acknowledge) begin
      copy_window <= 1'b1;
    end
  end

  // Load no snapshot while the pclk side may copy it
  assert property (@(posedge clk) copy_window === 1'b1 |-> snap_load !== 1'b1)
    else $error("counter snapshot loaded while the pclk side may copy it");

endmodule
