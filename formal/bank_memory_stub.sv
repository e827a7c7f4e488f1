// Bank memory for the clock-gate mutant proof. Its read data carries its clock, chip enable, write enable and
// address, so that comparing the two copies' read data compares every SRAM input that the bank computes. The
// write data is the bank's input p_record in both copies, and nothing in the bank reads the read data, so that
// equal SRAM inputs in every cycle mean equal SRAM contents and equal read data.
module sac_bank_memory (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  assign rdata = {117'b0, clk, ce, we, addr};

endmodule
