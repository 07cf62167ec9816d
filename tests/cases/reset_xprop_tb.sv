// Reset from unknown state

module reset_xprop_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import gce_pkg::*;

  localparam realtime HALF_PERIOD = 0.46875;
  localparam int MINIMUM_RESET = 4;
  localparam int READY_LIMIT = 8;
  localparam int IDLE_CYCLES = 16;
  localparam int CONFIG_BEATS_SENT = 8;
  localparam int BEAT_LIMIT = 64;

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic [255:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [1:0]   s_axis_tuser = '0;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [1:0]   m_axis_tuser;
  logic         m_axis_tready = 1'b1;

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

  always #HALF_PERIOD clk = ~clk;

  // Check the control outputs after every rising edge once reset has ended
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_cycles [string];
  int first_unknown [string];

  function automatic void note_unknown(string name);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = cycle;
      $display("reset: %s is unknown %0d cycles after release", name, cycle);
    end
    unknown_cycles[name]++;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(s_axis_tready)) note_unknown("s_axis_tready");
      if ($isunknown(m_axis_tvalid)) note_unknown("m_axis_tvalid");
      if ($isunknown(m_axis_tlast)) note_unknown("m_axis_tlast");
      if ($isunknown(m_axis_tuser)) note_unknown("m_axis_tuser");
      if ($isunknown(scan_out)) note_unknown("scan_out");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) note_unknown("m_axis_tdata while m_axis_tvalid");
      cycle++;
    end
  end

  // Offer one beat from a falling edge and hold it until the handshake. The
  // ready output only changes on rising edges, so its value here is the one
  // that the next rising edge sees.
  task automatic send_beat(input logic [255:0] data, input int beat);
    int waited = 0;
    s_axis_tdata = data;
    s_axis_tuser = KIND_CONFIG;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b1;
    while (s_axis_tready !== 1'b1 && waited < BEAT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      $error("reset: configuration beat %0d not accepted within %0d cycles", beat, BEAT_LIMIT);
    end
    else begin
      $display("reset: configuration beat %0d accepted %0d cycles after release", beat, cycle);
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    int waited;
    logic [255:0] beat_data;
    int failures;

    // Hold rst_n low on the minimum number of rising edges from an unknown state
    repeat (MINIMUM_RESET) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("reset: rst_n released after %0d rising edges of clk, checking the outputs", MINIMUM_RESET);

    // Wait for the ingress to open
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      $error("reset: s_axis_tready is not high %0d rising edges after release", READY_LIMIT);
    end
    else begin
      $display("reset: s_axis_tready high %0d rising edges after release", waited);
    end

    // Stay idle, then send the first beats of a configuration
    repeat (IDLE_CYCLES) @(negedge clk);
    for (int beat = 0; beat < CONFIG_BEATS_SENT; beat++) begin
      beat_data = {8{32'h9e37_79b9 ^ 32'(beat)}};
      if (beat == 0) begin
        beat_data[0] = 1'b1;
      end
      send_beat(beat_data, beat);
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    // Report every output that was unknown
    failures = 0;
    foreach (unknown_cycles[name]) begin
      $error("reset: %s unknown in %0d of %0d cycles, first %0d cycles after release",
             name, unknown_cycles[name], cycle, first_unknown[name]);
      failures++;
    end
    if (failures == 0) begin
      $display("reset: %0d cycles checked, no control output unknown: PASS", cycle);
    end
    else begin
      $display("reset: %0d cycles checked, %0d %s unknown: FAIL", cycle, failures, failures == 1 ? "output" : "outputs");
    end
    $finish;
  end

endmodule
