// Gate sequencer

module gce_sequencer
  import gce_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Session
  input  logic [127:0]     cfg_offset,
  input  logic [61:0]      cfg_session,
  input  logic             cfg_start,

  // Instruction port
  input  logic             ins_valid,
  input  logic [31:0]      ins_word,
  input  logic             ins_error,
  input  logic [7:0]       ins_error_code,
  output logic             ins_ready,
  output logic             seq_idle,
  output logic             halted,

  // Reorder lookup
  output logic             ot_query_valid,
  output logic [15:0]      ot_query_index,
  input  logic [1:0]       ot_status,
  output logic             ot_take,

  // Hash port
  output logic             seq_want,
  input  logic             seq_free4,
  input  logic             seq_free1,
  output logic             seq_start4,
  output logic             seq_start1,
  output logic             seq_in_valid,
  output logic [127:0]     seq_in_x,
  output logic [127:0]     seq_in_tweak,
  input  logic             seq_result_valid,
  input  logic [127:0]     seq_result,

  // Label store
  output logic [3:0]       ls_enable,
  output logic [3:0]       ls_write,
  output logic [3:0][7:0]  ls_address,
  output logic [3:0][2:0]  ls_write_source,
  output logic [127:0]     ls_xor_data,
  output logic [127:0]     ls_hash_data,
  output logic [3:0]       ls_read_select_a,
  output logic [3:0]       ls_read_select_b,
  input  logic [127:0]     ls_operand_a,
  input  logic [127:0]     ls_operand_b,

  // Egress records
  output logic             egr_reserve,
  input  logic             egr_ready,
  input  logic [2:0]       egr_reserve_tag,
  output logic             egr_wide_valid,
  output logic [2:0]       egr_wide_tag,
  output logic [1:0]       egr_wide_kind,
  output logic [255:0]     egr_wide_data,
  output logic             egr_narrow_valid,
  output logic [2:0]       egr_narrow_tag,
  output logic [1:0]       egr_narrow_kind,
  output logic [63:0]      egr_narrow_data
);

  // Hash schedule, in cycles after the start
  localparam int ENTRY_B = (ROUND_UNITS == 2) ? 4 : 22;
  localparam int AND_WRITE = ENTRY_B + 1 + HASH_LATENCY;
  localparam int GARBLER_WRITE = 2 + HASH_LATENCY;

  // Hash jobs in flight
  localparam int JOBS = 8;

  function automatic logic [3:0] bank_of(input logic [1:0] bank);
    bank_of = 4'b0001 << bank;
  endfunction

  // Instruction queue
  logic             decode_valid;
  logic [31:0]      decode_word;
  logic             decode_error;
  logic [7:0]       decode_code;
  logic             spare_valid;
  logic [31:0]      spare_word;
  logic             spare_error;
  logic [7:0]       spare_code;

  // Issue stage
  logic             issue_valid;
  logic [31:0]      issue_word;
  logic [7:0]       issue_code;
  logic             issue_xor;
  logic             issue_and;
  logic             issue_garbler;
  logic             issue_evaluator;
  logic             issue_output;
  logic             issue_marker;
  logic             issue_format;
  logic             issue_same_wire;
  logic             issue_same_bank;
  logic [3:0]       issue_bank_a;
  logic [3:0]       issue_bank_b;
  logic [3:0]       issue_bank_r;
  logic             issue_bypass_a;
  logic             issue_bypass_b;
  logic             issue_held_a;
  logic [JOBS-1:0]  issue_hits;
  logic [1:0]       issue_label_wait;

  // Execute stage
  logic             execute_xor;
  logic             execute_and;
  logic             execute_garbler;
  logic             execute_output;
  logic             execute_error;
  logic [3:0]       execute_write_bank;
  logic [7:0]       execute_result_index;
  logic             execute_bypass_a;
  logic             execute_bypass_b;
  logic             execute_hold_a;
  logic             execute_context;
  logic [2:0]       execute_tag;
  logic [7:0]       execute_error_code;
  logic             hold_load;

  // Operand registers
  logic [127:0]     bypass_data;
  logic [127:0]     hold_data;

  // Hash jobs
  logic [JOBS-1:0]  job_valid;
  logic [9:0]       job_result [JOBS];
  logic [JOBS-1:0]  job_and;
  logic [2:0]       job_tag [JOBS];
  logic [JOBS-1:0]  job_context;
  logic [JOBS-1:0]  job_bit;
  logic [2:0]       job_write;
  logic [2:0]       job_read;
  logic             and_context;
  logic [3:0]       calendar [AND_WRITE];

  // Hash entries
  logic [4:0]       and_step;
  logic [127:0]     operand_b0;
  logic [127:0]     context_a0 [2];
  logic             context_pb [2];
  logic             tweak_garbler;
  logic [63:0]      tweak_count;
  logic [62:0]      gate_count;
  logic [63:0]      garbler_count;

  // Half-gate combine
  logic [1:0]       combine_phase;
  logic [127:0]     combine_wg;
  logic [127:0]     combine_tg;
  logic [127:0]     combine_y;

  // Evaluator label writes
  logic [3:0]       take1_bank;
  logic [9:0]       take1_result;
  logic [3:0]       take2_bank;
  logic [7:0]       take2_index;

  // Reorder query
  logic             issue_query_seen;

  // Decode fields
  logic [1:0]       decode_op;
  logic             decode_xor;
  logic             decode_and;
  logic             decode_input;
  logic             decode_garbler;
  logic             decode_evaluator;
  logic             decode_output;
  logic             decode_format;
  logic             decode_uses_a;
  logic             decode_uses_b;
  logic             decode_writes;
  logic [9:0]       decode_a;
  logic [9:0]       decode_b;
  logic [9:0]       decode_r;

  assign decode_op = decode_word[31:30];
  assign decode_xor = ~decode_error & (decode_op == OP_XOR);
  assign decode_and = ~decode_error & (decode_op == OP_AND);
  assign decode_input = ~decode_error & (decode_op == OP_INPUT);
  assign decode_output = ~decode_error & (decode_op == OP_OUTPUT);
  assign decode_garbler = decode_input & decode_word[19];
  assign decode_evaluator = decode_input & ~decode_word[19];
  assign decode_format = decode_input & (decode_word[17:16] != 2'b00);
  assign decode_uses_a = decode_xor | decode_and | decode_output;
  assign decode_uses_b = decode_xor | decode_and;
  assign decode_writes = decode_xor | decode_and | decode_input;
  assign decode_r = decode_word[29:20];
  assign decode_a = decode_word[19:10];
  assign decode_b = decode_word[9:0];

  // Issue fields
  logic [9:0]       issue_r;
  logic [7:0]       issue_a_index;
  logic [7:0]       issue_b_index;

  assign issue_r = issue_word[29:20];
  assign issue_a_index = issue_word[17:10];
  assign issue_b_index = issue_word[7:0];

  // Check hazards at issue
  logic             issue_hit;
  logic             xor_same;
  logic             need_a;
  logic             need_b;
  logic             two_reads;
  logic [3:0]       read_banks;
  logic [3:0]       write_banks;
  logic             read_blocked;
  logic             xor_write_blocked;
  logic             take_blocked;
  logic             reads_clear;
  logic [3:0]       write_banks_next;
  logic             hash_write;
  logic             job_full;

  assign issue_hit = (|(issue_hits & job_valid)) | (issue_label_wait != 2'd0);
  assign xor_same = issue_xor & issue_same_wire;
  assign need_a = (issue_xor | issue_and | issue_output) & ~issue_bypass_a & ~issue_held_a & ~xor_same;
  assign need_b = (issue_xor | issue_and) & ~issue_bypass_b & ~issue_same_wire;
  assign two_reads = need_a & need_b & issue_same_bank;
  assign read_banks = ({4{need_a}} & issue_bank_a) | ({4{need_b}} & issue_bank_b);
  assign read_blocked = |(read_banks & write_banks);
  assign xor_write_blocked = |(issue_bank_r & (calendar[1] | take1_bank));
  assign take_blocked = |(issue_bank_r & calendar[2]);
  assign reads_clear = issue_valid & ~issue_hit & ~read_blocked;
  assign job_full = job_valid[job_write];

  // Decide issue
  logic             prefire;
  logic             fire_xor;
  logic             fire_and;
  logic             fire_garbler;
  logic             fire_output;
  logic             fire_error;
  logic             fire_operands;
  logic             take;
  logic             label_ready;
  logic             label_refused;
  logic             issue_fire;

  assign label_ready = issue_query_seen & (ot_status == OT_READY);
  assign label_refused = issue_query_seen & ot_status[1];
  assign prefire = reads_clear & two_reads;
  assign fire_xor = reads_clear & ~two_reads & issue_xor & ~xor_write_blocked;
  assign fire_and = reads_clear & ~two_reads & issue_and & seq_free4 & egr_ready & ~job_full;
  assign fire_output = reads_clear & issue_output & egr_ready;
  assign fire_garbler = issue_valid & ~issue_hit & issue_garbler & ~issue_format & seq_free1 & egr_ready & ~job_full;
  assign take = issue_valid & ~issue_hit & issue_evaluator & ~issue_format & label_ready & ~take_blocked;
  assign fire_error = issue_valid & egr_ready & (issue_marker | issue_format | (issue_evaluator & label_refused));
  assign fire_operands = fire_xor | fire_and | fire_output;
  assign issue_fire = fire_operands | fire_garbler | take | fire_error;

  assign seq_start4 = fire_and;
  assign seq_start1 = fire_garbler;
  assign ot_take = take;
  assign egr_reserve = fire_and | fire_garbler | fire_output | fire_error;

  // Compare the decode stage with work in flight
  logic [JOBS-1:0]  decode_job_hit;
  logic [JOBS-1:0]  decode_hits;
  logic             decode_issue_hit;
  logic             decode_take1_hit;
  logic             issue_allocates;
  logic [JOBS-1:0]  job_write_select;
  logic [1:0]       decode_label_wait;
  logic             decode_bypass_a;
  logic             decode_bypass_b;

  function automatic logic touches(input logic uses_a, input logic uses_b, input logic writes,
                                   input logic [9:0] a, input logic [9:0] b, input logic [9:0] r,
                                   input logic [9:0] pending);
    touches = (uses_a & (a == pending)) | (uses_b & (b == pending)) | (writes & (r == pending));
  endfunction

  always_comb begin
    for (int i = 0; i < JOBS; i++) begin
      decode_job_hit[i] = touches(decode_uses_a, decode_uses_b, decode_writes, decode_a, decode_b, decode_r, job_result[i]);
    end
  end

  assign decode_issue_hit = touches(decode_uses_a, decode_uses_b, decode_writes, decode_a, decode_b, decode_r, issue_r);
  assign decode_take1_hit = touches(decode_uses_a, decode_uses_b, decode_writes, decode_a, decode_b, decode_r, take1_result);
  assign issue_allocates = issue_valid & (issue_and | (issue_garbler & ~issue_format));
  assign job_write_select = JOBS'(1) << job_write;
  assign decode_hits = (job_valid & decode_job_hit) | ({JOBS{issue_allocates & decode_issue_hit}} & job_write_select);

  // A take in this cycle writes two cycles later, an older one next cycle
  always_comb begin
    if (issue_valid & issue_evaluator & ~issue_format & decode_issue_hit) begin
      decode_label_wait = 2'd2;
    end
    else if ((take1_bank != 4'b0000) & decode_take1_hit) begin
      decode_label_wait = 2'd1;
    end
    else begin
      decode_label_wait = 2'd0;
    end
  end

  // Bypass only from an XOR that issues in this very cycle
  assign decode_bypass_a = issue_valid & issue_xor & decode_uses_a & (decode_a == issue_r);
  assign decode_bypass_b = issue_valid & issue_xor & decode_uses_b & (decode_b == issue_r);

  // Queue and issue next state
  logic             ins_keep;
  logic             ins_push;
  logic             decode_take;
  logic             decode_free;
  logic             decode_valid_next;
  logic [31:0]      decode_word_next;
  logic             decode_error_next;
  logic [7:0]       decode_code_next;
  logic             spare_valid_next;
  logic             issue_valid_next;
  logic             halted_next;

  assign ins_keep = ins_error | (ins_word != INSTRUCTION_NOP);
  assign ins_push = ins_valid & ins_ready & ins_keep & ~halted;
  assign decode_take = decode_valid & (~issue_valid | issue_fire) & ~fire_error;
  assign decode_free = ~decode_valid | decode_take;
  assign halted_next = halted | fire_error;

  always_comb begin
    if (decode_free) begin
      decode_valid_next = spare_valid | ins_push;
      spare_valid_next = spare_valid & ins_push;
    end
    else begin
      decode_valid_next = decode_valid;
      spare_valid_next = spare_valid | ins_push;
    end
    if (decode_free & spare_valid) begin
      decode_word_next = spare_word;
      decode_error_next = spare_error;
      decode_code_next = spare_code;
    end
    else if (decode_free) begin
      decode_word_next = ins_word;
      decode_error_next = ins_error;
      decode_code_next = ins_error_code;
    end
    else begin
      decode_word_next = decode_word;
      decode_error_next = decode_error;
      decode_code_next = decode_code;
    end
  end

  assign issue_valid_next = ~fire_error & (decode_take | (issue_valid & ~issue_fire));

  // Instruction queue registers
  always_ff @(posedge clk) begin
    if (rst | fire_error) begin
      decode_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      decode_valid <= decode_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ins_ready <= 1'b0;
    end
    else begin
      ins_ready <= halted_next | ~spare_valid_next;
    end
  end

  logic             decode_load;
  logic             decode_clock;
  logic             spare_clock;

  assign decode_load = decode_free & (spare_valid | ins_push);

  gce_clock_gate u_decode_gate (
    .clk_in(clk),
    .enable(decode_load),
    .test_enable(scan_en),
    .clk_out(decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_word <= decode_word_next;
    decode_error <= decode_error_next;
    decode_code <= decode_code_next;
  end

  gce_clock_gate u_spare_gate (
    .clk_in(clk),
    .enable(ins_push),
    .test_enable(scan_en),
    .clk_out(spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_word <= ins_word;
    spare_error <= ins_error;
    spare_code <= ins_error_code;
  end

  // Issue control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_bypass_a <= 1'b0;
      issue_bypass_b <= 1'b0;
      issue_held_a <= 1'b0;
      issue_label_wait <= 2'd0;
      halted <= 1'b0;
    end
    else begin
      issue_valid <= issue_valid_next;
      issue_bypass_a <= decode_take & decode_bypass_a;
      issue_bypass_b <= decode_take & decode_bypass_b;
      issue_held_a <= ~decode_take & (issue_held_a | prefire);
      halted <= halted_next;
      if (decode_take) begin
        issue_label_wait <= decode_label_wait;
      end
      else if (issue_label_wait != 2'd0) begin
        issue_label_wait <= issue_label_wait - 2'd1;
      end
    end
  end

  // Issue data registers
  logic             issue_clock;

  gce_clock_gate u_issue_gate (
    .clk_in(clk),
    .enable(decode_take),
    .test_enable(scan_en),
    .clk_out(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_word <= decode_word;
    issue_code <= decode_code;
    issue_xor <= decode_xor;
    issue_and <= decode_and;
    issue_garbler <= decode_garbler;
    issue_evaluator <= decode_evaluator;
    issue_output <= decode_output;
    issue_marker <= decode_error;
    issue_format <= decode_format;
    issue_same_wire <= (decode_a == decode_b);
    issue_same_bank <= (decode_a[9:8] == decode_b[9:8]);
    issue_bank_a <= bank_of(decode_a[9:8]);
    issue_bank_b <= bank_of(decode_b[9:8]);
    issue_bank_r <= bank_of(decode_r[9:8]);
    issue_hits <= decode_hits;
  end

  // Hash request
  logic             hash_kind_next;

  always_comb begin
    if (decode_take) begin
      hash_kind_next = decode_and | (decode_garbler & ~decode_format);
    end
    else begin
      hash_kind_next = issue_valid & ~issue_fire & (issue_and | (issue_garbler & ~issue_format));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fire_error) begin
      seq_want <= 1'b0;
    end
    else begin
      seq_want <= hash_kind_next;
    end
  end

  // Reorder query for the oldest evaluator INPUT not yet taken
  logic             issue_query;
  logic             decode_query;

  assign issue_query = issue_valid & issue_evaluator & ~issue_format;
  assign decode_query = decode_valid & decode_evaluator & ~decode_format;
  assign ot_query_valid = issue_query | decode_query;
  assign ot_query_index = issue_query ? issue_word[15:0] : decode_word[15:0];

  // Trust the status only for a query that the issue stage already made in the previous cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_query_seen <= 1'b0;
    end
    else begin
      issue_query_seen <= (issue_query & ~issue_fire) | (~issue_query & decode_query & decode_take);
    end
  end

  // Execute control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      execute_xor <= 1'b0;
      execute_and <= 1'b0;
      execute_garbler <= 1'b0;
      execute_output <= 1'b0;
      execute_error <= 1'b0;
      execute_write_bank <= 4'b0000;
      execute_bypass_a <= 1'b0;
      execute_bypass_b <= 1'b0;
      execute_hold_a <= 1'b0;
      ls_read_select_a <= 4'b0000;
      ls_read_select_b <= 4'b0000;
      hold_load <= 1'b0;
      write_banks <= 4'b0000;
    end
    else begin
      execute_xor <= fire_xor;
      execute_and <= fire_and;
      execute_garbler <= fire_garbler;
      execute_output <= fire_output;
      execute_error <= fire_error;
      execute_write_bank <= {4{fire_xor}} & issue_bank_r;
      execute_bypass_a <= fire_operands & issue_bypass_a & ~xor_same;
      execute_bypass_b <= fire_operands & issue_bypass_b & ~xor_same;
      execute_hold_a <= fire_operands & issue_held_a;
      ls_read_select_a <= {4{(fire_operands & need_a) | prefire}} & issue_bank_a;
      ls_read_select_b <= {4{fire_operands & (need_b | (issue_and & issue_same_wire & need_a))}} & issue_bank_b;
      hold_load <= prefire;
      write_banks <= write_banks_next;
    end
  end

  // Execute data registers
  logic [7:0]       error_code;

  always_comb begin
    if (issue_marker) begin
      error_code = issue_code;
    end
    else if (issue_format) begin
      error_code = ERR_INPUT_FORMAT;
    end
    else if (ot_status == OT_ERR_WINDOW) begin
      error_code = ERR_OT_WINDOW;
    end
    else begin
      error_code = ERR_OT_CONSUMED;
    end
  end

  // Load in every issue cycle because only a fire makes the execute stage read them
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      execute_result_index <= issue_r[7:0];
      execute_tag <= egr_reserve_tag;
      execute_context <= and_context;
      execute_error_code <= error_code;
      take1_result <= issue_r;
    end
  end

  // Select operands and form the XOR
  logic [127:0]     operand_a;
  logic [127:0]     operand_b;
  logic [127:0]     xor_result;

  assign operand_a = ls_operand_a | ({128{execute_bypass_a}} & bypass_data) | ({128{execute_hold_a}} & hold_data);
  assign operand_b = ls_operand_b | ({128{execute_bypass_b}} & bypass_data);
  assign xor_result = operand_a ^ operand_b;
  assign ls_xor_data = xor_result;

  // Bypass and holding registers
  logic             bypass_clock;
  logic             hold_clock;

  gce_clock_gate u_bypass_gate (
    .clk_in(clk),
    .enable(execute_xor),
    .test_enable(scan_en),
    .clk_out(bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    bypass_data <= xor_result;
  end

  gce_clock_gate u_hold_gate (
    .clk_in(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .clk_out(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= ls_operand_a;
  end

  // Narrow records
  assign egr_narrow_valid = execute_output | execute_error;
  assign egr_narrow_tag = execute_tag;
  assign egr_narrow_kind = execute_output ? REC_DECODE : REC_ERROR;
  assign egr_narrow_data = execute_output ? {63'd0, operand_a[0]} : {issue_word, 24'd0, execute_error_code};

  // Hash job queue
  logic             job_alloc;
  logic [JOBS-1:0]  job_valid_next;
  logic [JOBS-1:0]  job_read_select;

  assign hash_write = |calendar[0];
  assign job_alloc = fire_and | fire_garbler;
  assign job_read_select = JOBS'(1) << job_read;
  assign job_valid_next = (job_valid & ~({JOBS{hash_write}} & job_read_select)) | ({JOBS{job_alloc}} & job_write_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= '0;
      job_write <= 3'd0;
      job_read <= 3'd0;
      and_context <= 1'b0;
    end
    else begin
      job_valid <= job_valid_next;
      job_write <= job_write + 3'(job_alloc);
      job_read <= job_read + 3'(hash_write);
      and_context <= and_context ^ fire_and;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < JOBS; i++) begin
      if (job_alloc & job_write_select[i]) begin
        job_result[i] <= issue_r;
        job_and[i] <= issue_and;
        job_tag[i] <= egr_reserve_tag;
        job_context[i] <= and_context;
        job_bit[i] <= issue_word[18];
      end
    end
  end

  // Reserve the result bank write of each hash job
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < AND_WRITE; k++) begin
        calendar[k] <= 4'b0000;
      end
    end
    else begin
      for (int k = 0; k < AND_WRITE - 1; k++) begin
        calendar[k] <= calendar[k + 1];
      end
      calendar[AND_WRITE - 1] <= {4{fire_and}} & issue_bank_r;
      calendar[GARBLER_WRITE - 1] <= calendar[GARBLER_WRITE] | ({4{fire_garbler}} & issue_bank_r);
    end
  end

  // Hash entries
  logic             entry_a0;
  logic             entry_a1;
  logic             entry_b0;
  logic             entry_b1;
  logic             entry_garbler;
  logic             entry_load;
  logic [127:0]     entry_x;
  logic             entry_clock;

  assign entry_a0 = execute_and;
  assign entry_a1 = (and_step == 5'd2);
  assign entry_b0 = (and_step == 5'(ENTRY_B - 1));
  assign entry_b1 = (and_step == 5'(ENTRY_B));
  assign entry_garbler = execute_garbler;
  assign entry_load = entry_a0 | entry_a1 | entry_b0 | entry_b1 | entry_garbler;

  always_comb begin
    if (entry_a0) begin
      entry_x = operand_a;
    end
    else if (entry_b0) begin
      entry_x = operand_b0;
    end
    else if (entry_garbler) begin
      entry_x = cfg_offset;
    end
    else begin
      entry_x = seq_in_x ^ cfg_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      and_step <= 5'd0;
      seq_in_valid <= 1'b0;
    end
    else begin
      seq_in_valid <= entry_load;
      if (execute_and) begin
        and_step <= 5'd2;
      end
      else if (entry_b1) begin
        and_step <= 5'd0;
      end
      else if (and_step != 5'd0) begin
        and_step <= and_step + 5'd1;
      end
    end
  end

  gce_clock_gate u_entry_gate (
    .clk_in(clk),
    .enable(entry_load),
    .test_enable(scan_en),
    .clk_out(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    seq_in_x <= entry_x;
    if (entry_a0) begin
      tweak_garbler <= 1'b0;
      tweak_count <= {gate_count, 1'b0};
    end
    else if (entry_garbler) begin
      tweak_garbler <= 1'b1;
      tweak_count <= garbler_count;
    end
    else if (entry_b0) begin
      tweak_count[0] <= 1'b1;
    end
  end

  assign seq_in_tweak[127:126] = tweak_garbler ? DOMAIN_GARBLER_INPUT : DOMAIN_GATE;
  assign seq_in_tweak[125:0] = {cfg_session, tweak_count};

  // Gate and garbler-input counters, the gate count only to 63 bits as the tweak doubles it
  gce_counter #(
    .WIDTH(63),
    .CHUNK(21)
  ) u_gate_counter (
    .clk(clk),
    .clear(cfg_start),
    .increment(entry_a0),
    .count(gate_count)
  );

  gce_counter u_garbler_counter (
    .clk(clk),
    .clear(cfg_start),
    .increment(entry_garbler),
    .count(garbler_count)
  );

  // AND operands
  logic             operand_b0_clock;

  gce_clock_gate u_operand_b0_gate (
    .clk_in(clk),
    .enable(execute_and),
    .test_enable(scan_en),
    .clk_out(operand_b0_clock)
  );

  always_ff @(posedge operand_b0_clock) begin
    operand_b0 <= operand_b;
  end

  // Keep A0 for two gates because the next AND reads before this one combines
  for (genvar c = 0; c < 2; c++) begin : g_context
    logic         context_clock;
    logic [127:0] a0;
    logic         pb;

    gce_clock_gate u_context_gate (
      .clk_in(clk),
      .enable(execute_and & (execute_context == 1'(c))),
      .test_enable(scan_en),
      .clk_out(context_clock)
    );

    always_ff @(posedge context_clock) begin
      a0 <= operand_a;
      pb <= operand_b[0];
    end

    assign context_a0[c] = a0;
    assign context_pb[c] = pb;
  end

  // Half-gate combine
  logic             head_and;
  logic [7:0]       head_index;
  logic [2:0]       head_tag;
  logic             head_context;
  logic             head_bit;
  logic [127:0]     head_a0;
  logic             head_pa;
  logic             head_pb;
  logic [127:0]     pb_offset;
  logic             combine_step;
  logic             combine_wg_load;
  logic             combine_tg_load;
  logic             combine_y_load;
  logic [127:0]     combine_wg_next;
  logic [127:0]     table_te;
  logic [127:0]     result_c0;
  logic             combine_wg_clock;
  logic             combine_tg_clock;
  logic             combine_y_clock;

  assign head_and = job_and[job_read];
  assign head_index = job_result[job_read][7:0];
  assign head_tag = job_tag[job_read];
  assign head_context = job_context[job_read];
  assign head_bit = job_bit[job_read];
  assign head_a0 = context_a0[head_context];
  assign head_pa = head_a0[0];
  assign head_pb = context_pb[head_context];
  assign pb_offset = {128{head_pb}} & cfg_offset;

  assign combine_step = seq_result_valid & head_and;
  assign combine_wg_load = combine_step & (combine_phase != 2'd3);
  assign combine_tg_load = combine_step & (combine_phase == 2'd1);
  assign combine_y_load = combine_step & (combine_phase == 2'd2);

  always_comb begin
    if (combine_phase == 2'd0) begin
      combine_wg_next = seq_result;
    end
    else if (combine_phase == 2'd1) begin
      combine_wg_next = head_pa ? (seq_result ^ pb_offset) : combine_wg;
    end
    else begin
      combine_wg_next = head_pb ? combine_wg : (combine_wg ^ seq_result);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | hash_write) begin
      combine_phase <= 2'd0;
    end
    else if (combine_step) begin
      combine_phase <= combine_phase + 2'd1;
    end
  end

  gce_clock_gate u_combine_wg_gate (
    .clk_in(clk),
    .enable(combine_wg_load),
    .test_enable(scan_en),
    .clk_out(combine_wg_clock)
  );

  always_ff @(posedge combine_wg_clock) begin
    combine_wg <= combine_wg_next;
  end

  gce_clock_gate u_combine_tg_gate (
    .clk_in(clk),
    .enable(combine_tg_load),
    .test_enable(scan_en),
    .clk_out(combine_tg_clock)
  );

  always_ff @(posedge combine_tg_clock) begin
    combine_tg <= combine_wg ^ seq_result ^ pb_offset;
  end

  gce_clock_gate u_combine_y_gate (
    .clk_in(clk),
    .enable(combine_y_load),
    .test_enable(scan_en),
    .clk_out(combine_y_clock)
  );

  always_ff @(posedge combine_y_clock) begin
    combine_y <= seq_result ^ head_a0;
  end

  assign table_te = combine_y ^ seq_result;
  assign result_c0 = head_pb ? (combine_wg ^ seq_result) : combine_wg;
  assign ls_hash_data = head_and ? result_c0 : seq_result;

  // Wide records
  assign egr_wide_valid = hash_write;
  assign egr_wide_tag = head_tag;
  assign egr_wide_kind = head_and ? REC_TABLE : REC_GARBLER_LABEL;
  assign egr_wide_data[127:0] = head_and ? combine_tg : (seq_result ^ ({128{head_bit}} & cfg_offset));
  assign egr_wide_data[255:128] = {128{head_and}} & table_te;

  // Evaluator label writes
  always_ff @(posedge clk) begin
    if (rst) begin
      take1_bank <= 4'b0000;
      take2_bank <= 4'b0000;
    end
    else begin
      take1_bank <= {4{take}} & issue_bank_r;
      take2_bank <= take1_bank;
    end
  end

  always_ff @(posedge clk) begin
    take2_index <= take1_result[7:0];
  end

  // Register the next cycle's bank writes, so that they block reads early in the cycle
  assign write_banks_next = ({4{fire_xor}} & issue_bank_r) | calendar[1] | take1_bank;

  // Label store ports
  assign ls_write = write_banks;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      ls_enable[b] = write_banks[b] | (issue_valid & ~issue_hit & read_banks[b]);
      ls_write_source[b] = {take2_bank[b], calendar[0][b], execute_write_bank[b]};
      if (execute_write_bank[b]) begin
        ls_address[b] = execute_result_index;
      end
      else if (calendar[0][b]) begin
        ls_address[b] = head_index;
      end
      else if (take2_bank[b]) begin
        ls_address[b] = take2_index;
      end
      else if (need_a & issue_bank_a[b]) begin
        ls_address[b] = issue_a_index;
      end
      else begin
        ls_address[b] = issue_b_index;
      end
    end
  end

  // Idle when nothing is held or in flight
  logic             busy_next;

  assign busy_next = decode_valid_next | spare_valid_next | issue_valid_next
                     | fire_operands | fire_garbler | fire_error
                     | (|job_valid_next) | take | (take1_bank != 4'b0000);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_idle <= 1'b1;
    end
    else begin
      seq_idle <= ~busy_next;
    end
  end

endmodule
