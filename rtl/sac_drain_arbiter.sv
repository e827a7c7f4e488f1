// SAC drain arbiter

module sac_drain_arbiter
  import sac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] drain_wait,
  output logic age_tick,

  input  logic [BANKS-1:0] aged_any,
  input  logic [BANKS-1:0] drain_any,
  input  logic [BANKS-1:0][CORES_PER_BANK-1:0] candidate,
  input  logic [BANKS-1:0][4:0] candidate_index,
  input  sac_record_t [BANKS-1:0] bank_record,

  input  logic l_push,
  input  logic trk_ok,
  input  logic quiet_over,
  input  logic credit_ok,

  output logic [BANKS-1:0] read_select,
  output logic [BANKS-1:0] read_enable,
  output logic [BANKS-1:0] pop,
  output logic [BANKS-1:0][CORES_PER_BANK-1:0] drained_mask,
  output logic drain_go,
  output logic drain_forced,

  output logic drain_p,
  output logic [CORE_W-1:0] drain_p_core,
  output logic drain_a,
  output logic [CORE_W-1:0] drain_a_core,
  output logic aged_p,
  output sac_record_t read_record
);

  // Tick the head ages every 16 cycles
  logic [3:0] tick_count;

  assign age_tick = tick_count == 4'hF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // Give age-outs the lowest bank first
  logic age_out;
  logic [BANKS-1:0] age_bank;

  assign age_out = |aged_any;
  assign age_bank = BANKS'(lowest_one(64'(aged_any)));

  // Rotate the drain between banks
  logic [BANKS-1:1] bank_above;
  logic [BANKS-1:0] bank_upper;
  logic [BANKS-1:0] drain_bank;

  assign bank_upper = drain_any & {bank_above, 1'b0};
  assign drain_bank = |bank_upper ? BANKS'(lowest_one(64'(bank_upper))) : BANKS'(lowest_one(64'(drain_any)));

  // Claim the stash slot unless the request pushes, or after waiting drain_wait cycles
  // Only the chip enable and the bookkeeping wait for the push decision. The address and the clock enables are
  // formed from registered state, so a drain that then finds no tracker entry only wastes the read.
  logic [7:0] wait_count;
  logic waited;
  logic slot_free;
  logic drain_ready;

  assign waited = wait_count >= drain_wait;
  assign slot_free = !l_push || waited;
  assign drain_ready = !age_out && |drain_any && credit_ok && trk_ok;
  assign drain_go = drain_ready && slot_free;
  assign drain_forced = drain_ready && waited;

  always_comb begin
    if (age_out) begin
      read_select = age_bank;
      read_enable = age_bank;
      pop = age_bank;
    end else if (credit_ok && quiet_over) begin
      read_select = drain_bank;
      read_enable = slot_free ? drain_bank : '0;
      pop = drain_go ? drain_bank : '0;
    end else begin
      read_select = '0;
      read_enable = '0;
      pop = '0;
    end
  end

  // Count cycles waited for the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (drain_ready && !drain_go) begin
      if (wait_count != 8'hFF) begin
        wait_count <= wait_count + 1'b1;
      end
    end else begin
      wait_count <= '0;
    end
  end

  // Advance the bank pointer
  logic [BANKS-1:0] drain_bank_above;

  assign drain_bank_above = BANKS'(above_lowest(64'(drain_bank)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_above <= '0;
    end else if (drain_go) begin
      bank_above <= drain_bank_above[BANKS-1:1];
    end
  end

  // Identify the drained core
  logic [4:0] drain_index;
  logic [1:0] drain_bank_number;

  always_comb begin
    drain_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (drain_bank[b]) begin
        drain_index = drain_index | candidate_index[b];
      end
    end
  end

  logic [5:0] drain_bank_position;

  assign drain_bank_position = onehot_index(64'(drain_bank));
  assign drain_bank_number = drain_bank_position[1:0];

  // Stage the drain and the age-out
  logic [BANKS-1:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_p <= 1'b0;
      drain_a <= 1'b0;
      aged_p <= 1'b0;
      read_bank <= '0;
    end else begin
      drain_p <= drain_go;
      drain_a <= drain_p;
      aged_p <= age_out;
      read_bank <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    drain_p_core <= {drain_index, drain_bank_number};
    drain_a_core <= drain_p_core;
  end

  // Mask cores drained in the two previous cycles
  // The mask is registered whole, so that the banks' eligibility starts at registers.
  logic [BANKS-1:0][CORES_PER_BANK-1:0] drained_now;
  logic [BANKS-1:0][CORES_PER_BANK-1:0] drained_last;

  for (genvar b = 0; b < BANKS; b++) begin : g_drained
    assign drained_now[b] = (drain_go && drain_bank[b]) ? candidate[b] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_last <= '0;
      drained_mask <= '0;
    end else begin
      drained_last <= drained_now;
      drained_mask <= drained_now | drained_last;
    end
  end

  // Select the bank read in the previous cycle
  always_comb begin
    read_record = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank[b]) begin
        read_record = read_record | bank_record[b];
      end
    end
  end

endmodule
