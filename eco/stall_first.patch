diff --git a/model/gce_model_pkg.sv b/model/gce_model_pkg.sv
index cf86586..42a0b38 100644
--- a/model/gce_model_pkg.sv
+++ b/model/gce_model_pkg.sv
@@ -8,7 +8,9 @@ package gce_model_pkg;
   typedef logic [1407:0] key_schedule_t;
 
   // Correction stall (release 2.4 of the 1,200 MHz grade). The two correction FIFO entries take beats 0 and 1
-  // of a packet whose tile buffer is still busy, so beat 2 is the one that waits at the ingress head.
+  // of a packet whose tile buffer is still busy, so a legal beat 2 is the one that waits at the ingress head
+  // and stalls. A beat of another kind right behind beat 0 or 1 ends in the stall too, because the stall comes
+  // first in the stream. A correction beat with a wrong TLAST fails with its own length error.
   localparam logic [7:0] STALL_ERROR_CODE = 8'd10;
   localparam int STALL_WAITING_BEAT = 2;
 
@@ -343,6 +345,17 @@ package gce_model_pkg;
     model.tile_count++;
   endfunction
 
+  // Open correction packet that must stall
+  function automatic bit model_correction_stalls(gce_model model);
+    return model.packet_kind == KIND_CORRECTION && model.oldest < model_stall_limit(model.tile_count);
+  endfunction
+
+  function automatic void model_raise_stall(gce_model model);
+    model_raise_error(model, STALL_ERROR_CODE, '0,
+                      $sformatf("correction %0d stalls with oldest index %0d, below %0d", model.tile_count,
+                                model.oldest, model_stall_limit(model.tile_count)));
+  endfunction
+
   function automatic void model_config_beat(gce_model model, logic [255:0] data, bit last);
     int b;
     if (model.packet_kind < 0) begin
@@ -400,10 +413,8 @@ package gce_model_pkg;
     end
 
     // The waiting beat stalls when the instructions ahead have left the oldest index short of the limit
-    if (b == STALL_WAITING_BEAT && model.oldest < model_stall_limit(model.tile_count)) begin
-      model_raise_error(model, STALL_ERROR_CODE, '0,
-                        $sformatf("correction %0d stalls with oldest index %0d, below %0d", model.tile_count,
-                                  model.oldest, model_stall_limit(model.tile_count)));
+    if (b == STALL_WAITING_BEAT && model_correction_stalls(model)) begin
+      model_raise_stall(model);
       return;
     end
     if (b == CORRECTION_BEATS - 1) begin
@@ -521,8 +532,12 @@ package gce_model_pkg;
     endcase
   endfunction
 
-  // Length error of the open packet, when a beat of another kind cuts it short
+  // Length error or stall of the open packet, when a beat of another kind cuts it short
   function automatic void model_cut_short(gce_model model, int kind);
+    if (model_correction_stalls(model)) begin
+      model_raise_stall(model);
+      return;
+    end
     model_raise_error(model, (model.packet_kind == KIND_CONFIG) ? ERR_CONFIG_LENGTH : ERR_CORRECTION_LENGTH, '0,
                       $sformatf("packet of kind %0d cut short on beat %0d by kind %0d", model.packet_kind,
                                 model.packet_beat, kind));
@@ -541,7 +556,8 @@ package gce_model_pkg;
     model.beat_count++;
     if (model.halted) return;
     if (kind == 2'b11) begin
-      model_raise_error(model, ERR_KIND, '0, $sformatf("beat %0d of kind 3", model.beat_count));
+      if (model_correction_stalls(model)) model_raise_stall(model);
+      else model_raise_error(model, ERR_KIND, '0, $sformatf("beat %0d of kind 3", model.beat_count));
       return;
     end
     if (model.packet_kind >= 0 && int'(kind) != model.packet_kind) begin
diff --git a/rtl/gce_ingress.sv b/rtl/gce_ingress.sv
index 0e832c9..43b49b3 100644
--- a/rtl/gce_ingress.sv
+++ b/rtl/gce_ingress.sv
@@ -78,6 +78,7 @@ module gce_ingress
   logic          config_final;
   logic          correction_final;
   logic          head_error;
+  logic          head_waits;
 
   // Packet state
   logic          config_active;
@@ -242,6 +243,12 @@ module gce_ingress
   assign error_code = held_valid ? held_error_code : beat_error_code;
 
   assign head_error = error_code != 8'd0;
+
+  // Hold the error of a beat of another kind behind a waiting correction
+  // The packet's load may still stall, and the stall comes first in the
+  // stream. A correction beat's own fault is posted at once.
+  assign head_waits = head_error & cor_entry_valid[0] & (head_kind != KIND_CORRECTION);
+
   assign discarding = error_posted | halted;
   assign config_idle = seq_idle & ~ins_entry_valid[0] & ~ins_valid;
 
@@ -262,7 +269,7 @@ module gce_ingress
   assign take_config_next = head_valid & ~discarding & ~head_error & config_active;
   assign take_correction = head_valid & ~discarding & ~head_error & (head_kind == KIND_CORRECTION) & ~cor_entry_valid[1];
   assign take_instruction = head_valid & ~discarding & ~head_error & (head_kind == KIND_INSTRUCTION) & ~ins_entry_valid[1];
-  assign post_error = head_valid & ~discarding & head_error & ~ins_entry_valid[1];
+  assign post_error = head_valid & ~discarding & head_error & ~ins_entry_valid[1] & ~head_waits;
   assign head_done = head_valid & (discarding | take_config_first | take_config_next | take_correction | take_instruction | post_error);
 
   // Park a beat that cannot move
@@ -496,6 +503,7 @@ module gce_ingress
     end
     if (stall_post) begin
       ins_first_marker <= 1'b1;
+      ins_first_code <= 8'd0;
     end
   end
 
@@ -590,12 +598,14 @@ module gce_ingress
   // Detect a correction that no accepted instruction can let in
   // The sequencer and read-out terms arrive one register late, so a state
   // held for two cycles has held for one whole cycle in every term. The
-  // fired flag then writes a marker with the head's own zero code into the
-  // empty first slot and posts the error, and the marker takes code 10 in
-  // bits 3 and 1 as it leaves, one cycle later, while the flag is still
-  // high. Each register that the flag reaches keeps its own logic and only
-  // gains the flag, so that the change fits spare gates beside it.
-  assign stall_state = held_valid & cor_entry_valid[1] & ~ins_entry_valid[0] & ~ins_valid & stall_idle & stall_blocked;
+  // fired flag then writes a marker with a zero code into the empty first
+  // slot and posts the error, and the marker takes code 10 in bits 3 and 1
+  // as it leaves, one cycle later, while the flag is still high. Each
+  // register that the flag reaches keeps its own logic and only gains the
+  // flag, so that the change fits spare gates beside it. A held beat whose
+  // error waits for the stall stands for the waiting correction beat.
+  assign stall_state = held_valid & (cor_entry_valid[1] | head_waits)
+                     & ~ins_entry_valid[0] & ~ins_valid & stall_idle & stall_blocked;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/tb/gce_engine_tb.sv b/tb/gce_engine_tb.sv
index 2a6dbbf..586486b 100644
--- a/tb/gce_engine_tb.sv
+++ b/tb/gce_engine_tb.sv
@@ -1872,6 +1872,69 @@ module gce_engine_tb;
     end
   endtask
 
+  // Corrections 0 to 3, the INPUTs of labels 0 to 114 and the first beats of correction 4, which stalls
+  // because label 115 is not consumed
+  task automatic stall_fault_prefix(string name, int beats, output gce_program stream, input int tlast_beat = -1);
+    gce_session session;
+    stream = new(name);
+    stream.breach_allowed = 1'b1;
+    session = new();
+    stream.add_configuration(session);
+    for (int t = 0; t < 4; t++) stream.add_correction();
+    for (longint j = 0; j < 115; j++) stream.add_instruction(encode_evaluator_input(int'(j), j));
+    stream.flush_words();
+    stream.add_correction(tlast_beat, beats);
+  endtask
+
+  // Send NOP beats and expect the error, the stall unless given
+  task automatic stall_fault_end(gce_program stream, logic [7:0] code = ERR_CORRECTION_STALL);
+    for (int n = 0; n < 4; n++) stream.add_beat({8{INSTRUCTION_NOP}}, KIND_INSTRUCTION, 1'b0);
+    expect_error(stream, code);
+    if (stream.record_count() != 1) fail($sformatf("program %s sends records ahead of the error", stream.name));
+    start_program(stream);
+    finish_program(stream);
+  endtask
+
+  // A faulty beat behind a correction that must stall. The stall comes first in the stream, so a beat of
+  // another kind ends in ERR_CORRECTION_STALL. A correction beat with a wrong TLAST fails with its own
+  // ERR_CORRECTION_LENGTH and never stalls.
+  task automatic run_stall_fault();
+    gce_program stream;
+    gce_session session;
+
+    // kind 3 right behind beat 0
+    stall_fault_prefix("stall_fault_kind", 1, stream);
+    stream.add_beat(random_beat(), 2'b11, 1'b0);
+    stall_fault_end(stream);
+
+    // an instruction beat or a configuration beat cutting the packet short behind beat 0
+    stall_fault_prefix("stall_fault_instruction", 1, stream);
+    stream.add_garbler_input(900, 1'b1);
+    stream.flush_words();
+    stall_fault_end(stream);
+
+    stall_fault_prefix("stall_fault_config", 1, stream);
+    session = new();
+    stream.add_beat(session.config_data(0), KIND_CONFIG, 1'b0);
+    stall_fault_end(stream);
+
+    // kind 3 behind beats 0 and 1
+    stall_fault_prefix("stall_fault_second", 2, stream);
+    stream.add_beat(random_beat(), 2'b11, 1'b0);
+    stall_fault_end(stream);
+
+    // kind 3 behind beats 0 to 2, where beat 2 waits at the head
+    stall_fault_prefix("stall_fault_third", 3, stream);
+    stream.add_beat(random_beat(), 2'b11, 1'b0);
+    stall_fault_end(stream);
+
+    // TLAST on beat 0, 1 or 2 of the correction
+    for (int b = 0; b < 3; b++) begin
+      stall_fault_prefix($sformatf("stall_fault_tlast_%0d", b), b + 1, stream, b);
+      stall_fault_end(stream, ERR_CORRECTION_LENGTH);
+    end
+  endtask
+
   // Stop clk low and shift for some scan_clk cycles with the other inputs at random, then return to mode func
   // with rst_n low for the port process to release. The port process waits while clk is stopped, and the
   // program in flight is dropped unchecked.
@@ -1979,7 +2042,10 @@ module gce_engine_tb;
       end
       "garbler": run_garbler();
       "backpressure": run_backpressure();
-      "illegal": run_illegal();
+      "illegal": begin
+        run_illegal();
+        run_stall_fault();
+      end
       "reconfig": run_reconfig();
       "reset": begin
         run_reset();
