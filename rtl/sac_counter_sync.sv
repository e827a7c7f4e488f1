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
  sac_sync u_pclk_sync (
    .clk(pclk),
    .rst_n(presetn_sync),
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
    .rst_n(rst_n_sync),
    .d(request),
    .q(request_seen)
  );

  assign snap_load = request_seen && !acknowledge;

  // Acknowledge the snapshot
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // Count outcomes
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    sac_clock_gate u_gate (
      .clk(clk),
      .enable(count_inc[index] || !rst_n_sync),
      .test_enable(scan_en),
      .gated_clk(counter_clk[index])
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk[index]) begin
      if (!rst_n_sync) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[index] = value;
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

endmodule
