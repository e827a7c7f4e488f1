// Drain arbiter pop proof

module arbiter_pop_proof
  import sac_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] drain_wait,
  input  logic [BANKS-1:0] aged_any,
  input  logic [BANKS-1:0] drain_any,
  input  logic [BANKS-1:0][CORES_PER_BANK-1:0] candidate,
  input  logic [BANKS-1:0][4:0] candidate_index,
  input  sac_record_t [BANKS-1:0] bank_record,
  input  logic l_push,
  input  logic trk_ok,
  input  logic quiet_over,
  input  logic credit_ok
);

  logic age_tick;
  logic [BANKS-1:0] read_select;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0] pop;
  logic [BANKS-1:0][CORES_PER_BANK-1:0] drained_mask;
  logic drain_go;
  logic drain_forced;
  logic drain_p;
  logic [CORE_W-1:0] drain_p_core;
  logic drain_a;
  logic [CORE_W-1:0] drain_a_core;
  logic aged_p;
  sac_record_t read_record;

  sac_drain_arbiter u_arbiter (.*);

  // ARBITER_FAULT turns the assertion round, for the planted case
`ifdef ARBITER_FAULT
  always_comb assert ((pop & read_select) == '0);
`else
  always_comb assert ((pop & ~read_select) == '0);
`endif

endmodule
