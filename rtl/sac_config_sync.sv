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
  logic settle;
  logic loaded;
  logic carry_write;
  logic acknowledge;
  logic acknowledge_seen;
  logic ready_seen;
  logic request_seen;
  logic idle;
  logic start;
  logic load;
  logic copy_clk;
  logic transfer_clk;
  sac_cfg_t transfer;

  // Synchronize the clk-side acknowledge and ready
  sac_sync #(.WIDTH(2)) u_pclk_sync (
    .clk(pclk),
    .rst_n(presetn_sync),
    .d({acknowledge, cfg_ready}),
    .q({acknowledge_seen, ready_seen})
  );

  // Start only after the previous acknowledge has returned to zero. A pclk reset clears ready_seen, which starts
  // the transfer that loads the reset values.
  assign idle = !arm && !settle && !loaded && !request && !acknowledge_seen;
  assign start = idle && (write_request || !ready_seen);
  assign write_accept = idle && write_request;
  assign write_done = request && acknowledge_seen && carry_write;

  // Step the transfer: write at the start edge, derived fields one edge later, transfer register at the next,
  // request one edge after that
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      arm <= 1'b0;
      settle <= 1'b0;
      loaded <= 1'b0;
      request <= 1'b0;
      carry_write <= 1'b0;
    end else if (start) begin
      arm <= 1'b1;
      carry_write <= write_request;
    end else if (arm) begin
      arm <= 1'b0;
      settle <= 1'b1;
    end else if (settle) begin
      settle <= 1'b0;
      loaded <= 1'b1;
    end else if (loaded) begin
      loaded <= 1'b0;
      request <= 1'b1;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Load the transfer register once every field has settled
  // No reset reaches it, and it loads only while no request is up and no acknowledge is seen, so a presetn at any
  // edge of a transfer leaves the clk side a whole set to load.
  sac_clock_gate u_transfer_gate (
    .clk(pclk),
    .enable(settle),
    .test_enable(scan_en),
    .gated_clk(transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer <= cfg_apb;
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
      cfg <= transfer;
    end
  end

  // Hold the transfer register from its load until the acknowledge is seen low
  assert property (@(posedge pclk) (loaded === 1'b1 || request === 1'b1 || acknowledge_seen === 1'b1)
                   |=> $stable(transfer))
    else $error("transfer register changed during a transfer");

  // Keep the settled set of each transfer, as the APB registers hold it when the request rises, with the token
  // fields derived again from the written ones
  sac_cfg_t settled;

  always_ff @(posedge pclk) begin
    if (loaded && presetn_sync) begin
      settled <= cfg_apb;
      settled.refill_on <= cfg_apb.token_period != '0;
      settled.refill_last <= cfg_apb.token_period - 16'd1;
      settled.refill_always_max <= cfg_apb.token_add > cfg_apb.token_max;
      settled.refill_limit <= cfg_apb.token_max - cfg_apb.token_add;
    end
  end

  // Compare every load of the copies with that set
  assert property (@(posedge clk) disable iff (!rst_n_sync) $past(load) |-> cfg == settled)
    else $error("configuration copies differ from the settled APB registers");

endmodule
