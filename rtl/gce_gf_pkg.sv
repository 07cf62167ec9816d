// Tower-field arithmetic

package gce_gf_pkg;

  // GF(4) product, w^2 = w + 1
  function automatic logic [1:0] gf4_mul(input logic [1:0] a, input logic [1:0] b);
    logic sums;
    logic low;
    sums = (a[1] ^ a[0]) & (b[1] ^ b[0]);
    low = a[0] & b[0];
    return {sums ^ low, (a[1] & b[1]) ^ low};
  endfunction

  // GF(4) times w
  function automatic logic [1:0] gf4_scale(input logic [1:0] a);
    return {a[1] ^ a[0], a[1]};
  endfunction

  // GF(4) square, also its inverse
  function automatic logic [1:0] gf4_square(input logic [1:0] a);
    return {a[1], a[1] ^ a[0]};
  endfunction

  // GF(16) product, z^2 = z + w
  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [1:0] high;
    logic [1:0] low;
    logic [1:0] sums;
    high = gf4_mul(a[3:2], b[3:2]);
    low = gf4_mul(a[1:0], b[1:0]);
    sums = gf4_mul(a[3:2] ^ a[1:0], b[3:2] ^ b[1:0]);
    return {sums ^ low, gf4_scale(high) ^ low};
  endfunction

  // GF(16) inverse through the GF(4) norm
  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [1:0] norm;
    logic [1:0] norm_inverse;
    norm = gf4_scale(gf4_square(a[3:2])) ^ gf4_mul(a[3:2], a[1:0]) ^ gf4_square(a[1:0]);
    norm_inverse = gf4_square(norm);
    return {gf4_mul(a[3:2], norm_inverse), gf4_mul(a[3:2] ^ a[1:0], norm_inverse)};
  endfunction

endpackage
