// Clock mux

module gce_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build the mux from fixed kit cells so the clock root keeps its pins.
  // Select is a static mode pin, so the AND-OR form needs no glitch guard.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk_a),
    .A2(select_n),
    .B1(clk_b),
    .B2(select),
    .Y(clk_out)
  );

endmodule
