// Clock-gate mutant proof

module gate_mutant_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   age_limit,
  input  logic         age_tick,
  input  logic [4:0]   l_index,
  input  logic         p_defer,
  input  logic [6:0]   p_core,
  input  logic [127:0] p_record,
  input  logic [31:0]  release_bits,
  input  logic [31:0]  drained_mask,
  input  logic         read_select,
  input  logic         read_enable,
  input  logic         pop
);

  logic trigger;

  miter u_miter (
    .in_clk(clk),
    .in_rst_n(rst_n),
    .in_scan_en(scan_en),
    .in_age_limit(age_limit),
    .in_age_tick(age_tick),
    .in_l_index(l_index),
    .in_p_defer(p_defer),
    .in_p_core(p_core),
    .in_p_record(p_record),
    .in_release_bits(release_bits),
    .in_drained_mask(drained_mask),
    .in_read_select(read_select),
    .in_read_enable(read_enable),
    .in_pop(pop),
    .trigger(trigger)
  );

  // Pop only a bank selected for reading, as the drain arbiter's proof shows
  always @* begin
    assume (!pop || read_select);
    assert (!trigger);
  end

endmodule
