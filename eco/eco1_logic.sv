// Correction order logic at the netlist cut

// The ports are nets of the release 1.0 netlist. Register outputs come as
// the scan flops' inverted outputs, and the *_next ports are register inputs.
module gce_eco1_logic (
  input  logic         clk,
  input  logic         first_clock,
  input  logic         second_clock,

  // Ingress head and correction count
  input  logic [255:0] head_data,
  input  logic [5:0]   correction_beat_n,
  input  logic         correction_beat0_next,
  input  logic         config_start_next,
  input  logic         core_reset_n,
  input  logic         test_mode,

  // Ingress instruction FIFO and output register
  input  logic         entry_second_valid_n,
  input  logic [7:0]   first_live_n,
  input  logic         first_marker_n,
  input  logic         word16_next,
  output logic         word16_next_patched,

  // Sequencer issue stage
  input  logic [1:0]   status_n,
  input  logic         issue_word16_n,
  input  logic         issue_evaluator_n,
  input  logic         issue_valid_n,
  input  logic         issue_marker_n,
  input  logic         issue_format_n,
  input  logic [3:1]   code_next,
  output logic [1:0]   status_n_patched,
  output logic [3:1]   code_next_patched,
  output logic         record16_n,
  output logic         format16_n
);

  localparam logic [1:0] OP_INPUT = 2'b10;

  logic       correction_closed;
  logic [8:0] corrections;
  logic [8:0] corrections_accepted;
  logic [7:0] head_order;
  logic [7:0] ins_first_order;
  logic [7:0] ins_second_order;
  logic [7:0] first_live;
  logic [7:0] select_onehot;
  logic       take_correction;
  logic       core_reset;

  // Recover the correction take from the beat counter's own next value
  assign take_correction = correction_beat0_next ^ ~correction_beat_n[0];
  assign core_reset = ~core_reset_n & ~test_mode;

  // Count corrections at the head
  always_ff @(posedge clk) begin
    if (core_reset || config_start_next) begin
      correction_closed <= 1'b0;
      corrections <= 9'd0;
    end
    else begin
      correction_closed <= take_correction & (correction_beat_n == 6'd0);
      corrections <= corrections + 9'(correction_closed);
    end
  end

  assign corrections_accepted = corrections + 9'(correction_closed);

  // Flag evaluator INPUTs of the head beat
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      head_order[n] = (head_data[32*n + 30 +: 2] == OP_INPUT) & ~head_data[32*n + 19]
                    & (head_data[32*n + 16 +: 2] == 2'b00)
                    & (9'(head_data[32*n + 7 +: 9] - corrections_accepted) < 9'd256);
    end
  end

  // Keep the flags with their beat
  always_ff @(posedge first_clock) begin
    ins_first_order <= ~entry_second_valid_n ? ins_second_order : head_order;
  end

  always_ff @(posedge second_clock) begin
    ins_second_order <= head_order;
  end

  // Merge the selected flag into bit 16 of the word
  assign first_live = ~first_live_n;
  assign select_onehot = first_live & ~(first_live - 8'd1);
  assign word16_next_patched = word16_next | (first_marker_n & |(select_onehot & ins_first_order));

  // Weigh the flag in the issue stage
  logic issue_order;
  logic window;
  logic order_code;

  assign issue_order = ~issue_evaluator_n & ~issue_word16_n;
  assign status_n_patched[1] = status_n[1] & ~issue_order;
  assign status_n_patched[0] = status_n[0] & ~(issue_order & status_n[1]);
  assign window = ~status_n[1] & status_n[0];
  assign order_code = ~issue_valid_n & issue_marker_n & issue_format_n & issue_order & ~window;
  assign code_next_patched[1] = code_next[1] & ~order_code;
  assign code_next_patched[2] = code_next[2] & ~order_code;
  assign code_next_patched[3] = code_next[3] | order_code;

  // Clear the flag from the error record's word
  assign record16_n = issue_word16_n | ~issue_evaluator_n;

  // Read bit 16 as zero in the sequencer's own format check
  assign format16_n = 1'b1;

endmodule
