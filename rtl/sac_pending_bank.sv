// SAC pending-queue bank

module sac_pending_bank
  import sac_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] age_limit,
  input  logic age_tick,

  input  logic [4:0] l_index,
  output logic [3:0] l_count,

  input  logic p_defer,
  input  logic [CORE_W-1:0] p_core,
  input  sac_record_t p_record,

  input  logic [CORES_PER_BANK-1:0] release_bits,
  input  logic [CORES_PER_BANK-1:0] drained_mask,
  output logic aged_any,
  output logic drain_any,
  output logic [CORES_PER_BANK-1:0] candidate,
  output logic [4:0] candidate_index,

  input  logic read_select,
  input  logic read_enable,
  input  logic pop,
  output sac_record_t read_record
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = CORES_PER_BANK / GROUP_SIZE;

  // Per-core queue state
  logic [CORES_PER_BANK-1:0][2:0] head;
  logic [CORES_PER_BANK-1:0][3:0] count;
  logic [CORES_PER_BANK-1:0] aged;
  logic [CORES_PER_BANK-1:0] not_empty;

  // Decode the deferral written at the next edge
  logic write;
  logic [4:0] write_index;

  assign write = p_defer && p_core[1:0] == 2'(BANK);
  assign write_index = p_core[CORE_W-1:2];

  // Find eligible cores
  // A bank written at the next edge starts no read, because each SRAM has a single port. The write only masks
  // the request flags, so it stays off the round-robin path.
  logic [CORES_PER_BANK-1:0] drain_ready;
  logic aged_found;
  logic drain_found;

  assign drain_ready = not_empty & release_bits & ~drained_mask;
  assign drain_found = |drain_ready;
  assign aged_any = aged_found && !write;
  assign drain_any = drain_found && !write;

  // Find the first eligible core above the round-robin pointer, and the first of all
  // Both searches share their prefix OR with the pointer update, so the new pointer needs no second search.
  logic [CORES_PER_BANK-1:1] rr_above;
  logic [CORES_PER_BANK-1:0] rr_upper;
  logic rr_upper_found;
  logic [CORES_PER_BANK-1:0] upper_above;
  logic [CORES_PER_BANK-1:0] ready_above;
  logic [CORES_PER_BANK-1:0] drain_first;
  logic [CORES_PER_BANK-1:0] drain_above;

  assign rr_upper = drain_ready & {rr_above, 1'b0};
  assign rr_upper_found = |rr_upper;
  assign upper_above = CORES_PER_BANK'(above_lowest(64'(rr_upper)));
  assign ready_above = CORES_PER_BANK'(above_lowest(64'(drain_ready)));
  assign drain_first = rr_upper_found ? rr_upper & ~upper_above : drain_ready & ~ready_above;
  assign drain_above = rr_upper_found ? upper_above : ready_above;

  // Pick the lowest aged core, else the round-robin drain
  logic [CORES_PER_BANK-1:0] aged_first;
  logic [5:0] candidate_position;

  assign aged_first = CORES_PER_BANK'(lowest_one(64'(aged)));
  assign candidate = aged_found ? aged_first : drain_first;
  assign candidate_position = onehot_index(64'(candidate));
  assign candidate_index = candidate_position[4:0];

  // Look up the candidate head and the write tail
  logic [2:0] candidate_head;
  logic [2:0] write_tail;

  always_comb begin
    candidate_head = '0;
    for (int i = 0; i < CORES_PER_BANK; i++) begin
      if (candidate[i]) begin
        candidate_head = candidate_head | head[i];
      end
    end
  end

  assign write_tail = head[write_index] + count[write_index][2:0];

  // Move the round-robin pointer past a drained core
  // The pointer is prepared from registered state, so the late pop only selects it.
  logic [CORES_PER_BANK-1:1] rr_popped;

  assign rr_popped = aged_found ? rr_above : drain_above[CORES_PER_BANK-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_above <= '0;
    end else if (pop) begin
      rr_above <= rr_popped;
    end
  end

  // Update head, count and age in clock-gated groups
  logic [CORES_PER_BANK-1:0] aged_kept_cores;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic gated_clk;
    logic write_here;
    logic read_here;

    assign write_here = write && write_index[4:3] == g;
    assign read_here = read_select && |candidate[g*GROUP_SIZE +: GROUP_SIZE];

    sac_clock_gate u_gate (
      .clk(clk),
      .enable(write_here || read_here || age_tick || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_core
      localparam int INDEX = g * GROUP_SIZE + j;

      logic [2:0] core_head;
      logic [3:0] core_count;
      logic core_not_empty;
      logic [7:0] age;
      logic [7:0] age_after;
      logic age_step;
      logic core_aged;
      logic push_entry;
      logic pop_entry;

      assign push_entry = write_here && write_index[2:0] == j;
      assign pop_entry = pop && candidate[INDEX];

      // Prepare the state with and without a removal
      // The pop comes late from the drain decision, so it only selects between prepared values.
      logic [2:0] head_popped;
      logic [3:0] count_popped;
      logic [3:0] count_kept;
      logic not_empty_popped;
      logic not_empty_kept;
      logic [7:0] age_kept;
      logic aged_kept;

      assign head_popped = candidate[INDEX] ? core_head + 1'b1 : core_head;
      assign count_kept = push_entry ? core_count + 1'b1 : core_count;
      assign count_popped = candidate[INDEX] ? core_count - 1'b1 : count_kept;
      assign not_empty_kept = count_kept != '0;
      assign not_empty_popped = candidate[INDEX] ? core_count != 4'd1 : not_empty_kept;

      // Age the head while the queue holds entries
      assign age_step = age_tick && core_not_empty && age != 8'hFF;
      assign age_after = age + 8'(age_step);
      assign age_kept = (push_entry && !core_not_empty) ? '0 : age_after;

      // Flag a head that reached the age limit
      // The flag is built from the values after the edge, so a removed head is never taken twice.
      assign aged_kept = age_limit != '0 && core_not_empty && age_after >= age_limit;

      // Update the queue state
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          core_head <= '0;
          core_count <= '0;
          core_not_empty <= 1'b0;
          age <= '0;
        end else if (pop) begin
          core_head <= head_popped;
          core_count <= count_popped;
          core_not_empty <= not_empty_popped;
          age <= candidate[INDEX] ? '0 : age_kept;
        end else begin
          core_count <= count_kept;
          core_not_empty <= not_empty_kept;
          age <= age_kept;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          core_aged <= 1'b0;
        end else begin
          core_aged <= aged_kept && !pop_entry;
        end
      end

      assign head[INDEX] = core_head;
      assign count[INDEX] = core_count;
      assign not_empty[INDEX] = core_not_empty;
      assign aged[INDEX] = core_aged;
      assign aged_kept_cores[INDEX] = aged_kept;
    end
  end

  // Flag an aged core for the next cycle
  // The flag equals the OR of the aged flags, so the age-out decision of the next cycle starts at a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged_found <= 1'b0;
    end else if (pop) begin
      aged_found <= |(aged_kept_cores & ~candidate);
    end else begin
      aged_found <= |aged_kept_cores;
    end
  end

  // Read for stage L
  assign l_count = count[l_index];

  // Drive the bank memory
  // The clock runs for every read that the bank may start, and the late chip enable decides whether it does.
  logic sram_clock_enable;
  logic sram_enable;
  logic [7:0] sram_addr;
  logic sram_clk;

  assign sram_clock_enable = write || read_select;
  assign sram_enable = write || read_enable;
  assign sram_addr = write ? {write_index, write_tail} : {candidate_index, candidate_head};

  sac_clock_gate u_sram_gate (
    .clk(clk),
    .enable(sram_clock_enable),
    .test_enable(scan_en),
    .gated_clk(sram_clk)
  );

  sac_bank_memory u_memory (
    .clk(sram_clk),
    .ce(sram_enable),
    .we(write),
    .addr(sram_addr),
    .wdata(p_record),
    .rdata(read_record)
  );

endmodule
