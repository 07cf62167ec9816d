// Scan flops with an output delay

`timescale 1ns/1ps

// The kit's scan flops switch QN with no delay, and the zero-delay clock tree
// reaches flops in different delta cycles, so a flop could sample its
// neighbour's new value. Delay QN by 10 ps so that every flop samples first.

module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_cell;
  SDFHx1_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = qn_cell;
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_cell;
  SDFHx2_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = qn_cell;
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_cell;
  SDFHx3_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = qn_cell;
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire qn_cell;
  SDFHx4_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = qn_cell;
endmodule
