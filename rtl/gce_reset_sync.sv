// Reset synchronizer

module gce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset,
  output logic core_reset
);

  logic sync_first;
  logic sync_second;
  logic port_reset_q;
  logic core_reset_q;

  // Synchronize both edges of the external reset
  always_ff @(posedge clk) begin
    sync_first <= ~rst_n;
    sync_second <= sync_first;
  end

  // Release the ports first and the core one cycle later
  always_ff @(posedge clk) begin
    port_reset_q <= sync_second;
    core_reset_q <= port_reset_q;
  end

  // Mask after the registers because scan shift loads them with any value
  assign port_reset = port_reset_q & ~test_mode;
  assign core_reset = core_reset_q & ~test_mode;

endmodule
