// Clock gate

module gce_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  // Instantiate the kit's integrated clock gate so that the enable latch
  // stays transparent low and no glitch can reach the gated branch.
  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk_in),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(clk_out)
  );

endmodule
