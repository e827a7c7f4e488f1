// Reset synchronizer

module sac_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Pass the reset pin through in scan mode so that the tester controls reset. An OR stands for the mux, which it
  // equals because the second stage is low whenever the pin is low. Unlike the mapped mux, it leaves no gate from
  // the pin to the reset tree while scan_mode is held at 0.
  assign rst_n_out = second_stage || (scan_mode && rst_n_in);

endmodule
