// AES round, second stage

module gce_aes_round_b (
  input  logic [191:0] mid,
  input  logic [127:0] round_key,
  input  logic         last,
  output logic [127:0] state
);

  logic [7:0] sub [16];
  logic [7:0] shifted [16];
  logic [7:0] mixed [16];

  function automatic logic [7:0] times_two(input logic [7:0] b);
    return {b[6:0], 1'b0} ^ {3'b000, b[7], b[7], 1'b0, b[7], b[7]};
  endfunction

  // Finish substitution
  for (genvar k = 0; k < 16; k++) begin : g_byte
    gce_sbox_bottom u_sbox (
      .norm_inverse(mid[12*(15-k)+8 +: 4]),
      .high(mid[12*(15-k)+4 +: 4]),
      .sum(mid[12*(15-k) +: 4]),
      .out(sub[k])
    );
  end

  // Shift rows, byte k in row k % 4 and column k / 4
  for (genvar k = 0; k < 16; k++) begin : g_shift
    assign shifted[k] = sub[4*((k/4 + k%4) % 4) + k%4];
  end

  // Mix columns
  for (genvar c = 0; c < 16; c += 4) begin : g_column
    assign mixed[c] = times_two(shifted[c]) ^ times_two(shifted[c+1]) ^ shifted[c+1] ^ shifted[c+2] ^ shifted[c+3];
    assign mixed[c+1] = shifted[c] ^ times_two(shifted[c+1]) ^ times_two(shifted[c+2]) ^ shifted[c+2] ^ shifted[c+3];
    assign mixed[c+2] = shifted[c] ^ shifted[c+1] ^ times_two(shifted[c+2]) ^ times_two(shifted[c+3]) ^ shifted[c+3];
    assign mixed[c+3] = times_two(shifted[c]) ^ shifted[c] ^ shifted[c+1] ^ shifted[c+2] ^ times_two(shifted[c+3]);
  end

  // Add the round key, no mixing in the last round
  for (genvar k = 0; k < 16; k++) begin : g_key
    logic [7:0] key_byte;
    assign key_byte = round_key[8*(15-k) +: 8];
    assign state[8*(15-k) +: 8] = last ? (shifted[k] ^ key_byte) : (mixed[k] ^ key_byte);
  end

endmodule
