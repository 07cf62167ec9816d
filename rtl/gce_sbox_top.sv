// S-box input half

module gce_sbox_top (
  input  logic [7:0] in,
  output logic [3:0] norm_inverse,
  output logic [3:0] high,
  output logic [3:0] sum
);

  import gce_gf_pkg::*;

  logic [3:0] low;
  logic [3:0] product;
  logic [3:0] linear;
  logic [3:0] norm;

  // Map to the tower basis
  assign low[0] = in[0] ^ in[5];
  assign low[1] = in[3];
  assign low[2] = in[2] ^ in[5];
  assign low[3] = in[1] ^ in[3] ^ in[6] ^ in[7];
  assign high[0] = in[2] ^ in[3] ^ in[4] ^ in[6] ^ in[7];
  assign high[1] = in[1] ^ in[4] ^ in[6] ^ in[7];
  assign high[2] = in[1] ^ in[2] ^ in[3] ^ in[4] ^ in[5] ^ in[6];
  assign high[3] = in[5] ^ in[7];
  assign sum = high ^ low;

  // Norm over GF(16)
  assign product = gf16_mul(high, low);

  // Add lambda * high^2 + low^2, lambda = {w, w}
  assign linear[0] = high[1] ^ low[0] ^ low[1] ^ low[3];
  assign linear[1] = high[0] ^ low[1] ^ low[2];
  assign linear[2] = high[1] ^ high[2] ^ low[2] ^ low[3];
  assign linear[3] = high[0] ^ high[2] ^ high[3] ^ low[3];
  assign norm = product ^ linear;

  // Invert the norm
  assign norm_inverse = gf16_inverse(norm);

endmodule
