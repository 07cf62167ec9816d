// Egress record buffer

module gce_egress (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_reset,
  input  logic             scan_en,

  // Reservation
  input  logic             egr_reserve,
  output logic             egr_ready,
  output logic [2:0]       egr_reserve_tag,

  // Wide fill (tables and garbler labels)
  input  logic             egr_wide_valid,
  input  logic [2:0]       egr_wide_tag,
  input  logic [1:0]       egr_wide_kind,
  input  logic [255:0]     egr_wide_data,

  // Narrow fill (decode bits and errors)
  input  logic             egr_narrow_valid,
  input  logic [2:0]       egr_narrow_tag,
  input  logic [1:0]       egr_narrow_kind,
  input  logic [63:0]      egr_narrow_data,

  // AXI4-Stream master
  output logic [255:0]     m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  output logic [1:0]       m_axis_tuser,
  input  logic             m_axis_tready
);

  localparam int ENTRIES = 8;

  // Entry storage
  logic [191:0]        entry_high [ENTRIES];
  logic [63:0]         entry_low [ENTRIES];
  logic [1:0]          entry_kind [ENTRIES];
  logic [ENTRIES-1:0]  entry_narrow;
  logic [ENTRIES-1:0]  entry_filled;

  // Pointers
  logic [ENTRIES-1:0]  head;
  logic [2:0]          tail;
  logic [3:0]          count;
  logic                head_filled;

  // Decode fill tags
  logic [ENTRIES-1:0]  wide_hit;
  logic [ENTRIES-1:0]  narrow_hit;

  assign wide_hit = {ENTRIES{egr_wide_valid}} & (ENTRIES'(1) << egr_wide_tag);
  assign narrow_hit = {ENTRIES{egr_narrow_valid}} & (ENTRIES'(1) << egr_narrow_tag);

  // Fill entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         low_clock;
    logic         high_clock;
    logic [191:0] high;
    logic [63:0]  low;
    logic [1:0]   kind;
    logic         narrow;

    gce_clock_gate u_low_gate (
      .clk_in(clk),
      .enable(wide_hit[i] | narrow_hit[i]),
      .test_enable(scan_en),
      .clk_out(low_clock)
    );

    gce_clock_gate u_high_gate (
      .clk_in(clk),
      .enable(wide_hit[i]),
      .test_enable(scan_en),
      .clk_out(high_clock)
    );

    always_ff @(posedge low_clock) begin
      if (wide_hit[i]) begin
        low <= egr_wide_data[63:0];
        kind <= egr_wide_kind;
        narrow <= 1'b0;
      end
      else begin
        low <= egr_narrow_data;
        kind <= egr_narrow_kind;
        narrow <= 1'b1;
      end
    end

    always_ff @(posedge high_clock) begin
      high <= egr_wide_data[255:64];
    end

    assign entry_high[i] = high;
    assign entry_low[i] = low;
    assign entry_kind[i] = kind;
    assign entry_narrow[i] = narrow;
  end

  // Pop into the output register
  logic                load;
  logic                pop;
  logic [ENTRIES-1:0]  head_next;
  logic [ENTRIES-1:0]  filled_hold;
  logic                stay_filled;
  logic                next_filled;

  assign load = ~m_axis_tvalid | m_axis_tready;
  assign pop = load & head_filled;
  assign head_next = {head[ENTRIES-2:0], head[ENTRIES-1]};
  assign filled_hold = entry_filled | wide_hit | narrow_hit;

  // Prepare both outcomes so that the ready input only drives the last mux
  assign stay_filled = |(filled_hold & head);
  assign next_filled = |(filled_hold & head_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= ENTRIES'(1);
      tail <= 3'd0;
      count <= 4'd0;
      entry_filled <= '0;
      head_filled <= 1'b0;
      egr_ready <= 1'b0;
    end
    else begin
      tail <= tail + 3'(egr_reserve);
      count <= count + 4'(egr_reserve) - 4'(pop);
      entry_filled <= filled_hold & ~({ENTRIES{pop}} & head);
      egr_ready <= pop | ((count + 4'(egr_reserve)) < 4'(ENTRIES));
      if (pop) begin
        head <= head_next;
        head_filled <= next_filled;
      end
      else begin
        head_filled <= stay_filled;
      end
    end
  end

  assign egr_reserve_tag = tail;

  // Select the head entry
  logic [191:0]        head_high;
  logic [63:0]         head_low;
  logic [1:0]          head_kind;
  logic                head_narrow;

  always_comb begin
    head_high = '0;
    head_low = '0;
    head_kind = '0;
    head_narrow = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      head_high = head_high | ({192{head[i]}} & entry_high[i]);
      head_low = head_low | ({64{head[i]}} & entry_low[i]);
      head_kind = head_kind | ({2{head[i]}} & entry_kind[i]);
      head_narrow = head_narrow | (head[i] & entry_narrow[i]);
    end
  end

  // Output registers
  logic                output_clock;

  gce_clock_gate u_output_gate (
    .clk_in(clk),
    .enable(pop),
    .test_enable(scan_en),
    .clk_out(output_clock)
  );

  always_ff @(posedge output_clock) begin
    m_axis_tdata <= {({192{~head_narrow}} & head_high), head_low};
  end

  // Keep the record kind known from reset on, since it is a control output
  always_ff @(posedge clk) begin
    if (rst | port_reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 2'b00;
    end
    else begin
      if (load) begin
        m_axis_tvalid <= head_filled;
      end
      if (pop) begin
        m_axis_tuser <= head_kind;
      end
    end
  end

  // Every record is a packet of one beat
  assign m_axis_tlast = m_axis_tvalid;

endmodule
