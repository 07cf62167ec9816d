// Reorder buffer

module gce_reorder
  import gce_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           cfg_start,

  input  logic           lbl_valid,
  input  logic [255:0]   lbl_data,
  output logic           lbl_ready,

  input  logic           ot_query_valid,
  input  logic [15:0]    ot_query_index,
  output logic [1:0]     ot_status,
  input  logic           ot_take,
  output logic           ot_label_valid,
  output logic [127:0]   ot_label
);

  // Label state
  logic [127:0]  word_filled;
  logic [255:0]  label_consumed;
  logic          state_clock;
  logic          state_update;

  // Oldest unconsumed index and fill position
  logic [15:0]   oldest;
  logic [6:0]    fill_word;
  logic [7:0]    oldest_after;
  logic          oldest_consumed;
  logic          oldest_consumed_next;
  logic          oldest_leaves_word;
  logic          ready_here;
  logic          ready_after;
  logic          ready_next;
  logic          lbl_ready_q;

  // Lookup
  logic [7:0]    oldest_next_block;
  logic          in_window;
  logic          query_filled;
  logic          query_consumed;

  // Refill and read
  logic          refill;
  logic          read_pending;
  logic [6:0]    read_word;
  logic          read_half;
  logic          label_bank;
  logic          label_half;
  logic [1:0]    bank_select;
  logic [1:0]    bank_write;
  logic [255:0]  bank_rdata [0:1];

  // Look up the oldest label a cycle ahead
  // Both outcomes of this cycle's move are looked up and picked by the move,
  // so that the move itself comes from a register. No take meets a moving
  // oldest index, because the status is WAIT while it moves.
  assign oldest_leaves_word = oldest_consumed & oldest[0];

  always_comb begin
    if (oldest_consumed) begin
      oldest_consumed_next = word_filled[oldest_after[7:1]] & label_consumed[oldest_after];
    end
    else begin
      oldest_consumed_next = word_filled[oldest[7:1]] & (label_consumed[oldest[7:0]] | (ot_take & (ot_query_index[7:0] == oldest[7:0])));
    end
  end

  // Refill a word once the oldest index has passed it
  assign lbl_ready = lbl_ready_q & ~cfg_start;
  assign refill = lbl_valid & lbl_ready;

  assign ready_here = ~word_filled[fill_word] | (oldest_leaves_word & (oldest[7:1] == fill_word));
  assign ready_after = ~word_filled[7'(fill_word + 7'd1)] | (oldest_leaves_word & (oldest[7:1] == 7'(fill_word + 7'd1)));
  assign ready_next = (refill ? ready_after : ready_here) & ~(ot_take & (ot_query_index[1] == (fill_word[0] ^ refill)));

  // Update label state
  assign state_update = rst | cfg_start | refill | ot_take | oldest_leaves_word;

  gce_clock_gate u_state_gate (
    .clk_in(clk),
    .enable(state_update),
    .test_enable(scan_en),
    .clk_out(state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (rst || cfg_start) begin
      word_filled <= '0;
    end
    else begin
      if (refill) begin
        word_filled[fill_word] <= 1'b1;
        label_consumed[{fill_word, 1'b0}] <= 1'b0;
        label_consumed[{fill_word, 1'b1}] <= 1'b0;
      end
      if (ot_take) begin
        label_consumed[ot_query_index[7:0]] <= 1'b1;
      end
      if (oldest_leaves_word) begin
        word_filled[oldest[7:1]] <= 1'b0;
      end
    end
  end

  // Advance the oldest index one label a cycle
  always_ff @(posedge clk) begin
    if (rst || cfg_start) begin
      oldest <= 16'd0;
      oldest_after <= 8'd1;
      oldest_consumed <= 1'b0;
      fill_word <= 7'd0;
      lbl_ready_q <= 1'b0;
    end
    else begin
      oldest_consumed <= oldest_consumed_next;
      lbl_ready_q <= ready_next;
      if (oldest_consumed) begin
        oldest <= oldest + 16'd1;
        oldest_after <= oldest_after + 8'd1;
      end
      if (refill) begin
        fill_word <= fill_word + 7'd1;
      end
    end
  end

  // Check the window
  // Compare the query by its upper and lower byte to keep a 16-bit
  // subtraction off the path from the query. With the oldest index odd the
  // window ends one label short, at the even index below the oldest's low byte.
  assign oldest_next_block = oldest[15:8] + 8'd1;
  assign in_window = ((ot_query_index[15:8] == oldest[15:8]) & (ot_query_index[7:0] >= oldest[7:0]))
                   | ((ot_query_index[15:8] == oldest_next_block) & (ot_query_index[7:0] < {oldest[7:1], 1'b0}));
  assign query_filled = word_filled[ot_query_index[7:1]];
  assign query_consumed = label_consumed[ot_query_index[7:0]];

  // Register the status of this cycle's query
  always_ff @(posedge clk) begin
    if (rst || cfg_start || !ot_query_valid || ot_take || oldest_consumed) begin
      ot_status <= OT_WAIT;
    end
    else if (!in_window) begin
      ot_status <= OT_ERR_WINDOW;
    end
    else if (!query_filled) begin
      ot_status <= OT_WAIT;
    end
    else if (query_consumed) begin
      ot_status <= OT_ERR_CONSUMED;
    end
    else begin
      ot_status <= OT_READY;
    end
  end

  // Read the taken label in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      ot_label_valid <= 1'b0;
    end
    else begin
      read_pending <= ot_take;
      ot_label_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (ot_take) begin
      read_word <= ot_query_index[7:1];
      read_half <= ot_query_index[0];
    end
    if (read_pending) begin
      label_bank <= read_word[0];
      label_half <= read_half;
    end
  end

  // Interleave words over the two macros
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = refill & (fill_word[0] == 1'(bank));
    assign bank_select[bank] = bank_write[bank] | (read_pending & (read_word[0] == 1'(bank)));

    gce_sram_64x256 u_ram (
      .clk(clk),
      .ce(bank_select[bank]),
      .we(bank_write[bank]),
      .addr(bank_write[bank] ? fill_word[6:1] : read_word[6:1]),
      .wdata(lbl_data),
      .rdata(bank_rdata[bank])
    );
  end

  // Select the label from the macro output
  always_comb begin
    if (label_half) begin
      ot_label = label_bank ? bank_rdata[1][255:128] : bank_rdata[0][255:128];
    end
    else begin
      ot_label = label_bank ? bank_rdata[1][127:0] : bank_rdata[0][127:0];
    end
  end

endmodule
