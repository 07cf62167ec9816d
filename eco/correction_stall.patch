diff -ruN a/rtl/gce_engine.sv b/rtl/gce_engine.sv
--- a/rtl/gce_engine.sv
+++ b/rtl/gce_engine.sv
@@ -51,6 +51,11 @@
   logic            seq_idle;
   logic            halted;
 
+  // Correction stall terms
+  logic            readout_blocked;
+  logic            stall_blocked;
+  logic            stall_idle;
+
   // Expander hash port
   logic            exp_hash_valid;
   logic [127:0]    exp_hash_x;
@@ -156,7 +161,9 @@
     .ins_error_code(ins_error_code),
     .ins_ready(ins_ready),
     .seq_idle(seq_idle),
-    .halted(halted)
+    .halted(halted),
+    .stall_idle(stall_idle),
+    .stall_blocked(stall_blocked)
   );
 
   gce_expander u_expander (
@@ -181,7 +188,8 @@
     .exp_result(exp_result),
     .lbl_valid(lbl_valid),
     .lbl_data(lbl_data),
-    .lbl_ready(lbl_ready)
+    .lbl_ready(lbl_ready),
+    .readout_blocked(readout_blocked)
   );
 
   gce_reorder u_reorder (
@@ -197,7 +205,9 @@
     .ot_status(ot_status),
     .ot_take(ot_take),
     .ot_label_valid(ot_label_valid),
-    .ot_label(ot_label)
+    .ot_label(ot_label),
+    .readout_blocked(readout_blocked),
+    .stall_blocked(stall_blocked)
   );
 
   gce_hash u_hash (
@@ -237,6 +247,7 @@
     .ins_ready(ins_ready),
     .seq_idle(seq_idle),
     .halted(halted),
+    .stall_idle(stall_idle),
     .ot_query_valid(ot_query_valid),
     .ot_query_index(ot_query_index),
     .ot_status(ot_status),
diff -ruN a/rtl/gce_expander.sv b/rtl/gce_expander.sv
--- a/rtl/gce_expander.sv
+++ b/rtl/gce_expander.sv
@@ -29,7 +29,9 @@
 
   output logic          lbl_valid,
   output logic [255:0]  lbl_data,
-  input  logic          lbl_ready
+  input  logic          lbl_ready,
+
+  output logic          readout_blocked
 );
 
   // Two queued seeds give a request at least every other cycle, more than
@@ -744,4 +746,10 @@
   assign lbl_valid = stage2_valid;
   assign lbl_data = stage2_word;
 
+  // Flag a read-out that is full and holds the buffer the next load waits for
+  // Both buffers busy with the read on the load's parity means that the load
+  // stands at column 0 of its tile. A mid-packet load never meets this.
+  assign readout_blocked = buffer_busy[0] & buffer_busy[1] & (read_parity == load_parity)
+                         & gather_full & stage1_valid & stage2_valid;
+
 endmodule
diff -ruN a/rtl/gce_ingress.sv b/rtl/gce_ingress.sv
--- a/rtl/gce_ingress.sv
+++ b/rtl/gce_ingress.sv
@@ -35,7 +35,10 @@
   input  logic           ins_ready,
 
   input  logic           seq_idle,
-  input  logic           halted
+  input  logic           halted,
+
+  input  logic           stall_idle,
+  input  logic           stall_blocked
 );
 
   localparam logic [6:0] CONFIG_LAST_BEAT = 7'(CONFIG_BEATS - 1);
@@ -147,6 +150,12 @@
   logic          error_sent;
   logic          output_clock;
 
+  // Correction stall
+  logic          stall_state;
+  logic          stall_seen;
+  logic          stall_fired;
+  logic          stall_post;
+
   // Capture the bus while ready
   gce_clock_gate u_input_gate (
     .clk_in(clk),
@@ -323,7 +332,7 @@
         correction_beat <= correction_beat + 6'd1;
         correction_active <= ~head_last;
       end
-      if (post_error || push_malformed) begin
+      if (post_error || push_malformed || stall_post) begin
         error_posted <= 1'b1;
       end
     end
@@ -453,12 +462,17 @@
       ins_entry_valid[0] <= ins_entry_valid[1] | (ins_entry_valid[0] & ~ins_pop) | ins_push;
       ins_entry_valid[1] <= (ins_entry_valid[1] & ~ins_pop) | (ins_push & ins_entry_valid[0] & ~ins_pop);
     end
+    if (stall_post) begin
+      ins_entry_valid[0] <= 1'b1;
+    end
   end
 
+  // The stall marker opens the first slot through the gate's test enable,
+  // because the enable's path from the head has no slack for another gate.
   gce_clock_gate u_ins_first_gate (
     .clk_in(clk),
     .enable(ins_load_first),
-    .test_enable(scan_en),
+    .test_enable(scan_en | stall_post),
     .clk_out(ins_first_clock)
   );
 
@@ -480,6 +494,9 @@
       ins_first_marker <= push_marker_flag;
       ins_first_code <= push_code;
     end
+    if (stall_post) begin
+      ins_first_marker <= 1'b1;
+    end
   end
 
   always_ff @(posedge ins_second_clock) begin
@@ -506,6 +523,9 @@
     else if (emit) begin
       ins_first_live <= live_remaining;
     end
+    if (stall_post) begin
+      ins_first_live[0] <= 1'b1;
+    end
   end
 
   // Pick the first live slot
@@ -552,6 +572,10 @@
     else begin
       ins_error_code <= 8'd0;
     end
+    if (stall_post) begin
+      ins_error_code[3] <= 1'b1;
+      ins_error_code[1] <= 1'b1;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -563,6 +587,31 @@
     end
   end
 
+  // Detect a correction that no accepted instruction can let in
+  // The sequencer and read-out terms arrive one register late, so a state
+  // held for two cycles has held for one whole cycle in every term. The
+  // fired flag then writes a marker with the head's own zero code into the
+  // empty first slot and posts the error, and the marker takes code 10 in
+  // bits 3 and 1 as it leaves, one cycle later, while the flag is still
+  // high. Each register that the flag reaches keeps its own logic and only
+  // gains the flag, so that the change fits spare gates beside it.
+  assign stall_state = held_valid & cor_entry_valid[1] & ~ins_entry_valid[0] & ~ins_valid & stall_idle & stall_blocked;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall_seen <= 1'b0;
+      stall_fired <= 1'b0;
+    end
+    else begin
+      stall_seen <= stall_state;
+      stall_fired <= stall_state & stall_seen;
+    end
+  end
+
+  // The flag stays off in scan shift, because the first slot's live flag
+  // takes it through its scan input.
+  assign stall_post = stall_fired & ~rst & ~scan_en;
+
   // Stop after the first error leaves
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/gce_pkg.sv b/rtl/gce_pkg.sv
--- a/rtl/gce_pkg.sv
+++ b/rtl/gce_pkg.sv
@@ -42,6 +42,7 @@
   localparam logic [7:0] ERR_OT_CONSUMED = 8'd7;
   localparam logic [7:0] ERR_INPUT_FORMAT = 8'd8;
   localparam logic [7:0] ERR_CORRECTION_ORDER = 8'd9;
+  localparam logic [7:0] ERR_CORRECTION_STALL = 8'd10;
 
   // Tweak domains
   localparam logic [1:0] DOMAIN_GATE = 2'b00;
diff -ruN a/rtl/gce_reorder.sv b/rtl/gce_reorder.sv
--- a/rtl/gce_reorder.sv
+++ b/rtl/gce_reorder.sv
@@ -18,7 +18,10 @@
   output logic [1:0]     ot_status,
   input  logic           ot_take,
   output logic           ot_label_valid,
-  output logic [127:0]   ot_label
+  output logic [127:0]   ot_label,
+
+  input  logic           readout_blocked,
+  output logic           stall_blocked
 );
 
   // Label state
@@ -130,6 +133,12 @@
     end
   end
 
+  // Register the blocked read-out for the ingress's stall detector
+  // No reset: every input is reset, so this copy is settled after one cycle.
+  always_ff @(posedge clk) begin
+    stall_blocked <= readout_blocked & ~lbl_ready_q;
+  end
+
   // Check the window
   // Compare the query by its upper and lower byte to keep a 16-bit
   // subtraction off the path from the query. With the oldest index odd the
diff -ruN a/rtl/gce_sequencer.sv b/rtl/gce_sequencer.sv
--- a/rtl/gce_sequencer.sv
+++ b/rtl/gce_sequencer.sv
@@ -20,6 +20,7 @@
   output logic             ins_ready,
   output logic             seq_idle,
   output logic             halted,
+  output logic             stall_idle,
 
   // Reorder lookup
   output logic             ot_query_valid,
@@ -968,4 +969,10 @@
     end
   end
 
+  // Register the idle flag again for the ingress's stall detector
+  // No reset: the flag is reset, so this copy is settled after one cycle.
+  always_ff @(posedge clk) begin
+    stall_idle <= seq_idle;
+  end
+
 endmodule
diff -ruN a/model/gce_model_pkg.sv b/model/gce_model_pkg.sv
--- a/model/gce_model_pkg.sv
+++ b/model/gce_model_pkg.sv
@@ -7,6 +7,17 @@
   typedef logic [127:0] block_t;
   typedef logic [1407:0] key_schedule_t;
 
+  // Correction stall (release 2.4 of the 1,200 MHz grade). The two correction FIFO entries take beats 0 and 1
+  // of a packet whose tile buffer is still busy, so beat 2 is the one that waits at the ingress head.
+  localparam logic [7:0] STALL_ERROR_CODE = 8'd10;
+  localparam int STALL_WAITING_BEAT = 2;
+
+  // Tile t loads into the buffer of tile t - 2, which frees once row block 15 of that tile is read. The read
+  // needs label pair 57 of tile t - 2 in the reorder buffer, whose word frees once the oldest index has passed
+  // label 128(t - 4) + 115, so correction t is taken exactly when that index is at least 128(t - 4) + 116.
+  localparam int STALL_TILE_DISTANCE = 4;
+  localparam int STALL_LABELS_FREED = 116;
+
   typedef struct packed {
     logic [1:0] kind;
     logic [255:0] data;
@@ -268,8 +279,18 @@
       return index < oldest || consumed.exists(index);
     endfunction
 
+    // Oldest index that the correction of a tile needs before its buffer frees, 0 when it needs none
+    function longint unsigned stall_limit(longint unsigned tile);
+      return model_stall_limit(tile);
+    endfunction
+
   endclass
 
+  function automatic longint unsigned model_stall_limit(longint unsigned tile);
+    if (tile < STALL_TILE_DISTANCE) return 0;
+    return 128 * (tile - STALL_TILE_DISTANCE) + STALL_LABELS_FREED;
+  endfunction
+
   function automatic void model_clear_session(gce_model model);
     model.and_count = '0;
     model.garbler_count = '0;
@@ -377,6 +398,14 @@
       model_raise_error(model, ERR_CORRECTION_LENGTH, '0, $sformatf("correction TLAST on beat %0d", b));
       return;
     end
+
+    // The waiting beat stalls when the instructions ahead have left the oldest index short of the limit
+    if (b == STALL_WAITING_BEAT && model.oldest < model_stall_limit(model.tile_count)) begin
+      model_raise_error(model, STALL_ERROR_CODE, '0,
+                        $sformatf("correction %0d stalls with oldest index %0d, below %0d", model.tile_count,
+                                  model.oldest, model_stall_limit(model.tile_count)));
+      return;
+    end
     if (b == CORRECTION_BEATS - 1) begin
       model_expand_tile(model);
       model.packet_kind = -1;
diff -ruN a/tb/gce_engine_tb.sv b/tb/gce_engine_tb.sv
--- a/tb/gce_engine_tb.sv
+++ b/tb/gce_engine_tb.sv
@@ -17,11 +17,28 @@
   localparam int PHASE_BEAT_ACCEPTED = 3;
   localparam int PHASE_RECORD_STALLED = 4;
   localparam int PHASE_RECORD_ACCEPTED = 5;
+  localparam int PHASE_AFTER_ANCHOR = 6;
+  localparam int PHASE_ERROR_PRESENTED = 7;
 
   localparam int STALL_LIMIT = 20000;
   localparam int GARBLER_COUNT_INPUTS = 65536 + 64;
   localparam int MINIMUM_RESET = 4;
 
+  // Correction stall. The anchor beat holds one INPUT and reaches an idle engine, which takes the label five
+  // cycles after the beat is accepted. The error record follows the take by 13 cycles when the take leaves the
+  // oldest word in place, by 15 when the oldest index leaves its word at once and by 16 when it leaves one
+  // cycle later. The idle cycles let the expander reach the blocked read-out before the anchor beat.
+  localparam int STALL_SETTLE = 2000;
+  localparam int STALL_TAKE_LATENCY = 5;
+  localparam int STALL_RECORD_OFFSET = STALL_TAKE_LATENCY + 13;
+  localparam int STALL_REFILL_OFFSET = STALL_TAKE_LATENCY + 15;
+  localparam int STALL_LATE_REFILL_OFFSET = STALL_TAKE_LATENCY + 16;
+  localparam int STALL_RESET_FIRST = STALL_TAKE_LATENCY - 1;
+
+  // The marker is posted seven cycles before the record is presented, and s_axis_tready is high from four
+  // cycles before the record on, as the discarding head passes through the skid and ready registers
+  localparam int STALL_DISCARD_LEAD = 4;
+
   // Performance targets for the round units built
   localparam real TARGET_AND_INTERVAL = 40.0 / ROUND_UNITS;
   localparam int TARGET_AND_LATENCY = (ROUND_UNITS == 1) ? 46 : 28;
@@ -116,12 +133,14 @@
   int reset_length = MINIMUM_RESET;
   int reset_delay = 0;
   int reset_want_kind = -1;
+  int reset_anchor_offset = 0;
   bit reset_asserted = 1'b1;
   int low_edges = 0;
   int since_release = -1;
   bit ready_seen = 1'b0;
 
-  string phase_names [6] = '{"none", "now", "beat offered", "beat accepted", "record stalled", "record accepted"};
+  string phase_names [8] = '{"none", "now", "beat offered", "beat accepted", "record stalled", "record accepted",
+                             "after the anchor", "error record presented"};
 
   // Configuration packet being transferred
   int config_beat = 0;
@@ -178,6 +197,26 @@
     config_beat = 0;
   endfunction
 
+  // Check the cycle in which the timed record is first presented, counted from its anchor beat
+  function automatic void check_timed_record();
+    longint due;
+    if (active == null || active.timed_record < 0 || active.anchor_cycle < 0 || active.presented_cycle >= 0) return;
+    if (active.checked != active.timed_record) return;
+    due = active.anchor_cycle + active.timed_offset;
+    if (m_axis_tvalid && !egress_stalled) begin
+      active.presented_cycle = cycle;
+      note($sformatf("program %s: record %0d presented %0d cycles after the anchor beat", active.name,
+                     active.timed_record, cycle - active.anchor_cycle));
+      if (cycle != due)
+        fail($sformatf("program %s: record %0d (%s) presented %0d cycles after the anchor beat, not %0d",
+                       active.name, active.timed_record, active.model.notes[active.timed_record],
+                       cycle - active.anchor_cycle, active.timed_offset));
+    end else if (cycle > due && !reset_asserted && rst_n) begin
+      fail($sformatf("program %s: record %0d (%s) not presented %0d cycles after the anchor beat", active.name,
+                     active.timed_record, active.model.notes[active.timed_record], active.timed_offset));
+    end
+  endfunction
+
   // Egress ready, record check and stream rules
   function automatic void drive_egress();
     record_t expected;
@@ -191,6 +230,7 @@
     end else m_axis_tready = ($urandom_range(99) < ready_percent);
 
     if (monitor_on && !scramble) begin
+      check_timed_record();
       if (egress_stalled && !near_reset) begin
         if (!m_axis_tvalid)
           fail("m_axis_tvalid fell before its record was taken");
@@ -301,7 +341,10 @@
       note($sformatf("beat of kind %0d taken, tlast %0d", s_axis_tuser, s_axis_tlast));
     if (accept_pending) begin
       check_config_span();
-      if (active != null) active.position++;
+      if (active != null) begin
+        if (active.position == active.anchor_position) active.anchor_cycle = cycle - 1;
+        active.position++;
+      end
       s_axis_tvalid = 1'b0;
       last_progress = cycle;
     end
@@ -337,6 +380,11 @@
       PHASE_BEAT_ACCEPTED: hit = s_axis_tvalid && s_axis_tready;
       PHASE_RECORD_STALLED: hit = m_axis_tvalid && !m_axis_tready;
       PHASE_RECORD_ACCEPTED: hit = m_axis_tvalid && m_axis_tready;
+      PHASE_AFTER_ANCHOR: begin
+        hit = 1'b0;
+        if (active != null) hit = active.anchor_cycle >= 0 && cycle >= active.anchor_cycle + reset_anchor_offset;
+      end
+      PHASE_ERROR_PRESENTED: hit = m_axis_tvalid && m_axis_tuser == REC_ERROR;
       default: hit = 1'b1;
     endcase
     if (!hit) begin
@@ -395,9 +443,15 @@
         else if (since_release >= 8) fail("s_axis_tready did not rise within 8 cycles of the reset release");
       end
 
-      // an engine halted by an error takes every beat
+      // an engine halted by an error takes every beat, and in a timed stall from four cycles before its record
       if (error_presented && rst_n && !s_axis_tready)
         fail("s_axis_tready low after the error record was presented");
+      if (active != null) begin
+        if (active.discard_offset > 0 && active.anchor_cycle >= 0 && !reset_asserted && rst_n
+            && cycle >= active.anchor_cycle + active.discard_offset && !s_axis_tready)
+          fail($sformatf("program %s: s_axis_tready low %0d cycles after the anchor beat, after the stall marker",
+                         active.name, cycle - active.anchor_cycle));
+      end
       if (!rst_n) error_presented = 1'b0;
       else if (monitor_on && !scramble && m_axis_tvalid && m_axis_tuser == REC_ERROR) error_presented = 1'b1;
 
@@ -425,7 +479,8 @@
     pending = stream;
     reset_length = length;
     if (!reset_asserted) begin
-      reset_delay = delay;
+      reset_delay = (phase == PHASE_AFTER_ANCHOR) ? 0 : delay;
+      reset_anchor_offset = delay;
       reset_want_kind = want_kind;
       reset_wait_start = cycle;
       reset_phase = phase;
@@ -1064,6 +1119,9 @@
     expect_error(stream, ERR_CORRECTION_ORDER);
     start_program(stream);
     finish_program(stream);
+
+    // the stall's terms meeting briefly in a legal stream, after the checks of release 2.3
+    run_stall_in_flight();
   endtask
 
   // Consume up to an oldest index, take one label, then break the correction order
@@ -1134,6 +1192,9 @@
     order_stall("order_stall_full", 16, 0, 1'b0);
     order_stall("order_stall_empty", 0, 0, 1'b1);
     order_stall("order_stall_egress", 16, 400, 1'b0);
+
+    // correction stall under backpressure, after the streams of release 2.3
+    run_stall_backpressure();
   endtask
 
   // Send AND gates, an INPUT in tile 1 before correction 1, five beats of AND gates to fill the instruction
@@ -1316,6 +1377,9 @@
     expect_error(stream, ERR_CORRECTION_ORDER);
     start_program(stream);
     finish_program(stream);
+
+    // correction stall, after the checks of release 2.3
+    run_stall_cases();
   endtask
 
   // INPUT of label 128t in the first instruction beat after correction t is legal, with the correction FIFO
@@ -1417,6 +1481,9 @@
     expect_error(stream, ERR_CORRECTION_ORDER);
     start_program(stream);
     finish_program(stream);
+
+    // random breaches of rules a and c, after the sessions of release 2.3
+    run_stall_random();
   endtask
 
   task automatic reset_program(string name, int and_burst, int count, int ready, output gce_program stream);
@@ -1468,6 +1535,274 @@
     start_program(stream[0]);
     start_program(stream[1], PHASE_BEAT_ACCEPTED, MINIMUM_RESET, 1500);
     finish_program(stream[1]);
+
+    // resets around the correction stall, after the resets of release 2.3
+    run_stall_resets();
+  endtask
+
+  // Correction stall programs
+
+  // Send each correction below a tile as soon as the buffers take it, which can be ahead of rule c
+  task automatic absorbed_corrections(gce_program stream, longint below);
+    while (stream.next_tile < below && stream.model.oldest >= stream.model.stall_limit(stream.next_tile))
+      stream.add_correction();
+  endtask
+
+  // Consume labels first to last in order, leaving out a skipped and a held index (none when negative)
+  task automatic breach_walk(gce_program stream, longint first, longint last, longint skip, longint held,
+                             longint below);
+    for (longint j = first; j <= last; j++) begin
+      absorbed_corrections(stream, below);
+      if (j == skip || j == held) continue;
+      stream.add_evaluator_input(label_wire(j), j);
+      if (j % 8 == 5) stream.add_output(label_wire(j));
+    end
+  endtask
+
+  // Consume labels 0 to top but the skipped one and the last, with the corrections below a tile sent early,
+  // and let the engine settle. The INPUT of label last then goes alone in the anchor beat, and the caller
+  // sends the correction of the tile.
+  task automatic stall_prefix(string name, longint tile, longint top, longint last, longint skip, int idle,
+                              int hold, output gce_program stream);
+    gce_session session;
+    stream = new(name);
+    stream.breach_allowed = 1'b1;
+    stream.correction_limit = tile - 1;
+    session = new();
+    stream.add_configuration(session);
+    breach_walk(stream, 0, top, skip, last, tile);
+    absorbed_corrections(stream, tile);
+    if (stream.next_tile != tile)
+      fail($sformatf("program %s: correction %0d is not taken ahead of correction %0d", name, stream.next_tile,
+                     tile));
+    stream.add_barrier(idle);
+    if (hold > 0) stream.add_hold(hold);
+    stream.mark_anchor();
+    stream.add_evaluator_input(label_wire(last), last);
+    stream.flush_words();
+    stream.correction_limit = -1;
+  endtask
+
+  task automatic stall_program(string name, longint tile, longint top, longint last, longint skip,
+                               output gce_program stream);
+    stall_prefix(name, tile, top, last, skip, STALL_SETTLE, 0, stream);
+    stream.add_correction();
+  endtask
+
+  // End a program in the stall error, its record timed from the anchor beat unless the offset is 0
+  task automatic expect_stall(gce_program stream, int offset);
+    if (offset > 0) begin
+      stream.timed_record = stream.record_count() - 1;
+      stream.timed_offset = offset;
+      stream.discard_offset = offset - STALL_DISCARD_LEAD;
+    end
+    expect_error(stream, STALL_ERROR_CODE);
+  endtask
+
+  // Consume the rest of a session with the corrections as rule c allows, and gates between
+  task automatic legal_tail(gce_program stream, longint last);
+    stream.breach_allowed = 1'b0;
+    stream.correction_limit = -1;
+    stream.evaluator_next = longint'(stream.model.oldest);
+    stream.evaluator_order.delete();
+    stream.top_up();
+    while (longint'(stream.model.oldest) <= last) stream.random_traffic(8, 30, 5, 10, 20, 5, 30);
+    stream.add_barrier(0);
+  endtask
+
+  // Rule c breaches that stall and that the buffers absorb, at the limit and three tiles on, the three
+  // timings of the error record, and a skipped index
+  task automatic run_stall_cases();
+    gce_program stream;
+
+    // correction 4 with label 115 unconsumed, the last take leaving the oldest word in place
+    stall_program("stall_rule_c", 4, 113, 114, -1, stream);
+    expect_stall(stream, STALL_RECORD_OFFSET);
+    start_program(stream);
+    finish_program(stream);
+
+    // correction 4 once label 115 is consumed, far ahead of rule c, completes as before
+    stall_program("stall_absorbed", 4, 114, 115, -1, stream);
+    if (stream.model.halted) fail("program stall_absorbed stalls in the model");
+    legal_tail(stream, 700);
+    start_program(stream);
+    finish_program(stream);
+
+    // the last take, of label 113, lets the oldest index leave its word at once
+    stall_program("stall_refill", 4, 112, 113, -1, stream);
+    expect_stall(stream, STALL_REFILL_OFFSET);
+    start_program(stream);
+    finish_program(stream);
+
+    // the last take, of label 112 with 113 consumed, lets it leave one cycle later
+    stall_program("stall_refill_late", 4, 113, 112, -1, stream);
+    expect_stall(stream, STALL_LATE_REFILL_OFFSET);
+    start_program(stream);
+    finish_program(stream);
+
+    // correction 7 with label 499 unconsumed, corrections 4 to 6 taken on the way ahead of rule c
+    stall_program("stall_far", 7, 497, 498, -1, stream);
+    expect_stall(stream, STALL_RECORD_OFFSET);
+    start_program(stream);
+    finish_program(stream);
+
+    // correction 7 once label 499 is consumed
+    stall_program("stall_far_absorbed", 7, 498, 499, -1, stream);
+    if (stream.model.halted) fail("program stall_far_absorbed stalls in the model");
+    legal_tail(stream, 1100);
+    start_program(stream);
+    finish_program(stream);
+
+    // index 115 skipped and the window filled up to 369, then correction 4, which waits on the word of 115
+    stall_program("stall_skipped", 4, 368, 369, 115, stream);
+    expect_stall(stream, STALL_RECORD_OFFSET);
+    start_program(stream);
+    finish_program(stream);
+
+    // a new session after the last stall
+    configured_program("stall_after", stream);
+    stream.random_traffic(150);
+    stream.add_barrier(0);
+    start_program(stream);
+    finish_program(stream);
+  endtask
+
+  // Records behind the anchor beat with m_axis_tready held low while the correction arrives
+  task automatic stall_ready(string name, int records, int hold, output gce_program stream);
+    stall_prefix(name, 4, 113, 114, -1, STALL_SETTLE, hold, stream);
+    for (int n = 0; n < records; n++) stream.add_output(stream.pick_written());
+    stream.add_correction();
+    expect_stall(stream, 0);
+  endtask
+
+  // The stall reached with m_axis_tready low, with records in the egress or waiting at issue, and with the
+  // instruction FIFO full when the correction reaches the head
+  task automatic run_stall_backpressure();
+    gce_program stream;
+    int last;
+
+    // four records wait in the egress while the stall forms
+    stall_ready("stall_ready_low", 4, 600, stream);
+    start_program(stream);
+    finish_program(stream);
+
+    // twenty records, so that OUTPUTs wait at issue until m_axis_tready rises
+    stall_ready("stall_ready_issue", 20, 600, stream);
+    start_program(stream);
+    finish_program(stream);
+
+    // Three beats of AND gates ahead of the correction. The FIFO holds two, the third stands at the head and
+    // the first correction beat in the input register, so the second correction beat waits at the port.
+    stall_prefix("stall_fifo_full", 4, 113, 114, -1, STALL_SETTLE, 0, stream);
+    for (int n = 0; n < 24; n++) stream.add_and(stream.result_wire(), stream.pick_written(), stream.pick_written());
+    stream.flush_words();
+    last = stream.items.size();
+    stream.add_correction();
+    expect_stall(stream, 0);
+    start_program(stream);
+    finish_program(stream);
+    expect_waits(stream, last + 1, last + 2, "second correction beat, behind the full instruction FIFO");
+
+    configured_program("stall_backpressure_after", stream);
+    stream.random_traffic(100);
+    stream.add_barrier(0);
+    start_program(stream);
+    finish_program(stream);
+  endtask
+
+  // A legal stream in which the last INPUT ahead of correction 4 waits at issue behind a chain of AND gates
+  // until correction 4 waits at the head for the word of label 115
+  task automatic run_stall_in_flight();
+    gce_program stream;
+    gce_session session;
+    int chain;
+
+    stream = new("stall_in_flight");
+    session = new();
+    stream.add_configuration(session);
+    stream.correction_limit = 2;
+    stream.top_up();
+    for (longint j = 0; j < 256; j++) begin
+      if (j == 115) continue;
+      stream.add_evaluator_input(label_wire(j), j);
+      if (j % 8 == 5) stream.add_output(label_wire(j));
+    end
+    stream.add_barrier(STALL_SETTLE);
+    chain = label_wire(115);
+    stream.add_and(chain, stream.pick_written(0), stream.pick_written(1));
+    for (int n = 1; n < 12; n++) stream.add_and(chain, chain, stream.pick_written((n % 3) + 1));
+    stream.add_evaluator_input(chain, 115);
+    stream.add_output(chain);
+    stream.correction_limit = 4;
+    stream.top_up();
+    if (stream.next_tile != 5) fail("program stall_in_flight does not send corrections 3 and 4 behind the INPUT");
+    legal_tail(stream, 700);
+    start_program(stream);
+    finish_program(stream);
+  endtask
+  // Random traffic with corrections up to a changing margin ahead of rule c and now and then a skipped
+  // index. The outcome, completion, a stall or a window error, comes from the model.
+  task automatic breach_random(string name, int margin, int skip_odds, output gce_program stream);
+    gce_session session;
+    record_t last;
+    stream = new(name);
+    stream.breach_allowed = 1'b1;
+    stream.ahead = 5;
+    session = new();
+    stream.add_configuration(session);
+    stream.top_up();
+    for (int chunk = 0; chunk < 120 && !stream.model.halted; chunk++) begin
+      stream.breach_margin = $urandom_range(margin);
+      if (skip_odds > 0 && $urandom_range(skip_odds - 1) == 0) void'(stream.next_evaluator_index());
+      stream.random_traffic(12, 60, 5, 5, 15, 5, 10);
+    end
+    if (stream.model.halted) begin
+      last = stream.model.records[stream.record_count() - 1];
+      expect_error(stream, last.data[7:0]);
+    end else begin
+      stream.add_barrier(0);
+    end
+    note($sformatf("program %s: %0d corrections, %0d ahead of rule c, oldest index %0d, outcome %s", name,
+                   stream.next_tile, stream.breaches, stream.model.oldest,
+                   stream.model.halted ? stream.model.notes[stream.record_count() - 1] : "completes"));
+  endtask
+
+  task automatic run_stall_random();
+    gce_program stream;
+    int margin;
+    for (int n = 0; n < 8; n++) begin
+      margin = (n % 2 == 0) ? 120 + 5 * n : 150 + 10 * n;
+      breach_random($sformatf("stall_random_%0d", n), margin, (n % 2 == 1) ? 40 : 0, stream);
+      start_program(stream);
+      finish_program(stream);
+    end
+    configured_program("stall_random_after", stream);
+    stream.random_traffic(100);
+    stream.add_barrier(0);
+    start_program(stream);
+    finish_program(stream);
+  endtask
+
+  // Resets from before the last take to past the error record, one in each cycle, then one while the error
+  // record is presented with m_axis_tready low. The configuration of the next program is offered in the
+  // first cycle after each reset.
+  task automatic run_stall_resets();
+    gce_program stream;
+    stall_program("reset_stall_first", 4, 113, 114, -1, stream);
+    expect_stall(stream, STALL_RECORD_OFFSET);
+    start_program(stream);
+    for (int offset = STALL_RESET_FIRST; offset <= STALL_RECORD_OFFSET + 2; offset++) begin
+      stall_program($sformatf("reset_stall_%0d", offset), 4, 113, 114, -1, stream);
+      expect_stall(stream, STALL_RECORD_OFFSET);
+      start_program(stream, PHASE_AFTER_ANCHOR, MINIMUM_RESET, offset);
+    end
+    stall_prefix("reset_stall_presented", 4, 113, 114, -1, STALL_SETTLE, 400, stream);
+    stream.add_correction();
+    expect_stall(stream, 0);
+    start_program(stream, PHASE_AFTER_ANCHOR, MINIMUM_RESET, STALL_RECORD_OFFSET + 40);
+    reset_program("reset_stall_after", 4, 200, 100, stream);
+    start_program(stream, PHASE_ERROR_PRESENTED, MINIMUM_RESET);
+    finish_program(stream);
   endtask
 
   task automatic run_reset_random();
diff -ruN a/tb/gce_tb_pkg.sv b/tb/gce_tb_pkg.sv
--- a/tb/gce_tb_pkg.sv
+++ b/tb/gce_tb_pkg.sv
@@ -113,6 +113,20 @@
     // Wires that random traffic writes (all when empty)
     int wire_pool [$];
 
+    // Breaches of ordering rule c that the program makes on purpose, and how many labels early top_up may
+    // send a correction
+    bit breach_allowed;
+    longint breach_margin;
+    int breaches;
+
+    // Beat whose acceptance starts the count to an exactly timed record, and that record with its offset
+    int anchor_position;
+    longint anchor_cycle;
+    int timed_record;
+    int timed_offset;
+    longint presented_cycle;
+    int discard_offset;
+
     // Port observations
     logic [63:0] digest;
     bit digest_shown;
@@ -131,6 +145,15 @@
       ahead = 2;
       correction_limit = -1;
       evaluator_next = 0;
+      breach_allowed = 1'b0;
+      breach_margin = 0;
+      breaches = 0;
+      anchor_position = -1;
+      anchor_cycle = -1;
+      timed_record = -1;
+      timed_offset = 0;
+      presented_cycle = -1;
+      discard_offset = 0;
     endfunction
 
     // Functions below call nothing out of line. Everything that calls another method or the model is a task
@@ -297,8 +320,11 @@
     // Correction packet of the next tile, with random columns
     task add_correction(int tlast_beat = CORRECTION_BEATS - 1, int beats = CORRECTION_BEATS);
       out_of_line();
-      if (next_tile >= 2 && model.configured && longint'(model.oldest) < 128 * (next_tile - 2))
-        model.problems.push_back($sformatf("correction of tile %0d ahead of index %0d", next_tile, model.oldest));
+      if (next_tile >= 2 && model.configured && longint'(model.oldest) < 128 * (next_tile - 2)) begin
+        if (breach_allowed) breaches++;
+        else model.problems.push_back($sformatf("correction of tile %0d ahead of index %0d", next_tile,
+                                                model.oldest));
+      end
       for (int b = 0; b < beats; b++) add_beat(random_beat(), KIND_CORRECTION, b == tlast_beat);
       next_tile++;
     endtask
@@ -308,7 +334,7 @@
       out_of_line();
       while (next_tile <= longint'(model.oldest) / 128 + ahead
              && (correction_limit < 0 || next_tile <= correction_limit)
-             && (next_tile < 2 || longint'(model.oldest) >= 128 * (next_tile - 2)))
+             && (next_tile < 2 || longint'(model.oldest) + breach_margin >= 128 * (next_tile - 2)))
         add_correction();
     endtask
 
@@ -320,6 +346,13 @@
       top_up();
     endtask
 
+    // Mark the next beat queued as the anchor of the timed record
+    task mark_anchor();
+      out_of_line();
+      flush_words();
+      anchor_position = items.size();
+    endtask
+
     // Beats that an engine halted by an error must take at once and discard
     task discard_beats(int count);
       out_of_line();
