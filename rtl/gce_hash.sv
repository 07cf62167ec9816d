// Hash pipeline

module gce_hash
  import gce_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [1407:0]   cfg_round_keys,

  input  logic            exp_hash_valid,
  input  logic [127:0]    exp_hash_x,
  input  logic [127:0]    exp_hash_tweak,
  output logic            exp_hash_ready,
  output logic            exp_result_valid,
  output logic [127:0]    exp_result,

  input  logic            seq_want,
  output logic            seq_free4,
  output logic            seq_free1,
  input  logic            seq_start4,
  input  logic            seq_start1,
  input  logic            seq_in_valid,
  input  logic [127:0]    seq_in_x,
  input  logic [127:0]    seq_in_tweak,
  output logic            seq_result_valid,
  output logic [127:0]    seq_result
);

  localparam int STAGES = HASH_SLOTS;
  localparam int ENTRY = STAGES - 1;
  localparam int LOOP_CYCLES = STAGES * HASH_PASSES;
  localparam int AES_ROUNDS = 10;
  localparam int READ_LEAD = 2;
  localparam int GATE_HASHES = 4;
  localparam int CALENDAR = READ_LEAD + STAGES + LOOP_CYCLES * (GATE_HASHES / STAGES - 1);
  localparam int PASS_BITS = $clog2(HASH_PASSES + 1);
  localparam int SLOT_BITS = $clog2(STAGES);
  localparam int SELECT_COPIES = 8;

  // Entry cycle of each hash of a gate, counted from its start
  function automatic int gate_offset(int hash);
    return READ_LEAD + hash % STAGES + LOOP_CYCLES * (hash / STAGES);
  endfunction

  // Hash state by stage register, ENTRY at the entry mux
  logic [STAGES-1:0]        stage_valid;
  logic [PASS_BITS-1:0]     stage_pass [STAGES];
  logic [STAGES-1:0]        stage_from_seq;
  logic [CALENDAR-1:0]      booked;
  logic                     entry_open;
  logic [SELECT_COPIES-1:0] open_copy;
  logic [SELECT_COPIES-1:0] take_seq_copy;
  logic                     exp_open;
  logic [SLOT_BITS-1:0]     entry_slot;

  logic [STAGES-1:0]        valid_next;
  logic [PASS_BITS-1:0]     pass_next [STAGES];
  logic [STAGES-1:0]        from_seq_next;
  logic [CALENDAR-1:0]      booked_next;
  logic                     entry_open_next;
  logic                     exp_open_next;
  logic [GATE_HASHES-1:0]   fits_next;

  logic leaving;
  logic seq_enter;
  logic exp_enter;
  logic enter;

  // Entry decision
  assign leaving = stage_valid[ENTRY] && entry_open;
  assign seq_enter = booked[0] && seq_in_valid;
  assign exp_hash_ready = exp_open && !seq_want;
  assign exp_enter = exp_hash_valid && exp_hash_ready;
  assign enter = seq_enter || exp_enter;

  // Advance the hash state
  always_comb begin
    valid_next[0] = enter || !entry_open;
    pass_next[0] = entry_open ? PASS_BITS'(1) : stage_pass[ENTRY] + PASS_BITS'(1);
    from_seq_next[0] = entry_open ? booked[0] : stage_from_seq[ENTRY];
    for (int p = 1; p < STAGES; p++) begin
      valid_next[p] = stage_valid[p-1];
      pass_next[p] = stage_pass[p-1];
      from_seq_next[p] = stage_from_seq[p-1];
    end
  end

  // Book the entries of a started gate or single hash
  always_comb begin
    booked_next = booked >> 1;
    for (int h = 0; h < GATE_HASHES; h++) begin
      if (seq_start4) begin
        booked_next[gate_offset(h) - 1] = 1'b1;
      end
    end
    if (seq_start1) begin
      booked_next[READ_LEAD - 1] = 1'b1;
    end
  end

  // Check each hash of a gate started next cycle against its slot
  // A slot suits a booked entry if no earlier booking falls on it and its current hash leaves by then. The
  // flags are taken from next-cycle state, so seq_free4 and seq_free1 leave the unit straight from flops.
  always_comb begin
    for (int h = 0; h < GATE_HASHES; h++) begin
      fits_next[h] = !booked_next[gate_offset(h)];
      for (int t = gate_offset(h) % STAGES; t < gate_offset(h); t += STAGES) begin
        fits_next[h] = fits_next[h] && !booked_next[t];
      end
      if (valid_next[ENTRY - gate_offset(h) % STAGES]) begin
        if (int'(pass_next[ENTRY - gate_offset(h) % STAGES]) + gate_offset(h) / STAGES < HASH_PASSES) begin
          fits_next[h] = 1'b0;
        end
      end
    end
  end

  // Keep the expander out of slots booked during its stay
  // An expander hash holds its slot for LOOP_CYCLES, so every arrival of that slot in the meantime must be
  // unbooked.
  always_comb begin
    entry_open_next = !valid_next[ENTRY] || pass_next[ENTRY] == PASS_BITS'(HASH_PASSES);
    exp_open_next = entry_open_next;
    for (int t = 0; t < LOOP_CYCLES && t < CALENDAR; t += STAGES) begin
      exp_open_next = exp_open_next && !booked_next[t];
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      for (int p = 0; p < STAGES; p++) begin
        stage_pass[p] <= '0;
      end
      booked <= '0;
      entry_open <= 1'b1;
      open_copy <= '1;
      take_seq_copy <= '0;
      exp_open <= 1'b0;
      seq_free4 <= 1'b0;
      seq_free1 <= 1'b0;
      entry_slot <= '0;
      exp_result_valid <= 1'b0;
      seq_result_valid <= 1'b0;
    end else begin
      stage_valid <= valid_next;
      for (int p = 0; p < STAGES; p++) begin
        stage_pass[p] <= pass_next[p];
      end
      booked <= booked_next;
      entry_open <= entry_open_next;
      open_copy <= {SELECT_COPIES{entry_open_next}};
      take_seq_copy <= {SELECT_COPIES{booked_next[0]}};
      exp_open <= exp_open_next;
      seq_free4 <= &fits_next;
      seq_free1 <= fits_next[0];
      entry_slot <= entry_slot == SLOT_BITS'(STAGES - 1) ? '0 : entry_slot + 1'b1;
      exp_result_valid <= leaving && !stage_from_seq[ENTRY];
      seq_result_valid <= leaving && stage_from_seq[ENTRY];
    end
  end

  // Hash source, read only with its valid bit
  always_ff @(posedge clk) begin
    stage_from_seq <= from_seq_next;
  end

  logic [127:0] entry_x;
  logic [127:0] entry_tweak;
  logic [127:0] block_in;
  logic [127:0] whitened;
  logic [127:0] loop_in;
  logic [127:0] loop_out;
  logic [127:0] round_in [ROUND_UNITS];
  logic [127:0] round_out [ROUND_UNITS];

  // Select the entering request
  // The entry and loop selects come from copies of their registers, one per 16 bits, because they lie on
  // the entry path and would otherwise each drive a tree of over 128 loads.
  for (genvar b = 0; b < 128; b++) begin : g_entry_select
    assign entry_x[b] = take_seq_copy[b/16] ? seq_in_x[b] : exp_hash_x[b];
    assign entry_tweak[b] = take_seq_copy[b/16] ? seq_in_tweak[b] : exp_hash_tweak[b];
  end

  // Apply the orthomorphism and the tweak
  assign block_in = {entry_x[127:64] ^ entry_x[63:0], entry_x[127:64]} ^ entry_tweak;

  // Close the loop, whitening a new block with key 0
  assign loop_out = round_out[ROUND_UNITS-1];
  assign whitened = block_in ^ cfg_round_keys[127:0];
  for (genvar b = 0; b < 128; b++) begin : g_loop_select
    assign loop_in[b] = open_copy[b/16] ? whitened[b] : loop_out[b];
  end

  // Round units
  for (genvar u = 0; u < ROUND_UNITS; u++) begin : g_unit
    logic         mid_clk;
    logic         out_clk;
    logic [191:0] mid_next;
    logic [191:0] mid;
    logic [127:0] key_next;
    logic [127:0] key;
    logic         last_next;
    logic         last;
    logic [127:0] out_next;
    logic [127:0] out;

    // Close the loop at the first unit
    if (u == 0) begin : g_first
      assign round_in[u] = loop_in;
    end else begin : g_next
      assign round_in[u] = round_out[u-1];
    end

    // Select the round key a cycle ahead
    always_comb begin
      key_next = '0;
      last_next = 1'b0;
      for (int n = 1; n <= HASH_PASSES; n++) begin
        if (pass_next[2*u] == PASS_BITS'(n)) begin
          key_next = cfg_round_keys[128*((n-1)*ROUND_UNITS+u+1) +: 128];
          last_next = (n-1)*ROUND_UNITS+u+1 == AES_ROUNDS;
        end
      end
    end

    // Stage A
    gce_aes_round_a u_round_a (
      .state(round_in[u]),
      .mid(mid_next)
    );

    gce_clock_gate u_mid_gate (
      .clk_in(clk),
      .enable(valid_next[2*u]),
      .test_enable(scan_en),
      .clk_out(mid_clk)
    );

    always_ff @(posedge mid_clk) begin
      mid <= mid_next;
      key <= key_next;
      last <= last_next;
    end

    // Stage B
    gce_aes_round_b u_round_b (
      .mid(mid),
      .round_key(key),
      .last(last),
      .state(out_next)
    );

    gce_clock_gate u_out_gate (
      .clk_in(clk),
      .enable(valid_next[2*u+1]),
      .test_enable(scan_en),
      .clk_out(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out <= out_next;
    end

    assign round_out[u] = out;
  end

  logic [127:0] block_store [STAGES];

  // Keep each slot's block for the feed-forward
  for (genvar k = 0; k < STAGES; k++) begin : g_slot
    logic         block_clk;
    logic [127:0] block;

    gce_clock_gate u_block_gate (
      .clk_in(clk),
      .enable(enter && entry_slot == SLOT_BITS'(k)),
      .test_enable(scan_en),
      .clk_out(block_clk)
    );

    always_ff @(posedge block_clk) begin
      block <= block_in;
    end

    assign block_store[k] = block;
  end

  logic         result_clk;
  logic [127:0] result;

  // Feed-forward
  gce_clock_gate u_result_gate (
    .clk_in(clk),
    .enable(leaving),
    .test_enable(scan_en),
    .clk_out(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= loop_out ^ block_store[entry_slot];
  end

  assign exp_result = result;
  assign seq_result = result;

  // Sequencer protocol
  // A violation ends the run, because a four-state simulator carries on after $error and the bench would still pass.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!seq_start4 || (seq_want && seq_free4))
        else $fatal(1, "seq_start4 without seq_want and seq_free4");
      assert (!seq_start1 || (seq_want && seq_free1))
        else $fatal(1, "seq_start1 without seq_want and seq_free1");
      assert (!(seq_start4 && seq_start1))
        else $fatal(1, "seq_start4 and seq_start1 together");
      assert (seq_in_valid == booked[0])
        else $fatal(1, "seq_in_valid outside a booked entry");
      assert (!enter || entry_open)
        else $fatal(1, "entry into an occupied slot");
    end
  end

endmodule
