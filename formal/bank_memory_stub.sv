// Bank memory stand-in for the proofs

module sac_bank_memory (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Return the clock, enables and address as read data, so that comparing the read data compares every SRAM
  // input that the bank computes. The write data is the bank's own input, and nothing in the bank reads rdata.
  assign rdata = {117'b0, clk, ce, we, addr};

endmodule
