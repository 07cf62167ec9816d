// Column expander

module gce_expander
  import gce_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic [127:0]  cfg_offset,
  input  logic [61:0]   cfg_session,
  input  logic          cfg_start,
  input  logic          cfg_valid,

  input  logic          seed_we,
  input  logic [5:0]    seed_addr,
  input  logic [255:0]  seed_wdata,

  input  logic          cor_valid,
  input  logic [255:0]  cor_data,
  output logic          cor_ready,

  output logic          exp_hash_valid,
  output logic [127:0]  exp_hash_x,
  output logic [127:0]  exp_hash_tweak,
  input  logic          exp_hash_ready,
  input  logic          exp_result_valid,
  input  logic [127:0]  exp_result,

  output logic          lbl_valid,
  output logic [255:0]  lbl_data,
  input  logic          lbl_ready
);

  // Two queued seeds give a request at least every other cycle, more than
  // twice the rate at which the hash can take them.
  localparam int QUEUE_DEPTH = 2;

  // A credit comes back 22 cycles after its request (result at 21, freed once
  // landed), and the hash takes an expansion every 10/R cycles at most, so
  // 2R + 1 credits keep up with it. Every credited result must find room.
  localparam int RESULT_SLOTS = 2 * ROUND_UNITS + 1;

  logic          clear;

  logic [6:0]    fetch_column;
  logic          queue_room;
  logic          fetch;
  logic          seed_ce;
  logic [5:0]    seed_address;
  logic [255:0]  seed_rdata;
  logic          seed_landing;
  logic          seed_half;
  logic [127:0]  seed_landed;

  logic [1:0]    queue_count;
  logic [1:0]    queue_slot;
  logic [1:0]    queue_next;
  logic [127:0]  queue_seed [QUEUE_DEPTH];
  logic          accept;

  logic [63:0]   request_count;
  logic          count_clk;

  logic [2:0]    credit_used;
  logic [2:0]    credit_next;
  logic [2:0]    outstanding;
  logic          result_ours;

  logic [2:0]    held_count;
  logic [2:0]    held_write;
  logic [2:0]    held_read;
  logic          held_any;
  logic          push;
  logic          pop;
  logic [127:0]  held_result [RESULT_SLOTS];
  logic [127:0]  held_head;

  logic [7:0]    load_position;
  logic [6:0]    load_column;
  logic          load_parity;
  logic          load_open;
  logic          load_write;
  logic [127:0]  load_data;

  logic [7:0]    pick_position;
  logic [6:0]    pick_column;
  logic          pick_parity;
  logic          pick_loaded;
  logic          pick_room;
  logic          pick_read;
  logic          pick_landing;
  logic          pick_landing_parity;
  logic [127:0]  pick_data;

  logic [1:0]    correction_count;
  logic [1:0]    correction_slot;
  logic [127:0]  correction_queue [2];

  logic [6:0]    land_column;
  logic          land_parity;
  logic          mask_here;
  logic          mask_after;
  logic          column_mask;
  logic          stage_open;
  logic          consume;
  logic [127:0]  source_data;
  logic [127:0]  correction;
  logic [127:0]  column_data;
  logic [127:0]  stage_column [8];

  logic          block_done;
  logic          writing;
  logic [2:0]    write_step;
  logic [3:0]    write_block;
  logic          write_parity;
  logic          tile_written;
  logic [15:0]   stage_slice [8];
  logic [63:0]   word_even;
  logic [63:0]   word_odd;
  logic [63:0]   write_data0;
  logic [63:0]   write_data1;
  logic [6:0]    write_address;

  logic          reading;
  logic [2:0]    read_step;
  logic [3:0]    read_block;
  logic          read_parity;
  logic          read_start;
  logic          tile_read;
  logic [6:0]    read_address0;
  logic [6:0]    read_address1;

  logic [1:0]    buffer_busy;
  logic [1:0]    buffer_full;
  logic [1:0]    buffer_write;
  logic [1:0]    buffer_load;
  logic [1:0]    buffer_pick;
  logic [1:0]    buffer_read;
  logic [1:0]    buffer_ce;
  logic [1:0]    buffer_we;
  logic [6:0]    buffer_address0 [2];
  logic [6:0]    buffer_address1 [2];
  logic [63:0]   buffer_wdata0 [2];
  logic [63:0]   buffer_wdata1 [2];
  logic [63:0]   tile0_rdata;
  logic [63:0]   tile1_rdata;
  logic [63:0]   tile2_rdata;
  logic [63:0]   tile3_rdata;

  logic          gather_landing;
  logic [2:0]    gather_step;
  logic          gather_parity;
  logic          gather_swap;
  logic [63:0]   landed0;
  logic [63:0]   landed1;
  logic [127:0]  gather_data;
  logic [127:0]  gather_slot [8];
  logic          gather_full;
  logic [1:0]    gather_pair;
  logic          pair_out;
  logic [255:0]  pair_word;

  logic          stage1_valid;
  logic          stage2_valid;
  logic          stage2_load;
  logic [255:0]  stage1_word;
  logic [255:0]  stage2_word;
  logic          stage1_clk;
  logic          stage2_clk;

  // Clear on reset and at each new configuration
  assign clear = rst || cfg_start;

  // Read seeds ahead of the requests
  assign queue_room = (queue_count == 2'd0) || (queue_count == 2'd1 && !seed_landing);
  assign fetch = cfg_valid && !seed_we && queue_room;
  assign seed_ce = seed_we || fetch;
  assign seed_address = seed_we ? seed_addr : fetch_column[6:1];

  gce_sram_64x256 u_seeds (
    .clk   (clk),
    .ce    (seed_ce),
    .we    (seed_we),
    .addr  (seed_address),
    .wdata (seed_wdata),
    .rdata (seed_rdata)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      fetch_column <= 7'd0;
      seed_landing <= 1'b0;
    end else begin
      seed_landing <= fetch;
      if (fetch) begin
        fetch_column <= fetch_column + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      seed_half <= fetch_column[0];
    end
  end

  assign seed_landed = seed_half ? seed_rdata[255:128] : seed_rdata[127:0];

  // Queue requests for the hash
  assign accept = exp_hash_valid && exp_hash_ready;
  assign queue_slot = queue_count - {1'b0, accept};
  assign queue_next = queue_slot + {1'b0, seed_landing};

  for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_queue
    logic          shift;
    logic          land;
    logic          entry_clk;
    logic [127:0]  entry_next;
    logic [127:0]  seed;

    assign land = seed_landing && (queue_slot == 2'(j));

    if (j == QUEUE_DEPTH - 1) begin : g_tail
      assign shift = 1'b0;
      assign entry_next = seed_landed;
    end else begin : g_body
      assign shift = accept && (queue_count > 2'(j + 1));
      assign entry_next = land ? seed_landed : queue_seed[j + 1];
    end

    gce_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (shift || land),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      seed <= entry_next;
    end

    assign queue_seed[j] = seed;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_next;
    end
  end

  // Form the expansion tweak
  gce_clock_gate u_count_gate (
    .clk_in      (clk),
    .enable      (accept || clear),
    .test_enable (scan_en),
    .clk_out     (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (clear) begin
      request_count <= 64'd0;
    end else begin
      request_count <= request_count + 64'd1;
    end
  end

  assign exp_hash_x = queue_seed[0];
  assign exp_hash_tweak = {DOMAIN_EXPANSION, cfg_session, request_count};

  // Count credits for results
  assign credit_next = credit_used + {2'd0, accept} - {2'd0, consume};

  // Results of requests made before a new configuration are dropped. They
  // all return before the first request of the new session, because the
  // configuration packet takes 71 beats.
  assign result_ours = exp_result_valid && (outstanding != 3'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      credit_used <= 3'd0;
      outstanding <= 3'd0;
      exp_hash_valid <= 1'b0;
    end else begin
      credit_used <= credit_next;
      outstanding <= outstanding + {2'd0, accept} - {2'd0, result_ours};
      exp_hash_valid <= (queue_next != 2'd0) && (credit_next < 3'(RESULT_SLOTS));
    end
  end

  // Hold results that cannot land yet
  assign held_any = held_count != 3'd0;
  assign push = result_ours && (held_any || !consume);
  assign pop = consume && held_any;

  for (genvar k = 0; k < RESULT_SLOTS; k++) begin : g_held
    logic          entry_clk;
    logic [127:0]  result;

    gce_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (push && held_write == 3'(k)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      result <= exp_result;
    end

    assign held_result[k] = result;
  end

  always_comb begin
    held_head = held_result[0];
    for (int k = 1; k < RESULT_SLOTS; k++) begin
      if (held_read == 3'(k)) begin
        held_head = held_result[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      held_count <= 3'd0;
      held_write <= 3'd0;
      held_read <= 3'd0;
    end else begin
      held_count <= held_count + {2'd0, push} - {2'd0, pop};
      if (push) begin
        held_write <= (held_write == 3'(RESULT_SLOTS - 1)) ? 3'd0 : held_write + 3'd1;
      end
      if (pop) begin
        held_read <= (held_read == 3'(RESULT_SLOTS - 1)) ? 3'd0 : held_read + 3'd1;
      end
    end
  end

  // Load correction columns into the tile buffer of their tile
  // A packet is taken as soon as its buffer is free, not at the hash rate,
  // because the instructions behind it in the stream wait for it. Column c
  // sits at address c, in the words that its column block later overwrites.
  assign load_open = (load_column != 7'd0) || !buffer_busy[load_parity];
  assign load_write = cor_valid && load_open && !buffer_write[load_parity] && !buffer_pick[load_parity];
  assign load_data = load_column[0] ? cor_data[255:128] : cor_data[127:0];

  // Take no beat in a clearing cycle, since the column it serves is dropped
  assign cor_ready = load_write && load_column[0] && !clear;

  // Split each position into tile parity and column
  assign load_column = load_position[6:0];
  assign load_parity = load_position[7];
  assign pick_column = pick_position[6:0];
  assign pick_parity = pick_position[7];

  // Read loaded corrections ahead of the landing columns
  // The loaded flag is kept in a register, taken from next-cycle positions,
  // to keep the position compare off the path to cor_ready.
  assign pick_room = (correction_count == 2'd0) || (correction_count == 2'd1 && !pick_landing);
  assign pick_read = pick_loaded && pick_room && !buffer_write[pick_parity];

  always_ff @(posedge clk) begin
    if (clear) begin
      load_position <= 8'd0;
      pick_position <= 8'd0;
      pick_loaded <= 1'b0;
      pick_landing <= 1'b0;
    end else begin
      load_position <= load_position + {7'd0, load_write};
      pick_position <= pick_position + {7'd0, pick_read};
      pick_loaded <= (pick_position + {7'd0, pick_read}) != (load_position + {7'd0, load_write});
      pick_landing <= pick_read;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_read) begin
      pick_landing_parity <= pick_parity;
    end
  end

  assign pick_data = pick_landing_parity ? {tile3_rdata, tile2_rdata} : {tile1_rdata, tile0_rdata};

  // Queue the corrections read
  assign correction_slot = correction_count - {1'b0, consume};

  for (genvar j = 0; j < 2; j++) begin : g_correction
    logic          shift;
    logic          land;
    logic          entry_clk;
    logic [127:0]  entry_next;
    logic [127:0]  column;

    assign land = pick_landing && (correction_slot == 2'(j));

    if (j == 1) begin : g_tail
      assign shift = 1'b0;
      assign entry_next = pick_data;
    end else begin : g_body
      assign shift = consume && (correction_count > 2'(j + 1));
      assign entry_next = land ? pick_data : correction_queue[j + 1];
    end

    gce_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (shift || land),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      column <= entry_next;
    end

    assign correction_queue[j] = column;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      correction_count <= 2'd0;
    end else begin
      correction_count <= correction_slot + {1'b0, pick_landing};
    end
  end

  // Apply the correction and land the column. A column of the next block may
  // land in the last write cycle, which is the last to read the staging.
  assign stage_open = !writing || (write_step == 3'd7);
  assign consume = (held_any || result_ours) && (correction_count != 2'd0) && stage_open;

  assign source_data = held_any ? held_head : exp_result;
  assign correction = correction_queue[0];
  assign column_data = source_data ^ (correction & {128{column_mask}});

  // The offset bit is looked up a cycle early to keep the 128-way select off
  // the landing path.
  assign mask_here = cfg_offset[land_column];
  assign mask_after = cfg_offset[land_column + 7'd1];

  always_ff @(posedge clk) begin
    column_mask <= consume ? mask_after : mask_here;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      land_column <= 7'd0;
      land_parity <= 1'b0;
    end else if (consume) begin
      land_column <= land_column + 7'd1;
      if (land_column == 7'd127) begin
        land_parity <= !land_parity;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_stage
    logic          entry_clk;
    logic [127:0]  column;

    gce_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (consume && land_column[2:0] == 3'(c)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      column <= column_data;
    end

    assign stage_column[c] = column;
  end

  // Write a column block as sixteen 8x8 words
  assign block_done = consume && land_column[2:0] == 3'd7;
  assign tile_written = writing && write_step == 3'd7 && write_block == 4'd15;

  always_ff @(posedge clk) begin
    if (clear) begin
      writing <= 1'b0;
      write_step <= 3'd0;
      write_block <= 4'd0;
      write_parity <= 1'b0;
    end else if (block_done) begin
      writing <= 1'b1;
      write_step <= 3'd0;
      write_block <= land_column[6:3];
      write_parity <= land_parity;
    end else if (writing) begin
      write_step <= write_step + 3'd1;
      if (write_step == 3'd7) begin
        writing <= 1'b0;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_slice
    assign stage_slice[c] = stage_column[c][{write_step, 4'd0} +: 16];
    for (genvar r = 0; r < 8; r++) begin : g_row
      assign word_even[8 * r + c] = stage_slice[c][r];
      assign word_odd[8 * r + c] = stage_slice[c][8 + r];
    end
  end

  // Word (cb, rb) of a tile sits in macro cb[0] ^ rb[0] at address
  // {cb, rb[3:1]}, so a column block is written and a row block is read two
  // words a cycle, one in each macro.
  assign write_data0 = write_block[0] ? word_odd : word_even;
  assign write_data1 = write_block[0] ? word_even : word_odd;
  assign write_address = {write_block, write_step};

  // Read a row block, two column blocks a cycle
  assign read_start = !reading && buffer_full[read_parity] && !gather_landing && !gather_full;
  assign tile_read = reading && read_step == 3'd7 && read_block == 4'd15;
  assign read_address0 = {read_step, read_block[0], read_block[3:1]};
  assign read_address1 = {read_step, !read_block[0], read_block[3:1]};

  always_ff @(posedge clk) begin
    if (clear) begin
      reading <= 1'b0;
      read_step <= 3'd0;
      read_block <= 4'd0;
      read_parity <= 1'b0;
    end else if (read_start) begin
      reading <= 1'b1;
    end else if (reading) begin
      read_step <= read_step + 3'd1;
      if (read_step == 3'd7) begin
        reading <= 1'b0;
        read_block <= read_block + 4'd1;
      end
      if (tile_read) begin
        read_parity <= !read_parity;
      end
    end
  end

  // Track the two tile buffers
  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_busy <= 2'b00;
      buffer_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (load_write && load_column == 7'd0 && load_parity == 1'(b)) begin
          buffer_busy[b] <= 1'b1;
        end
        if (tile_written && write_parity == 1'(b)) begin
          buffer_full[b] <= 1'b1;
        end
        if (tile_read && read_parity == 1'(b)) begin
          buffer_busy[b] <= 1'b0;
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // Drive the tile buffer macros
  // A block write goes first, then a correction read, then a correction load.
  // The transposed read only meets a full buffer, which takes none of these.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign buffer_write[b] = writing && write_parity == 1'(b);
    assign buffer_pick[b] = pick_read && pick_parity == 1'(b);
    assign buffer_load[b] = load_write && load_parity == 1'(b);
    assign buffer_read[b] = reading && read_parity == 1'(b);
    assign buffer_ce[b] = buffer_write[b] || buffer_pick[b] || buffer_load[b] || buffer_read[b];
    assign buffer_we[b] = buffer_write[b] || buffer_load[b];

    always_comb begin
      if (buffer_write[b]) begin
        buffer_address0[b] = write_address;
        buffer_address1[b] = write_address;
      end else if (buffer_read[b]) begin
        buffer_address0[b] = read_address0;
        buffer_address1[b] = read_address1;
      end else if (buffer_pick[b]) begin
        buffer_address0[b] = pick_column;
        buffer_address1[b] = pick_column;
      end else begin
        buffer_address0[b] = load_column;
        buffer_address1[b] = load_column;
      end
    end

    assign buffer_wdata0[b] = buffer_write[b] ? write_data0 : load_data[63:0];
    assign buffer_wdata1[b] = buffer_write[b] ? write_data1 : load_data[127:64];
  end

  gce_sram_128x64 u_tile0 (
    .clk   (clk),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_address0[0]),
    .wdata (buffer_wdata0[0]),
    .rdata (tile0_rdata)
  );

  gce_sram_128x64 u_tile1 (
    .clk   (clk),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_address1[0]),
    .wdata (buffer_wdata1[0]),
    .rdata (tile1_rdata)
  );

  gce_sram_128x64 u_tile2 (
    .clk   (clk),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_address0[1]),
    .wdata (buffer_wdata0[1]),
    .rdata (tile2_rdata)
  );

  gce_sram_128x64 u_tile3 (
    .clk   (clk),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_address1[1]),
    .wdata (buffer_wdata1[1]),
    .rdata (tile3_rdata)
  );

  // Capture read data in the cycle after the access
  always_ff @(posedge clk) begin
    if (clear) begin
      gather_landing <= 1'b0;
    end else begin
      gather_landing <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      gather_step <= read_step;
      gather_parity <= read_parity;
      gather_swap <= read_block[0];
    end
  end

  assign landed0 = gather_parity ? tile2_rdata : tile0_rdata;
  assign landed1 = gather_parity ? tile3_rdata : tile1_rdata;
  assign gather_data = gather_swap ? {landed0, landed1} : {landed1, landed0};

  for (genvar k = 0; k < 8; k++) begin : g_gather
    logic          entry_clk;
    logic [127:0]  words;

    gce_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (gather_landing && gather_step == 3'(k)),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      words <= gather_data;
    end

    assign gather_slot[k] = words;
  end

  // Split the row block into label pairs
  assign pair_out = gather_full && !stage1_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      gather_full <= 1'b0;
      gather_pair <= 2'd0;
    end else if (gather_landing && gather_step == 3'd7) begin
      gather_full <= 1'b1;
      gather_pair <= 2'd0;
    end else if (pair_out) begin
      gather_pair <= gather_pair + 2'd1;
      if (gather_pair == 2'd3) begin
        gather_full <= 1'b0;
      end
    end
  end

  for (genvar cb = 0; cb < 16; cb++) begin : g_pair
    logic [63:0]  block_word;
    logic [15:0]  pair_bits;

    assign block_word = gather_slot[cb / 2][64 * (cb % 2) +: 64];
    assign pair_bits = block_word[{gather_pair, 4'd0} +: 16];
    assign pair_word[8 * cb +: 8] = pair_bits[7:0];
    assign pair_word[128 + 8 * cb +: 8] = pair_bits[15:8];
  end

  // Pass label pairs through two register stages. Each stage loads only when
  // empty, so lbl_ready reaches the output valid bit alone.
  assign stage2_load = stage1_valid && !stage2_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (pair_out) begin
        stage1_valid <= 1'b1;
      end else if (stage2_load) begin
        stage1_valid <= 1'b0;
      end
      if (stage2_load) begin
        stage2_valid <= 1'b1;
      end else if (lbl_ready) begin
        stage2_valid <= 1'b0;
      end
    end
  end

  gce_clock_gate u_stage1_gate (
    .clk_in      (clk),
    .enable      (pair_out),
    .test_enable (scan_en),
    .clk_out     (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_word <= pair_word;
  end

  gce_clock_gate u_stage2_gate (
    .clk_in      (clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .clk_out     (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_word <= stage1_word;
  end

  assign lbl_valid = stage2_valid;
  assign lbl_data = stage2_word;

endmodule
