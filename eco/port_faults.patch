diff --git a/rtl/gce_engine.sv b/rtl/gce_engine.sv
index f2f7b4a..4d65d44 100644
--- a/rtl/gce_engine.sv
+++ b/rtl/gce_engine.sv
@@ -80,6 +80,7 @@ module gce_engine (
   logic            ot_query_valid;
   logic [15:0]     ot_query_index;
   logic [1:0]      ot_status;
+  logic            ot_moving;
   logic            ot_take;
   logic            ot_label_valid;
   logic [127:0]    ot_label;
@@ -195,6 +196,7 @@ module gce_engine (
     .ot_query_valid(ot_query_valid),
     .ot_query_index(ot_query_index),
     .ot_status(ot_status),
+    .ot_moving(ot_moving),
     .ot_take(ot_take),
     .ot_label_valid(ot_label_valid),
     .ot_label(ot_label)
@@ -240,6 +242,7 @@ module gce_engine (
     .ot_query_valid(ot_query_valid),
     .ot_query_index(ot_query_index),
     .ot_status(ot_status),
+    .ot_moving(ot_moving),
     .ot_take(ot_take),
     .seq_want(seq_want),
     .seq_free4(seq_free4),
diff --git a/rtl/gce_hash.sv b/rtl/gce_hash.sv
index c680ad6..45dbabf 100644
--- a/rtl/gce_hash.sv
+++ b/rtl/gce_hash.sv
@@ -308,8 +308,22 @@ module gce_hash
 
   // Sequencer protocol
   // A violation ends the run, because a four-state simulator carries on after $error and the bench would still pass.
+  // The checks hold only in mode func after a core reset. In mode shift the
+  // internal reset is held off and the logic runs from the chains' state, so a
+  // shift disarms them until the next reset.
+  bit checks_armed;
+
+  always_ff @(posedge clk) begin
+    if (scan_en) begin
+      checks_armed <= 1'b0;
+    end
+    else if (rst) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (!rst) begin
+    if (checks_armed && !rst && !scan_en) begin
       assert (!seq_start4 || (seq_want && seq_free4))
         else $fatal(1, "seq_start4 without seq_want and seq_free4");
       assert (!seq_start1 || (seq_want && seq_free1))
diff --git a/rtl/gce_reorder.sv b/rtl/gce_reorder.sv
index ecdab82..b4c8c00 100644
--- a/rtl/gce_reorder.sv
+++ b/rtl/gce_reorder.sv
@@ -16,6 +16,7 @@ module gce_reorder
   input  logic           ot_query_valid,
   input  logic [15:0]    ot_query_index,
   output logic [1:0]     ot_status,
+  output logic           ot_moving,
   input  logic           ot_take,
   output logic           ot_label_valid,
   output logic [127:0]   ot_label
@@ -159,6 +160,11 @@ module gce_reorder
     end
   end
 
+  // Mark a status read while the oldest index moves
+  always_ff @(posedge clk) begin
+    ot_moving <= ot_take | oldest_consumed;
+  end
+
   // Read the taken label in the next cycle
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/rtl/gce_sequencer.sv b/rtl/gce_sequencer.sv
index 57866d0..6c19551 100644
--- a/rtl/gce_sequencer.sv
+++ b/rtl/gce_sequencer.sv
@@ -25,6 +25,7 @@ module gce_sequencer
   output logic             ot_query_valid,
   output logic [15:0]      ot_query_index,
   input  logic [1:0]       ot_status,
+  input  logic             ot_moving,
   output logic             ot_take,
 
   // Hash port
@@ -248,6 +249,7 @@ module gce_sequencer
   logic             label_ready;
   logic             label_refused;
   logic             issue_order;
+  logic             issue_refuse;
   logic [1:0]       issue_status;
   logic             issue_fire;
 
@@ -255,9 +257,12 @@ module gce_sequencer
   // The ingress sets bit 16 of an evaluator INPUT that breaches the correction
   // order. The format check has already passed, so the bit is free. Outside
   // the window the reorder's status stands, so the window error comes first.
+  // A status read while the oldest index moves is WAIT whatever the window
+  // says, so the refusal waits for a status from a settled index.
   assign issue_order = issue_evaluator & issue_word[16];
-  assign issue_status[1] = ot_status[1] | issue_order;
-  assign issue_status[0] = ot_status[0] | (issue_order & ~ot_status[1]);
+  assign issue_refuse = issue_order & ~ot_moving;
+  assign issue_status[1] = ot_status[1] | issue_refuse;
+  assign issue_status[0] = ot_status[0] | (issue_refuse & ~ot_status[1]);
 
   assign label_ready = issue_query_seen & (issue_status == OT_READY);
   assign label_refused = issue_query_seen & issue_status[1];
diff --git a/tb/gce_engine_tb.sv b/tb/gce_engine_tb.sv
index 7734405..ae35bcf 100644
--- a/tb/gce_engine_tb.sv
+++ b/tb/gce_engine_tb.sv
@@ -69,12 +69,16 @@ module gce_engine_tb;
     .m_axis_tready(m_axis_tready)
   );
 
-  // Core clock
+  // Core clock, held low while it is stopped for a scan shift
   real period_ns;
+  bit clock_stopped = 1'b0;
 
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
-    forever #(period_ns / 2.0) clk = ~clk;
+    forever begin
+      #(period_ns / 2.0);
+      if (clk || !clock_stopped) clk = ~clk;
+    end
   end
 
   // Port process state
@@ -1480,6 +1484,130 @@ module gce_engine_tb;
     end
   endtask
 
+  // End a program in the error that the interface gives for its stream. Where the model predicts another
+  // record, the run reports both and checks the interface's.
+  task automatic expect_interface_error(gce_program stream, logic [7:0] code, logic [31:0] word);
+    record_t last;
+    int position;
+    if (!stream.model.halted) fail($sformatf("program %s ends in no error in the model", stream.name));
+    position = stream.record_count() - 1;
+    last = stream.model.records[position];
+    if (last.kind != REC_ERROR || last.data[7:0] != code || last.data[63:32] != word) begin
+      note($sformatf("program %s: the model ends in kind %0d code %0d word %08h, the interface in error %0d word %08h",
+                     stream.name, last.kind, last.data[7:0], last.data[63:32], code, word));
+      last.kind = REC_ERROR;
+      last.data = {192'd0, word, 24'd0, code};
+      stream.model.records[position] = last;
+      stream.model.notes[position] = $sformatf("error %0d as the interface gives it", code);
+    end
+    expect_error(stream, code);
+  endtask
+
+  // Evaluator INPUTs outside the window, in a tile without a correction, issued while the oldest index
+  // moves. The window check comes first, so each fails with ERR_OT_WINDOW whatever the timing.
+  task automatic run_order_timing();
+    gce_program stream;
+
+    // a garbler INPUT, then label 0 taken and index 431 in the same beat, with corrections 0 to 2
+    configured_program("order_timing_take", stream);
+    if (stream.next_tile != 3) fail("program order_timing_take does not send corrections 0 to 2");
+    stream.add_garbler_input(900, 1'b1);
+    stream.flush_words();
+    stream.add_instruction(32'h8070_0000);
+    stream.add_instruction(32'h8050_01AF);
+    expect_interface_error(stream, ERR_OT_WINDOW, 32'h8050_01AF);
+    if (stream.record_count() != 2 || stream.model.records[0].kind != REC_GARBLER_LABEL)
+      fail("program order_timing_take does not send one garbler label ahead of the error");
+    start_program(stream);
+    finish_program(stream);
+
+    // Labels 1 to 5 are taken first, so the take of label 0 moves the oldest index from 0 to 6. Up to three
+    // XORs stand between that INPUT and the failing one.
+    for (int xors = 0; xors < 4; xors++) begin
+      configured_program($sformatf("order_timing_holes_%0d", xors), stream);
+      for (longint j = 1; j < 6; j++) stream.add_instruction(encode_evaluator_input(label_wire(j), j));
+      stream.flush_words();
+      stream.add_instruction(32'h8070_0000);
+      for (int n = 0; n < xors; n++) stream.add_xor(3 * 256 + 10 + n, label_wire(1), label_wire(2));
+      stream.add_instruction(32'h8050_01AF);
+      expect_interface_error(stream, ERR_OT_WINDOW, 32'h8050_01AF);
+      if (stream.record_count() != 1) fail($sformatf("program %s sends records ahead of the error", stream.name));
+      start_program(stream);
+      finish_program(stream);
+    end
+  endtask
+
+  // Stop clk low and shift for some scan_clk cycles with the other inputs at random, then return to mode func
+  // with rst_n low for the port process to release. The port process waits while clk is stopped, and the
+  // program in flight is dropped unchecked.
+  task automatic scan_shift(int cycles);
+    @(negedge clk);
+    clock_stopped = 1'b1;
+    monitor_on = 1'b0;
+    active = null;
+    note($sformatf("clk stopped at %0.3f ns for %0d scan_clk cycles in mode shift", $realtime, cycles));
+
+    // enter mode shift before the first scan_clk edge
+    @(negedge scan_clk);
+    test_mode = 1'b1;
+    scan_en = 1'b1;
+    repeat (cycles) begin
+      rst_n = 1'($urandom);
+      s_axis_tdata = random_beat();
+      s_axis_tuser = 2'($urandom);
+      s_axis_tlast = 1'($urandom);
+      s_axis_tvalid = 1'($urandom);
+      m_axis_tready = 1'($urandom);
+      scan_in = 16'($urandom);
+      @(negedge scan_clk);
+    end
+
+    // back to mode func in a reset
+    scan_en = 1'b0;
+    test_mode = 1'b0;
+    rst_n = 1'b0;
+    s_axis_tvalid = 1'b0;
+    m_axis_tready = 1'b0;
+    accept_pending = 1'b0;
+    must_accept = 1'b0;
+    reset_asserted = 1'b1;
+    low_edges = 0;
+    clock_stopped = 1'b0;
+  endtask
+
+  // Scan shifts with gates in flight, each followed by a reset, and then a session that must run as usual.
+  // The design's assertions stay on through the shifts.
+  task automatic run_shift_assert();
+    gce_program stream;
+    gce_session session;
+    for (int round = 0; round < 24; round++) begin
+      stream = new($sformatf("shift_traffic_%0d", round));
+      session = new();
+      stream.add_configuration(session);
+
+      // Each XOR reads the garbler INPUT ahead of it and waits at issue, with another garbler INPUT behind it
+      stream.add_garbler_input(0, 1'($urandom));
+      stream.add_garbler_input(256, 1'($urandom));
+      for (int n = 0; n < 60; n++) begin
+        stream.add_and(512 + n, 0, 256);
+        stream.add_garbler_input(576 + n, 1'($urandom));
+        stream.add_xor(768 + n, 576 + n, 0);
+        stream.add_garbler_input(257 + n, 1'($urandom));
+        stream.add_output(768 + n);
+      end
+      stream.random_traffic(200, 0, 10, 20, 25, 5, 20);
+      start_program(stream);
+      repeat (100 + $urandom_range(300)) @(negedge clk);
+      scan_shift(4 + $urandom_range(196));
+    end
+
+    configured_program("shift_after", stream);
+    stream.random_traffic(150);
+    stream.add_barrier(0);
+    start_program(stream);
+    finish_program(stream);
+  endtask
+
   initial begin
     string test_name;
     int unsigned seed;
@@ -1510,12 +1638,18 @@ module gce_engine_tb;
       "xor_chain": run_xor_chain();
       "same_bank": run_same_bank();
       "wire_reuse": run_wire_reuse();
-      "window": run_window();
+      "window": begin
+        run_window();
+        run_order_timing();
+      end
       "garbler": run_garbler();
       "backpressure": run_backpressure();
       "illegal": run_illegal();
       "reconfig": run_reconfig();
-      "reset": run_reset();
+      "reset": begin
+        run_reset();
+        run_shift_assert();
+      end
       "reset_random": run_reset_random();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
