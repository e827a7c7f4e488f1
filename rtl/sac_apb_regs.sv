// APB registers

module sac_apb_regs
  import sac_pkg::sac_cfg_t;
  import sac_pkg::COUNTERS;
(
  input  logic                pclk,
  input  logic                presetn_sync,
  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,
  input  logic                clk,
  input  logic                rst_n_sync,
  input  logic                scan_en,
  output sac_cfg_t            cfg,
  output logic                cfg_ready,
  input  logic [COUNTERS-1:0] count_inc
);

  localparam logic [31:0] BLOCK_ID = 32'h5AC0_0001;

  // Reset values
  localparam sac_cfg_t CFG_RESET = '{
    thr_push: {4{6'd32}},
    thr_defer: {4{6'd48}},
    thr_redirect: {4{6'd56}},
    hold_high: 6'd48,
    hold_low: 6'd32,
    token_add: 8'd1,
    token_max: 8'd16,
    token_period: 16'd64,
    age_limit: 8'd64,
    drain_wait: 8'd8,
    quiet: 16'd64,
    refill_on: 1'b1,
    refill_last: 16'd63,
    refill_always_max: 1'b0,
    refill_limit: 8'd15
  };

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_THR0 = 12'h010;
  localparam logic [11:0] ADDR_THR1 = 12'h014;
  localparam logic [11:0] ADDR_THR2 = 12'h018;
  localparam logic [11:0] ADDR_THR3 = 12'h01C;
  localparam logic [11:0] ADDR_HOLD = 12'h020;
  localparam logic [11:0] ADDR_TOKEN = 12'h024;
  localparam logic [11:0] ADDR_AGE = 12'h028;
  localparam logic [11:0] ADDR_DRAIN = 12'h02C;
  localparam logic [11:0] ADDR_QUIET = 12'h030;
  localparam logic [11:0] ADDR_SNAP = 12'h040;

  sac_cfg_t cfg_apb;
  logic [COUNTERS-1:0][31:0] snap_copy;
  logic [1:0] class_index;
  logic [2:0] counter_index;
  logic is_counter;
  logic is_config;
  logic is_snap;
  logic mapped;
  logic [31:0] read_value;
  logic access_open;
  logic decode;
  logic finish;
  logic cfg_wait;
  logic snap_wait;
  logic write_accept;
  logic write_done;
  logic snap_done;

  // Decode the address
  assign class_index = apb_paddr[3:2];
  assign counter_index = apb_paddr[4:2];
  assign is_counter = apb_paddr[11:5] == 7'h04 && apb_paddr[1:0] == 2'b00;

  always_comb begin
    read_value = '0;
    is_config = 1'b1;
    is_snap = 1'b0;
    mapped = 1'b1;
    case (apb_paddr)
      ADDR_THR0, ADDR_THR1, ADDR_THR2, ADDR_THR3: begin
        read_value[5:0] = cfg_apb.thr_push[class_index];
        read_value[13:8] = cfg_apb.thr_defer[class_index];
        read_value[21:16] = cfg_apb.thr_redirect[class_index];
      end
      ADDR_HOLD: begin
        read_value[5:0] = cfg_apb.hold_high;
        read_value[13:8] = cfg_apb.hold_low;
      end
      ADDR_TOKEN: begin
        read_value = {cfg_apb.token_period, cfg_apb.token_max, cfg_apb.token_add};
      end
      ADDR_AGE: begin
        read_value[7:0] = cfg_apb.age_limit;
      end
      ADDR_DRAIN: begin
        read_value[7:0] = cfg_apb.drain_wait;
      end
      ADDR_QUIET: begin
        read_value[15:0] = cfg_apb.quiet;
      end
      default: begin
        is_config = 1'b0;
        if (apb_paddr == ADDR_ID) begin
          read_value = BLOCK_ID;
        end else if (apb_paddr == ADDR_SNAP) begin
          is_snap = 1'b1;
        end else if (is_counter) begin
          read_value = snap_copy[counter_index];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Decode in the setup cycle, or in the first access cycle out of reset when the setup cycle fell in the reset
  assign decode = apb_psel && !access_open;
  assign finish = apb_psel && apb_penable && apb_pready;

  // Track the access and respond
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      access_open <= 1'b0;
      cfg_wait <= 1'b0;
      snap_wait <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (decode) begin
      access_open <= 1'b1;
      if (!apb_pwrite) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !mapped;
        apb_prdata <= read_value;
      end else if (is_config) begin
        cfg_wait <= 1'b1;
      end else if (is_snap) begin
        snap_wait <= 1'b1;
      end else begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end
    end else if (finish) begin
      access_open <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (write_accept) begin
        cfg_wait <= 1'b0;
      end
      if (snap_done) begin
        snap_wait <= 1'b0;
      end
      if (write_done || snap_done) begin
        apb_pready <= 1'b1;
      end
    end
  end

  // Write a configuration register
  always_ff @(posedge pclk) begin
    if (!presetn_sync) begin
      cfg_apb <= CFG_RESET;
    end else begin
      if (write_accept) begin
        case (apb_paddr)
          ADDR_THR0, ADDR_THR1, ADDR_THR2, ADDR_THR3: begin
            cfg_apb.thr_push[class_index] <= apb_pwdata[5:0];
            cfg_apb.thr_defer[class_index] <= apb_pwdata[13:8];
            cfg_apb.thr_redirect[class_index] <= apb_pwdata[21:16];
          end
          ADDR_HOLD: begin
            cfg_apb.hold_high <= apb_pwdata[5:0];
            cfg_apb.hold_low <= apb_pwdata[13:8];
          end
          ADDR_TOKEN: begin
            cfg_apb.token_add <= apb_pwdata[7:0];
            cfg_apb.token_max <= apb_pwdata[15:8];
            cfg_apb.token_period <= apb_pwdata[31:16];
          end
          ADDR_AGE: begin
            cfg_apb.age_limit <= apb_pwdata[7:0];
          end
          ADDR_DRAIN: begin
            cfg_apb.drain_wait <= apb_pwdata[7:0];
          end
          ADDR_QUIET: begin
            cfg_apb.quiet <= apb_pwdata[15:0];
          end
          default: begin
          end
        endcase
      end
      // The derived token fields follow the written ones one pclk cycle later, so that no adder lies between
      // apb_pwdata and a register, where the hand-off timing model would leave out the adder cell's inner
      // arc. They have settled one cycle before the edge that loads the transfer register.
      cfg_apb.refill_on <= cfg_apb.token_period != '0;
      cfg_apb.refill_last <= cfg_apb.token_period - 1'b1;
      {cfg_apb.refill_always_max, cfg_apb.refill_limit} <= {1'b0, cfg_apb.token_max} - {1'b0, cfg_apb.token_add};
    end
  end

  // Check the derived token fields against the written ones outside the cycle after a write
  // The transfer register loads two cycles after the write, so it always takes settled fields.
  assert property (@(posedge pclk) disable iff (!presetn_sync)
    !$past(write_accept) |-> cfg_apb.refill_on == (cfg_apb.token_period != '0)
                             && cfg_apb.refill_last == cfg_apb.token_period - 1'b1
                             && {cfg_apb.refill_always_max, cfg_apb.refill_limit}
                                == {1'b0, cfg_apb.token_max} - {1'b0, cfg_apb.token_add})
    else $error("derived token fields differ from the written ones");

  // Cross the configuration to clk
  sac_config_sync #(
    .RESET_VALUE(CFG_RESET)
  ) u_config_sync (
    .pclk(pclk),
    .presetn_sync(presetn_sync),
    .cfg_apb(cfg_apb),
    .write_request(cfg_wait),
    .write_accept(write_accept),
    .write_done(write_done),
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .scan_en(scan_en),
    .cfg(cfg),
    .cfg_ready(cfg_ready)
  );

  // Count outcomes and take snapshots
  sac_counter_sync u_counter_sync (
    .pclk(pclk),
    .presetn_sync(presetn_sync),
    .snap_request(snap_wait),
    .snap_done(snap_done),
    .snap_copy(snap_copy),
    .clk(clk),
    .rst_n_sync(rst_n_sync),
    .scan_en(scan_en),
    .count_inc(count_inc)
  );

endmodule
