// Bank memory, two 256 x 64 SRAMs

module sac_bank_memory (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  sac_sram_256x64 u_sram_low (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[63:0]),
    .rdata(rdata[63:0])
  );

  sac_sram_256x64 u_sram_high (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[127:64]),
    .rdata(rdata[127:64])
  );

endmodule
