// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAIN_COUNT = 16;
  localparam int PROGRESS_INTERVAL = 256;

  logic                   clk = 1'b0;
  logic                   scan_clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;
  logic [255:0]           s_axis_tdata = '0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tlast = 1'b0;
  logic [1:0]             s_axis_tuser = '0;
  wire                    s_axis_tready;
  wire  [255:0]           m_axis_tdata;
  wire                    m_axis_tvalid;
  wire                    m_axis_tlast;
  wire  [1:0]             m_axis_tuser;
  logic                   m_axis_tready = 1'b0;

  gce_engine dut (
    .clk(clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

  // Run the scan clock at 5 ns, first rising edge at 7.5 ns
  initial begin
    #5;
    forever #2.5 scan_clk = ~scan_clk;
  end

  // Shift a random pattern into every chain and record both sides
  initial begin
    int cycles;
    int seed;
    string trace_name;
    int trace;
    logic [CHAIN_COUNT-1:0] observed;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $display("scan shift: +cycles=N and +trace=FILE are required");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("scan shift: cannot write %s", trace_name);
      $fatal(1);
    end

    // Sample scan_out before each new bit, so line t holds the output after t
    // shifts. Each input toggles with a probability of 1/8, which keeps the
    // functional logic, where the simulator spends its time, quieter than a
    // random pattern would, and still gives every chain its own sequence.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      observed = scan_out;
      scan_in = scan_in ^ ($random(seed) & $random(seed) & $random(seed));
      $fdisplay(trace, "%b %b", scan_in, observed);
      if (cycle % PROGRESS_INTERVAL == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
      @(negedge scan_clk);
    end

    $fclose(trace);
    $display("scan shift: %0d cycles done", cycles);
    $finish;
  end

endmodule
