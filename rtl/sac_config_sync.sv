// Configuration crossing

module sac_config_sync
  import sac_pkg::sac_cfg_t;
#(
  parameter sac_cfg_t RESET_VALUE = '0
) (
  input  logic     pclk,
  input  logic     presetn_sync,
  input  sac_cfg_t cfg_apb,
  input  logic     write_request,
  output logic     write_accept,
  output logic     write_done,
  input  logic     clk,
  input  logic     rst_n_sync,
  input  logic     scan_en,
  output sac_cfg_t cfg,
  output logic     cfg_ready
);

  logic request;
  logic arm;
  logic carry_write;
  logic acknowledge;
  logic acknowledge_seen;
  logic ready_seen;
  logic request_seen;
  logic idle;
  logic start;
  logic load;
  logic copy_clk;

  // Synchronize the clk-side acknowledge and ready
  sac_sync #(.WIDTH(2)) u_pclk_sync (
    .clk(pclk),
    .rst_n(presetn_sync),
    .d({acknowledge, cfg_ready}),
    .q({acknowledge_seen, ready_seen})
  );

  // Start only after the previous acknowledge has returned to zero. A pclk reset clears ready_seen, which starts
  // the transfer that loads the reset values.
  assign idle = !arm && !request && !acknowledge_seen;
  assign start = idle && (write_request || !ready_seen);
  assign write_accept = idle && write_request;
  assign write_done = request && acknowledge_seen && carry_write;

  // Hold the data one pclk cycle before raising the request, so that it has settled long before the clk side
  // loads it. Fields that the APB side derives from the written ones settle at the edge that raises the request,
  // which the synchronizer still puts two clk edges ahead of the load.
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      arm <= 1'b0;
      request <= 1'b0;
      carry_write <= 1'b0;
    end else if (start) begin
      arm <= 1'b1;
      carry_write <= write_request;
    end else if (arm) begin
      arm <= 1'b0;
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Synchronize the request
  sac_sync u_clk_sync (
    .clk(clk),
    .rst_n(rst_n_sync),
    .d(request),
    .q(request_seen)
  );

  assign load = request_seen && !acknowledge;

  // Acknowledge the load and mark the copies ready
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      acknowledge <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      if (load) begin
        cfg_ready <= 1'b1;
      end
    end
  end

  // Load every copy at once
  sac_clock_gate u_copy_gate (
    .clk(clk),
    .enable(load || !rst_n_sync),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n_sync) begin
      cfg <= RESET_VALUE;
    end else begin
      cfg <= cfg_apb;
    end
  end

endmodule
