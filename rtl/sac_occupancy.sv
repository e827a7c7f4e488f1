// SAC occupancy table

module sac_occupancy
  import sac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  sac_cfg_t cfg,

  input  logic ms_fill_valid,
  input  logic [FILL_W-1:0] ms_fill_flit,

  input  logic [CORE_W-1:0] read_core,
  output logic [LEVEL_W-1:0] read_fill,
  output logic read_held,
  output logic [TOKEN_W-1:0] read_tokens,

  input  logic debit_valid,
  input  logic [CORE_W-1:0] debit_core,

  output logic [CORES-1:0] release_bits
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = CORES / GROUP_SIZE;

  // Register the fill report
  logic fill_valid;
  sac_fill_t fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= ms_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    fill <= ms_fill_flit;
  end

  // Decide the held flag of the reported level
  logic held_set;
  logic held_clear;

  assign held_set = fill.level >= cfg.hold_high;
  assign held_clear = fill.level < cfg.hold_low;

  // Count refill periods
  logic [15:0] refill_count;
  logic refill;

  assign refill = cfg.refill_on && refill_count == cfg.refill_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_count <= '0;
    end else if (refill) begin
      refill_count <= '0;
    end else begin
      refill_count <= refill_count + 1'b1;
    end
  end

  // Table entries
  logic [CORES-1:0][LEVEL_W-1:0] fill_level;
  logic [CORES-1:0] held;
  logic [CORES-1:0][TOKEN_W-1:0] tokens;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic fill_here;
    logic debit_here;
    logic gated_clk;

    assign fill_here = fill_valid && fill.core[CORE_W-1:3] == g;
    assign debit_here = debit_valid && debit_core[CORE_W-1:3] == g;

    sac_clock_gate u_gate (
      .clk(clk),
      .enable(fill_here || debit_here || refill || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_core
      localparam int CORE = g * GROUP_SIZE + j;

      logic [LEVEL_W-1:0] core_level;
      logic core_held;
      logic [TOKEN_W-1:0] core_tokens;
      logic fill_write;
      logic debit;
      logic refill_full;
      logic [TOKEN_W-1:0] refilled;
      logic [TOKEN_W-1:0] kept;
      logic [TOKEN_W-1:0] after_debit;

      assign fill_write = fill_here && fill.core[2:0] == j;

      // Drop a debit that finds the count at 0
      // A refill that lowers the count can leave fewer tokens than the stash snoops already decided, and their
      // debits must not wrap it.
      assign debit = debit_here && debit_core[2:0] == j && core_tokens != '0;

      // Prepare the refilled and the kept count, each after the debit
      // A count above max minus add saturates, and a saturated refill absorbs the debit, because
      // min(count - 1 + add, max) is max whenever count + add exceeds max. The refill strobe has a high fan-out,
      // so it only selects between the two prepared counts.
      assign refill_full = cfg.refill_always_max || core_tokens > cfg.refill_limit;
      assign refilled = refill_full ? cfg.token_max : core_tokens + cfg.token_add - TOKEN_W'(debit);
      assign kept = core_tokens - TOKEN_W'(debit);
      assign after_debit = refill ? refilled : kept;

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          core_level <= '0;
          core_held <= 1'b0;
          core_tokens <= TOKEN_W'(TOKEN_RESET);
        end else begin
          if (fill_write) begin
            core_level <= fill.level;
            if (held_set) begin
              core_held <= 1'b1;
            end else if (held_clear) begin
              core_held <= 1'b0;
            end
          end
          core_tokens <= after_debit;
        end
      end

      assign fill_level[CORE] = core_level;
      assign held[CORE] = core_held;
      assign tokens[CORE] = core_tokens;
    end
  end

  // Read for stage L
  assign read_fill = fill_level[read_core];
  assign read_held = held[read_core];
  assign read_tokens = tokens[read_core];

  // Register the release bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_bits <= '0;
    end else begin
      for (int k = 0; k < CORES; k++) begin
        release_bits[k] <= !held[k] && tokens[k] != '0;
      end
    end
  end

endmodule
