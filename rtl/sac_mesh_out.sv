// SAC stash-snoop output

module sac_mesh_out
  import sac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic ms_stash_credit,
  input  logic take,
  output logic credit_ok,

  input  logic stash_p,
  input  logic drain_p,
  input  sac_record_t p_record,
  input  sac_record_t drain_record,
  input  logic [TAG_W-1:0] alloc_tag,

  output logic ms_stash_valid,
  output logic [STASH_W-1:0] ms_stash_flit
);

  localparam int CREDIT_W = $clog2(MESH_CREDIT_MAX + 1);

  // Count mesh credits
  // A credit is registered first, so a decision sees it two cycles after it is at the port.
  logic credit_in;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_up;
  logic [CREDIT_W-1:0] credits_down;
  logic [CREDIT_W-1:0] credits_next;

  assign credit_ok = credits != '0;

  // Prepare both steps so that the late take only selects
  assign credits_up = credits + 1'b1;
  assign credits_down = credits - 1'b1;

  always_comb begin
    if (credit_in == take) begin
      credits_next = credits;
    end else if (credit_in) begin
      credits_next = credits_up;
    end else begin
      credits_next = credits_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= ms_stash_credit;
      credits <= credits_next;
    end
  end

  // Build the stash snoop
  sac_record_t record;
  sac_stash_t stash;

  assign record = drain_p ? drain_record : p_record;

  always_comb begin
    stash = '0;
    if (stash_p) begin
      stash.addr = record.addr;
      stash.core = record.core;
      stash.txn = record.txn;
      stash.buf_id = record.buf_id;
      stash.tag = alloc_tag;
      stash.opcode = record.opcode;
      stash.attr = record.attr;
    end
  end

  // Register the stash snoop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ms_stash_valid <= 1'b0;
      ms_stash_flit <= '0;
    end else begin
      ms_stash_valid <= stash_p;
      ms_stash_flit <= stash;
    end
  end

endmodule
