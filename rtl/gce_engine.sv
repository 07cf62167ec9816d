// Garbling engine top level

module gce_engine (
  input  logic           clk,
  input  logic           scan_clk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  input  logic [255:0]   s_axis_tdata,
  input  logic           s_axis_tvalid,
  input  logic           s_axis_tlast,
  input  logic [1:0]     s_axis_tuser,
  output logic           s_axis_tready,

  output logic [255:0]   m_axis_tdata,
  output logic           m_axis_tvalid,
  output logic           m_axis_tlast,
  output logic [1:0]     m_axis_tuser,
  input  logic           m_axis_tready
);

  // Clock and reset
  logic            core_clock;
  logic            port_reset;
  logic            core_reset;

  // Configuration
  logic [127:0]    cfg_offset;
  logic [61:0]     cfg_session;
  logic [1407:0]   cfg_round_keys;
  logic            cfg_start;
  logic            cfg_valid;

  // Seeds and corrections
  logic            seed_we;
  logic [5:0]      seed_addr;
  logic [255:0]    seed_wdata;
  logic            cor_valid;
  logic [255:0]    cor_data;
  logic            cor_ready;

  // Instructions
  logic            ins_valid;
  logic [31:0]     ins_word;
  logic            ins_error;
  logic [7:0]      ins_error_code;
  logic            ins_ready;
  logic            seq_idle;
  logic            halted;

  // Expander hash port
  logic            exp_hash_valid;
  logic [127:0]    exp_hash_x;
  logic [127:0]    exp_hash_tweak;
  logic            exp_hash_ready;
  logic            exp_result_valid;
  logic [127:0]    exp_result;

  // Sequencer hash port
  logic            seq_want;
  logic            seq_free4;
  logic            seq_free1;
  logic            seq_start4;
  logic            seq_start1;
  logic            seq_in_valid;
  logic [127:0]    seq_in_x;
  logic [127:0]    seq_in_tweak;
  logic            seq_result_valid;
  logic [127:0]    seq_result;

  // Labels into the reorder buffer
  logic            lbl_valid;
  logic [255:0]    lbl_data;
  logic            lbl_ready;

  // Reorder lookup
  logic            ot_query_valid;
  logic [15:0]     ot_query_index;
  logic [1:0]      ot_status;
  logic            ot_take;
  logic            ot_label_valid;
  logic [127:0]    ot_label;

  // Label store
  logic [3:0]      ls_enable;
  logic [3:0]      ls_write;
  logic [3:0][7:0] ls_address;
  logic [3:0][2:0] ls_write_source;
  logic [127:0]    ls_xor_data;
  logic [127:0]    ls_hash_data;
  logic [3:0]      ls_read_select_a;
  logic [3:0]      ls_read_select_b;
  logic [127:0]    ls_operand_a;
  logic [127:0]    ls_operand_b;

  // Egress records
  logic            egr_reserve;
  logic            egr_ready;
  logic [2:0]      egr_reserve_tag;
  logic            egr_wide_valid;
  logic [2:0]      egr_wide_tag;
  logic [1:0]      egr_wide_kind;
  logic [255:0]    egr_wide_data;
  logic            egr_narrow_valid;
  logic [2:0]      egr_narrow_tag;
  logic [1:0]      egr_narrow_kind;
  logic [63:0]     egr_narrow_data;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 16'd0;

  // Select the clock of the mode
  gce_clock_mux u_clock_mux (
    .clk_a(clk),
    .clk_b(scan_clk),
    .select(test_mode),
    .clk_out(core_clock)
  );

  // Synchronize the reset
  gce_reset_sync u_reset_sync (
    .clk(core_clock),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_reset(port_reset),
    .core_reset(core_reset)
  );

  gce_ingress u_ingress (
    .clk(core_clock),
    .rst(core_reset),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tready(s_axis_tready),
    .cfg_offset(cfg_offset),
    .cfg_session(cfg_session),
    .cfg_round_keys(cfg_round_keys),
    .cfg_start(cfg_start),
    .cfg_valid(cfg_valid),
    .seed_we(seed_we),
    .seed_addr(seed_addr),
    .seed_wdata(seed_wdata),
    .cor_valid(cor_valid),
    .cor_data(cor_data),
    .cor_ready(cor_ready),
    .ins_valid(ins_valid),
    .ins_word(ins_word),
    .ins_error(ins_error),
    .ins_error_code(ins_error_code),
    .ins_ready(ins_ready),
    .seq_idle(seq_idle),
    .halted(halted)
  );

  gce_expander u_expander (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .cfg_offset(cfg_offset),
    .cfg_session(cfg_session),
    .cfg_start(cfg_start),
    .cfg_valid(cfg_valid),
    .seed_we(seed_we),
    .seed_addr(seed_addr),
    .seed_wdata(seed_wdata),
    .cor_valid(cor_valid),
    .cor_data(cor_data),
    .cor_ready(cor_ready),
    .exp_hash_valid(exp_hash_valid),
    .exp_hash_x(exp_hash_x),
    .exp_hash_tweak(exp_hash_tweak),
    .exp_hash_ready(exp_hash_ready),
    .exp_result_valid(exp_result_valid),
    .exp_result(exp_result),
    .lbl_valid(lbl_valid),
    .lbl_data(lbl_data),
    .lbl_ready(lbl_ready)
  );

  gce_reorder u_reorder (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .cfg_start(cfg_start),
    .lbl_valid(lbl_valid),
    .lbl_data(lbl_data),
    .lbl_ready(lbl_ready),
    .ot_query_valid(ot_query_valid),
    .ot_query_index(ot_query_index),
    .ot_status(ot_status),
    .ot_take(ot_take),
    .ot_label_valid(ot_label_valid),
    .ot_label(ot_label)
  );

  gce_hash u_hash (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .cfg_round_keys(cfg_round_keys),
    .exp_hash_valid(exp_hash_valid),
    .exp_hash_x(exp_hash_x),
    .exp_hash_tweak(exp_hash_tweak),
    .exp_hash_ready(exp_hash_ready),
    .exp_result_valid(exp_result_valid),
    .exp_result(exp_result),
    .seq_want(seq_want),
    .seq_free4(seq_free4),
    .seq_free1(seq_free1),
    .seq_start4(seq_start4),
    .seq_start1(seq_start1),
    .seq_in_valid(seq_in_valid),
    .seq_in_x(seq_in_x),
    .seq_in_tweak(seq_in_tweak),
    .seq_result_valid(seq_result_valid),
    .seq_result(seq_result)
  );

  gce_sequencer u_sequencer (
    .clk(core_clock),
    .rst(core_reset),
    .scan_en(scan_en),
    .cfg_offset(cfg_offset),
    .cfg_session(cfg_session),
    .cfg_start(cfg_start),
    .ins_valid(ins_valid),
    .ins_word(ins_word),
    .ins_error(ins_error),
    .ins_error_code(ins_error_code),
    .ins_ready(ins_ready),
    .seq_idle(seq_idle),
    .halted(halted),
    .ot_query_valid(ot_query_valid),
    .ot_query_index(ot_query_index),
    .ot_status(ot_status),
    .ot_take(ot_take),
    .seq_want(seq_want),
    .seq_free4(seq_free4),
    .seq_free1(seq_free1),
    .seq_start4(seq_start4),
    .seq_start1(seq_start1),
    .seq_in_valid(seq_in_valid),
    .seq_in_x(seq_in_x),
    .seq_in_tweak(seq_in_tweak),
    .seq_result_valid(seq_result_valid),
    .seq_result(seq_result),
    .ls_enable(ls_enable),
    .ls_write(ls_write),
    .ls_address(ls_address),
    .ls_write_source(ls_write_source),
    .ls_xor_data(ls_xor_data),
    .ls_hash_data(ls_hash_data),
    .ls_read_select_a(ls_read_select_a),
    .ls_read_select_b(ls_read_select_b),
    .ls_operand_a(ls_operand_a),
    .ls_operand_b(ls_operand_b),
    .egr_reserve(egr_reserve),
    .egr_ready(egr_ready),
    .egr_reserve_tag(egr_reserve_tag),
    .egr_wide_valid(egr_wide_valid),
    .egr_wide_tag(egr_wide_tag),
    .egr_wide_kind(egr_wide_kind),
    .egr_wide_data(egr_wide_data),
    .egr_narrow_valid(egr_narrow_valid),
    .egr_narrow_tag(egr_narrow_tag),
    .egr_narrow_kind(egr_narrow_kind),
    .egr_narrow_data(egr_narrow_data)
  );

  gce_label_store u_label_store (
    .clk(core_clock),
    .ls_enable(ls_enable),
    .ls_write(ls_write),
    .ls_address(ls_address),
    .ls_write_source(ls_write_source),
    .ls_xor_data(ls_xor_data),
    .ls_hash_data(ls_hash_data),
    .ot_label(ot_label),
    .ls_read_select_a(ls_read_select_a),
    .ls_read_select_b(ls_read_select_b),
    .ls_operand_a(ls_operand_a),
    .ls_operand_b(ls_operand_b)
  );

  gce_egress u_egress (
    .clk(core_clock),
    .rst(core_reset),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .egr_reserve(egr_reserve),
    .egr_ready(egr_ready),
    .egr_reserve_tag(egr_reserve_tag),
    .egr_wide_valid(egr_wide_valid),
    .egr_wide_tag(egr_wide_tag),
    .egr_wide_kind(egr_wide_kind),
    .egr_wide_data(egr_wide_data),
    .egr_narrow_valid(egr_narrow_valid),
    .egr_narrow_tag(egr_narrow_tag),
    .egr_narrow_kind(egr_narrow_kind),
    .egr_narrow_data(egr_narrow_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready)
  );

endmodule
