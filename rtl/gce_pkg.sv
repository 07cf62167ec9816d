// Engine constants

package gce_pkg;

  // AES round units in the hash loop (1 or 2)
  localparam int ROUND_UNITS = 2;

  // Hash loop geometry
  localparam int HASH_SLOTS = 2 * ROUND_UNITS;
  localparam int HASH_PASSES = 10 / ROUND_UNITS;
  localparam int HASH_LATENCY = 21;

  // Ingress traffic kinds
  localparam logic [1:0] KIND_CONFIG = 2'b00;
  localparam logic [1:0] KIND_CORRECTION = 2'b01;
  localparam logic [1:0] KIND_INSTRUCTION = 2'b10;

  // Packet lengths in beats
  localparam int CONFIG_BEATS = 71;
  localparam int CORRECTION_BEATS = 64;

  // Instruction opcodes
  localparam logic [1:0] OP_XOR = 2'b00;
  localparam logic [1:0] OP_AND = 2'b01;
  localparam logic [1:0] OP_INPUT = 2'b10;
  localparam logic [1:0] OP_OUTPUT = 2'b11;
  localparam logic [31:0] INSTRUCTION_NOP = 32'hFFFF_FFFF;

  // Egress record kinds
  localparam logic [1:0] REC_TABLE = 2'b00;
  localparam logic [1:0] REC_GARBLER_LABEL = 2'b01;
  localparam logic [1:0] REC_DECODE = 2'b10;
  localparam logic [1:0] REC_ERROR = 2'b11;

  // Error codes
  localparam logic [7:0] ERR_KIND = 8'd1;
  localparam logic [7:0] ERR_OFFSET_BIT0 = 8'd2;
  localparam logic [7:0] ERR_CONFIG_LENGTH = 8'd3;
  localparam logic [7:0] ERR_CORRECTION_LENGTH = 8'd4;
  localparam logic [7:0] ERR_NOT_CONFIGURED = 8'd5;
  localparam logic [7:0] ERR_OT_WINDOW = 8'd6;
  localparam logic [7:0] ERR_OT_CONSUMED = 8'd7;
  localparam logic [7:0] ERR_INPUT_FORMAT = 8'd8;

  // Tweak domains
  localparam logic [1:0] DOMAIN_GATE = 2'b00;
  localparam logic [1:0] DOMAIN_EXPANSION = 2'b01;
  localparam logic [1:0] DOMAIN_GARBLER_INPUT = 2'b10;

  // Reorder lookup status
  localparam logic [1:0] OT_WAIT = 2'd0;
  localparam logic [1:0] OT_READY = 2'd1;
  localparam logic [1:0] OT_ERR_WINDOW = 2'd2;
  localparam logic [1:0] OT_ERR_CONSUMED = 2'd3;

endpackage
