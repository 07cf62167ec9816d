// SRAM enable duty

module gce_sram_duty (
  input logic clk,
  input logic ce,
  input logic rst_n,
  input logic test_mode,
  input logic core_reset
);

  localparam int MINIMUM_RESET = 4;

  longint cycles = 0;
  longint enabled = 0;
  longint unknown = 0;
  int low_edges = 0;
  bit counting = 1'b0;

  // Count every edge from the first one after a complete reset (rst_n low on
  // four edges in a row with test_mode low), later resets and stalls included.
  // The enable is still unknown at that first edge, because the synchronized
  // reset reaches the registers only there, so only an unknown enable outside
  // the core reset is a fault.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && low_edges >= MINIMUM_RESET) counting = 1'b1;
    if (rst_n === 1'b0 && test_mode === 1'b0) low_edges++;
    else low_edges = 0;
    if (counting) begin
      cycles++;
      if (ce === 1'b1) enabled++;
      else if (ce !== 1'b0 && core_reset === 1'b0) unknown++;
    end
  end

  // Name the wrapper from the engine down. The path runs through the bench's
  // engine instance (dut) and ends with this instance.
  function automatic string wrapper_name(string path);
    int first = 0;
    int last = path.len();
    for (int i = 0; i < path.len(); i++) begin
      if (first == 0 && path.substr(i, i + 4) == ".dut.") first = i + 5;
      if (path[i] == ".") last = i;
    end
    return path.substr(first, last - 1);
  endfunction

  // Report at the end of the run, from a block without declarations, since a
  // simulator can name such a block in the path
  string test;
  string line;

  final begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    line = $sformatf("sram duty: %s %s %0d/%0d = ", test, wrapper_name($sformatf("%m")), enabled, cycles);
    if (cycles > 0) line = {line, $sformatf("%0.1f%%", 100.0 * enabled / cycles)};
    else line = {line, "none"};
    if (unknown > 0) line = {line, $sformatf(", ce unknown in %0d cycles", unknown)};
    $display("%s", line);
  end

endmodule

// Bind to every SRAM wrapper, with the engine's reset and mode ports and core reset
bind gce_sram_128x64 gce_sram_duty u_sram_duty (
  .clk(clk),
  .ce(ce),
  .rst_n(gce_engine.rst_n),
  .test_mode(gce_engine.test_mode),
  .core_reset(gce_engine.core_reset)
);

bind gce_sram_256x128 gce_sram_duty u_sram_duty (
  .clk(clk),
  .ce(ce),
  .rst_n(gce_engine.rst_n),
  .test_mode(gce_engine.test_mode),
  .core_reset(gce_engine.core_reset)
);

bind gce_sram_64x256 gce_sram_duty u_sram_duty (
  .clk(clk),
  .ce(ce),
  .rst_n(gce_engine.rst_n),
  .test_mode(gce_engine.test_mode),
  .core_reset(gce_engine.core_reset)
);
