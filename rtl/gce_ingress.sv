// Ingress unit

module gce_ingress
  import gce_pkg::*;
(
  input  logic           clk,
  input  logic           rst,
  input  logic           port_reset,
  input  logic           scan_en,

  input  logic [255:0]   s_axis_tdata,
  input  logic           s_axis_tvalid,
  input  logic           s_axis_tlast,
  input  logic [1:0]     s_axis_tuser,
  output logic           s_axis_tready,

  output logic [127:0]   cfg_offset,
  output logic [61:0]    cfg_session,
  output logic [1407:0]  cfg_round_keys,
  output logic           cfg_start,
  output logic           cfg_valid,

  output logic           seed_we,
  output logic [5:0]     seed_addr,
  output logic [255:0]   seed_wdata,

  output logic           cor_valid,
  output logic [255:0]   cor_data,
  input  logic           cor_ready,

  output logic           ins_valid,
  output logic [31:0]    ins_word,
  output logic           ins_error,
  output logic [7:0]     ins_error_code,
  input  logic           ins_ready,

  input  logic           seq_idle,
  input  logic           halted
);

  localparam logic [6:0] CONFIG_LAST_BEAT = 7'(CONFIG_BEATS - 1);
  localparam logic [6:0] CONFIG_FIRST_SEED_BEAT = 7'd7;
  localparam logic [5:0] CORRECTION_LAST_BEAT = 6'(CORRECTION_BEATS - 1);

  // Input register
  logic          input_clock;
  logic [255:0]  beat_data;
  logic          beat_last;
  logic [1:0]    beat_kind;
  logic          beat_offered;
  logic          beat_armed;
  logic          beat_stuck;
  logic          beat_valid;

  // Skid register
  logic          held_clock;
  logic          held_load;
  logic          held_valid;
  logic          held_valid_next;
  logic [255:0]  held_data;
  logic          held_last;
  logic [1:0]    held_kind;

  // Head of the stream
  logic          head_valid;
  logic [255:0]  head_data;
  logic          head_last;
  logic [1:0]    head_kind;
  logic          head_done;
  logic [7:0]    head_live;
  logic [7:0]    head_malformed;
  logic [7:0]    error_code;
  logic [7:0]    held_error_code;
  logic [7:0]    beat_error_code;
  logic          config_final;
  logic          correction_final;
  logic          head_error;

  // Packet state
  logic          config_active;
  logic [6:0]    config_beat;
  logic          correction_active;
  logic [5:0]    correction_beat;
  logic          error_posted;
  logic          discarding;
  logic          config_idle;

  // Head actions
  logic          take_config_first;
  logic          take_config_next;
  logic          take_correction;
  logic          take_instruction;
  logic          post_error;
  logic          push_malformed;

  // Configuration registers
  logic          offset_clock;
  logic [5:0]    key_write;

  // Correction FIFO
  logic [1:0]    cor_entry_valid;
  logic [255:0]  cor_first_data;
  logic [255:0]  cor_second_data;
  logic          cor_first_clock;
  logic          cor_second_clock;
  logic          cor_push;
  logic          cor_pop;
  logic          cor_load_first;
  logic          cor_load_second;

  // Instruction FIFO
  logic [1:0]    ins_entry_valid;
  logic [255:0]  ins_first_data;
  logic          ins_first_marker;
  logic [7:0]    ins_first_code;
  logic [7:0]    ins_first_live;
  logic [255:0]  ins_second_data;
  logic          ins_second_marker;
  logic [7:0]    ins_second_code;
  logic [7:0]    ins_second_live;
  logic          ins_first_clock;
  logic          ins_second_clock;
  logic          ins_push;
  logic          ins_pop;
  logic          ins_load_first;
  logic          ins_load_second;
  logic          push_marker_flag;
  logic [7:0]    push_code;
  logic [7:0]    push_live;

  // Instruction unpacking
  logic [7:0]    select_onehot;
  logic [7:0]    live_remaining;
  logic [31:0]   selected_word;
  logic          format_error;
  logic          drain;
  logic          emit;
  logic          error_sent;
  logic          output_clock;

  // Capture the bus while ready
  gce_clock_gate u_input_gate (
    .clk_in(clk),
    .enable(s_axis_tready),
    .test_enable(scan_en),
    .clk_out(input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat_data <= s_axis_tdata;
    beat_last <= s_axis_tlast;
    beat_kind <= s_axis_tuser;
  end

  // Qualify the captured beat
  always_ff @(posedge clk) begin
    beat_offered <= s_axis_tvalid;
    beat_armed <= s_axis_tready;
  end

  assign beat_valid = (beat_offered & beat_armed) | beat_stuck;

  // Select the head beat
  assign head_valid = held_valid | beat_valid;
  assign head_data = held_valid ? held_data : beat_data;
  assign head_last = held_valid ? held_last : beat_last;
  assign head_kind = held_valid ? held_kind : beat_kind;

  // Mark live and malformed instruction slots
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      head_live[n] = ~(&head_data[32*n +: 32]);
      head_malformed[n] = (head_data[32*n + 30 +: 2] == OP_INPUT) & (head_data[32*n + 16 +: 2] != 2'b00);
    end
  end

  // Check both candidates for the head
  // Each candidate is checked from its own register and the result is picked
  // by the skid flag last, which keeps the wide select fanout off the checks.
  function automatic logic [7:0] beat_error(
    input logic [1:0] kind,
    input logic       last,
    input logic       offset_bit0,
    input logic       in_config,
    input logic       config_end,
    input logic       in_correction,
    input logic       correction_end,
    input logic       configured
  );
    beat_error = 8'd0;
    if (kind == 2'b11) begin
      beat_error = ERR_KIND;
    end
    else if (in_config) begin
      if (kind != KIND_CONFIG || last != config_end) begin
        beat_error = ERR_CONFIG_LENGTH;
      end
    end
    else if (in_correction) begin
      if (kind != KIND_CORRECTION || last != correction_end) begin
        beat_error = ERR_CORRECTION_LENGTH;
      end
    end
    else if (kind == KIND_CONFIG) begin
      if (!offset_bit0) begin
        beat_error = ERR_OFFSET_BIT0;
      end
      else if (last) begin
        beat_error = ERR_CONFIG_LENGTH;
      end
    end
    else if (!configured) begin
      beat_error = ERR_NOT_CONFIGURED;
    end
    else if (kind == KIND_CORRECTION && last) begin
      beat_error = ERR_CORRECTION_LENGTH;
    end
  endfunction

  assign config_final = config_beat == CONFIG_LAST_BEAT;
  assign correction_final = correction_beat == CORRECTION_LAST_BEAT;
  assign held_error_code = beat_error(held_kind, held_last, held_data[0], config_active, config_final, correction_active, correction_final, cfg_valid);
  assign beat_error_code = beat_error(beat_kind, beat_last, beat_data[0], config_active, config_final, correction_active, correction_final, cfg_valid);
  assign error_code = held_valid ? held_error_code : beat_error_code;

  assign head_error = error_code != 8'd0;
  assign discarding = error_posted | halted;
  assign config_idle = seq_idle & ~ins_entry_valid[0] & ~ins_valid;

  // Route the head beat
  assign take_config_first = head_valid & ~discarding & ~head_error & ~config_active & (head_kind == KIND_CONFIG) & config_idle;
  assign take_config_next = head_valid & ~discarding & ~head_error & config_active;
  assign take_correction = head_valid & ~discarding & ~head_error & (head_kind == KIND_CORRECTION) & ~cor_entry_valid[1];
  assign take_instruction = head_valid & ~discarding & ~head_error & (head_kind == KIND_INSTRUCTION) & ~ins_entry_valid[1];
  assign post_error = head_valid & ~discarding & head_error & ~ins_entry_valid[1];
  assign head_done = head_valid & (discarding | take_config_first | take_config_next | take_correction | take_instruction | post_error);

  // Park a beat that cannot move
  assign held_load = beat_valid & (held_valid ? head_done : ~head_done);
  assign held_valid_next = held_valid ? (~head_done | beat_valid) : (beat_valid & ~head_done);

  gce_clock_gate u_held_gate (
    .clk_in(clk),
    .enable(held_load),
    .test_enable(scan_en),
    .clk_out(held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= beat_data;
    held_last <= beat_last;
    held_kind <= beat_kind;
  end

  // Keep ready one beat ahead of the skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      beat_stuck <= 1'b0;
    end
    else begin
      held_valid <= held_valid_next;
      beat_stuck <= held_valid & ~head_done & beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset || rst) begin
      s_axis_tready <= 1'b0;
    end
    else begin
      s_axis_tready <= ~held_valid_next;
    end
  end

  // Track packets and errors
  always_ff @(posedge clk) begin
    if (rst) begin
      config_active <= 1'b0;
      config_beat <= 7'd0;
      correction_active <= 1'b0;
      correction_beat <= 6'd0;
      error_posted <= 1'b0;
      cfg_start <= 1'b0;
      cfg_valid <= 1'b0;
    end
    else begin
      cfg_start <= take_config_first;
      if (take_config_first) begin
        config_active <= 1'b1;
        config_beat <= 7'd1;
        cfg_valid <= 1'b0;
      end
      if (take_config_next) begin
        config_beat <= config_beat + 7'd1;
        if (head_last) begin
          config_active <= 1'b0;
          cfg_valid <= 1'b1;
        end
      end
      if (take_correction) begin
        correction_beat <= correction_beat + 6'd1;
        correction_active <= ~head_last;
      end
      if (post_error || push_malformed) begin
        error_posted <= 1'b1;
      end
    end
  end

  // Write offset and session on the first beat
  gce_clock_gate u_offset_gate (
    .clk_in(clk),
    .enable(take_config_first),
    .test_enable(scan_en),
    .clk_out(offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    cfg_offset <= head_data[127:0];
    cfg_session <= head_data[189:128];
  end

  // Write round keys two a beat
  for (genvar pair = 0; pair < 6; pair++) begin : g_key_pair
    logic          key_clock;
    logic [127:0]  key_even;

    assign key_write[pair] = take_config_next & (config_beat == 7'(pair + 1));

    gce_clock_gate u_key_gate (
      .clk_in(clk),
      .enable(key_write[pair]),
      .test_enable(scan_en),
      .clk_out(key_clock)
    );

    always_ff @(posedge key_clock) begin
      key_even <= head_data[127:0];
    end

    assign cfg_round_keys[256*pair +: 128] = key_even;

    if (pair < 5) begin : g_odd_key
      logic [127:0]  key_odd;

      always_ff @(posedge key_clock) begin
        key_odd <= head_data[255:128];
      end

      assign cfg_round_keys[256*pair + 128 +: 128] = key_odd;
    end
  end

  // Pass seeds to the expander
  assign seed_we = take_config_next & (config_beat >= CONFIG_FIRST_SEED_BEAT);
  assign seed_addr = 6'(config_beat - CONFIG_FIRST_SEED_BEAT);
  assign seed_wdata = head_data;

  // Correction FIFO
  assign cor_push = take_correction;
  assign cor_pop = cor_entry_valid[0] & cor_ready;
  assign cor_load_first = (cor_pop & cor_entry_valid[1]) | (cor_push & (~cor_entry_valid[0] | cor_pop));
  assign cor_load_second = cor_push & cor_entry_valid[0] & ~cor_pop;

  always_ff @(posedge clk) begin
    if (rst || take_config_first) begin
      cor_entry_valid <= 2'b00;
    end
    else begin
      cor_entry_valid[0] <= cor_entry_valid[1] | (cor_entry_valid[0] & ~cor_pop) | cor_push;
      cor_entry_valid[1] <= (cor_entry_valid[1] & ~cor_pop) | (cor_push & cor_entry_valid[0] & ~cor_pop);
    end
  end

  gce_clock_gate u_cor_first_gate (
    .clk_in(clk),
    .enable(cor_load_first),
    .test_enable(scan_en),
    .clk_out(cor_first_clock)
  );

  gce_clock_gate u_cor_second_gate (
    .clk_in(clk),
    .enable(cor_load_second),
    .test_enable(scan_en),
    .clk_out(cor_second_clock)
  );

  always_ff @(posedge cor_first_clock) begin
    cor_first_data <= cor_entry_valid[1] ? cor_second_data : head_data;
  end

  always_ff @(posedge cor_second_clock) begin
    cor_second_data <= head_data;
  end

  assign cor_valid = cor_entry_valid[0];
  assign cor_data = cor_first_data;

  // Instruction FIFO
  assign ins_push = take_instruction | post_error;
  assign push_malformed = take_instruction & (head_malformed != 8'd0);
  assign push_marker_flag = post_error;
  assign push_code = error_code;
  assign push_live = post_error ? 8'b0000_0001 : head_live;

  assign ins_load_first = (ins_pop & ins_entry_valid[1]) | (ins_push & (~ins_entry_valid[0] | ins_pop));
  assign ins_load_second = ins_push & ins_entry_valid[0] & ~ins_pop;

  always_ff @(posedge clk) begin
    if (rst || halted) begin
      ins_entry_valid <= 2'b00;
    end
    else begin
      ins_entry_valid[0] <= ins_entry_valid[1] | (ins_entry_valid[0] & ~ins_pop) | ins_push;
      ins_entry_valid[1] <= (ins_entry_valid[1] & ~ins_pop) | (ins_push & ins_entry_valid[0] & ~ins_pop);
    end
  end

  gce_clock_gate u_ins_first_gate (
    .clk_in(clk),
    .enable(ins_load_first),
    .test_enable(scan_en),
    .clk_out(ins_first_clock)
  );

  gce_clock_gate u_ins_second_gate (
    .clk_in(clk),
    .enable(ins_load_second),
    .test_enable(scan_en),
    .clk_out(ins_second_clock)
  );

  always_ff @(posedge ins_first_clock) begin
    if (ins_entry_valid[1]) begin
      ins_first_data <= ins_second_data;
      ins_first_marker <= ins_second_marker;
      ins_first_code <= ins_second_code;
    end
    else begin
      ins_first_data <= head_data;
      ins_first_marker <= push_marker_flag;
      ins_first_code <= push_code;
    end
  end

  always_ff @(posedge ins_second_clock) begin
    ins_second_data <= head_data;
    ins_second_marker <= push_marker_flag;
    ins_second_code <= push_code;
    ins_second_live <= push_live;
  end

  // Clear each slot of the head beat as it leaves
  always_ff @(posedge clk) begin
    if (ins_load_first) begin
      ins_first_live <= ins_entry_valid[1] ? ins_second_live : push_live;
    end
    else if (emit) begin
      ins_first_live <= live_remaining;
    end
  end

  // Pick the first live slot
  assign select_onehot = ins_first_live & ~(ins_first_live - 8'd1);
  assign live_remaining = ins_first_live & ~select_onehot;

  always_comb begin
    selected_word = 32'd0;
    for (int n = 0; n < 8; n++) begin
      if (select_onehot[n]) begin
        selected_word = selected_word | ins_first_data[32*n +: 32];
      end
    end
  end

  assign format_error = ~ins_first_marker & (selected_word[31:30] == OP_INPUT) & (selected_word[17:16] != 2'b00);

  // Hand one instruction a cycle to the sequencer
  // A beat of padding alone is stored like any other and dropped here, so
  // that the push decision does not wait for the padding compare.
  assign drain = ins_entry_valid[0] & ~halted & ~error_sent;
  assign emit = drain & (ins_first_live != 8'd0) & (~ins_valid | ins_ready);
  assign ins_pop = (emit & (live_remaining == 8'd0)) | (drain & (ins_first_live == 8'd0));

  gce_clock_gate u_output_gate (
    .clk_in(clk),
    .enable(emit),
    .test_enable(scan_en),
    .clk_out(output_clock)
  );

  always_ff @(posedge output_clock) begin
    ins_word <= ins_first_marker ? 32'd0 : selected_word;
    ins_error <= ins_first_marker | format_error;
    if (ins_first_marker) begin
      ins_error_code <= ins_first_code;
    end
    else if (format_error) begin
      ins_error_code <= ERR_INPUT_FORMAT;
    end
    else begin
      ins_error_code <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || halted) begin
      ins_valid <= 1'b0;
    end
    else begin
      ins_valid <= emit | (ins_valid & ~ins_ready);
    end
  end

  // Stop after the first error leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      error_sent <= 1'b0;
    end
    else if (emit && (ins_first_marker || format_error)) begin
      error_sent <= 1'b1;
    end
  end

endmodule
