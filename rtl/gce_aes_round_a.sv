// AES round, first stage

module gce_aes_round_a (
  input  logic [127:0] state,
  output logic [191:0] mid
);

  // Substitute bytes up to the GF(16) inverse
  for (genvar k = 0; k < 16; k++) begin : g_byte
    gce_sbox_top u_sbox (
      .in(state[8*(15-k) +: 8]),
      .norm_inverse(mid[12*(15-k)+8 +: 4]),
      .high(mid[12*(15-k)+4 +: 4]),
      .sum(mid[12*(15-k) +: 4])
    );
  end

endmodule
