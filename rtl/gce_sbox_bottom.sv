// S-box output half

module gce_sbox_bottom (
  input  logic [3:0] norm_inverse,
  input  logic [3:0] high,
  input  logic [3:0] sum,
  output logic [7:0] out
);

  import gce_gf_pkg::*;

  logic [7:0] tower;

  // Finish the inverse
  assign tower[7:4] = gf16_mul(high, norm_inverse);
  assign tower[3:0] = gf16_mul(sum, norm_inverse);

  // Map back with the affine transform, constant 0x63
  assign out[0] = ~(tower[0] ^ tower[4] ^ tower[5] ^ tower[6] ^ tower[7]);
  assign out[1] = ~(tower[0] ^ tower[1] ^ tower[3]);
  assign out[2] = tower[0] ^ tower[1] ^ tower[2] ^ tower[3];
  assign out[3] = tower[0] ^ tower[4] ^ tower[5] ^ tower[7];
  assign out[4] = tower[0] ^ tower[2] ^ tower[3] ^ tower[4] ^ tower[5] ^ tower[6] ^ tower[7];
  assign out[5] = ~(tower[2] ^ tower[3] ^ tower[4] ^ tower[5] ^ tower[6] ^ tower[7]);
  assign out[6] = ~(tower[4] ^ tower[7]);
  assign out[7] = tower[2] ^ tower[4];

endmodule
