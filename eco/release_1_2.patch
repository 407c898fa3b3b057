diff --git a/model/dme_model.sv b/model/dme_model.sv
index 1d6b37e..4c81ba8 100644
--- a/model/dme_model.sv
+++ b/model/dme_model.sv
@@ -464,6 +464,16 @@ package dme_model;
       end
     endfunction
 
+    // align: the energy-detect windows in the mask restart, dropping their samples without a decision
+    function void align_windows(logic [15:0] mask);
+      for (int s = 0; s < SUBBAND_COUNT; s++) begin
+        if (mask[s]) begin
+          ed_energy[s] = 0;
+          ed_samples[s] = 0;
+        end
+      end
+    endfunction
+
     function void subband_sample(int s, shortint sample_i, shortint sample_q,
                                  output bit window_end, output bit decision);
       longint unsigned power;
@@ -904,6 +914,8 @@ package dme_model;
             return make_report(int'(word[15:8]), int'(word[1:0]));
           end
         end
+        // An align acts at the port, through align_windows at its restart sample, and is not counted.
+        8'h08: ;
         default: unknown_packets = saturate_add(unknown_packets, 1, COUNTER_LIMIT);
       endcase
       return null;
diff --git a/rtl/dme_energy.sv b/rtl/dme_energy.sv
index cd42a66..174a7c3 100644
--- a/rtl/dme_energy.sv
+++ b/rtl/dme_energy.sv
@@ -9,6 +9,7 @@ module dme_energy (
   input  logic [1:0][4:0]   pair_tag,
   input  logic [15:0][15:0] rssi_window,
   input  logic [15:0][31:0] ed_threshold,
+  input  logic [15:0]       align_mask,
   output logic [15:0]       ed_flag,
   output logic [15:0][47:0] rssi_sum,
   output logic [15:0][15:0] rssi_count,
@@ -32,6 +33,7 @@ module dme_energy (
   logic [SUBBANDS-1:0][15:0] window_copy;
   logic [SUBBANDS-1:0]       window_changed;
   logic [SUBBANDS-1:0]       restart_pending;
+  logic [SUBBANDS-1:0]       align_restart;
 
   logic [SUBBANDS-1:0][47:0] rssi_accumulator;
   logic [SUBBANDS-1:0][15:0] rssi_position;
@@ -120,6 +122,15 @@ module dme_energy (
     end
   end
 
+  // align requests from the inbound port
+  always_ff @(posedge clk_div2) begin
+    if (rst_div2) begin
+      align_restart <= '0;
+    end else begin
+      align_restart <= align_mask;
+    end
+  end
+
   // Lane 0 takes slot 0 and also slot 1 when both carry one subband, in order. Lane 1 takes
   // slot 1 otherwise, so the two lanes never meet on one subband.
   assign lane_active[0] = sum_valid[0];
@@ -202,7 +213,11 @@ module dme_energy (
         ed_position[s] <= '0;
       end else begin
         restart_pending[s] <= window_changed[s] | (restart_pending[s] & ~hit_0 & ~hit_1);
-        if (hit_0) begin
+        // An align drops the window in progress, and with it any sample that reaches the lane in the
+        // same cycle. Position 0 reads the sum as empty, so the accumulator needs no clear.
+        if (align_restart[s]) begin
+          ed_position[s] <= '0;
+        end else if (hit_0) begin
           ed_position[s] <= next_ed_position[0];
         end else if (hit_1) begin
           ed_position[s] <= next_ed_position[1];
diff --git a/rtl/dme_msg_in.sv b/rtl/dme_msg_in.sv
index 06475cf..9c6a80e 100644
--- a/rtl/dme_msg_in.sv
+++ b/rtl/dme_msg_in.sv
@@ -1,13 +1,15 @@
 module dme_msg_in (
   input  logic        clk_ref,
   input  logic        rst_ref,
+  input  logic        div2_last,
   input  logic        div4_last,
   input  logic        msg_in_valid,
   input  logic [31:0] msg_in_data,
   output logic        msg_in_ready,
   input  logic        pop,
   output logic        word_valid,
-  output logic [31:0] word_data
+  output logic [31:0] word_data,
+  output logic [15:0] align_mask
 );
 
   localparam int DEPTH = 8;
@@ -17,13 +19,77 @@ module dme_msg_in (
   logic        div4_first;
   logic        pop_seen;
   logic [DEPTH-1:0] fill;
+  logic        accept;
+  logic        header;
+  logic        align_word;
+  logic [7:0]  payload_remaining;
+  logic [7:0]  payload_next;
+  logic        remaining_zero;
+  logic        remaining_one;
+  logic        port_write;
+  logic        align_taken;
+
+  // header tracker
+  // The count of payload words still due is kept for the word in the port register, so that the port's
+  // own decode reads registers and the opcode alone. A write header is followed by its count of payload
+  // words, and every other header stands alone, as the parser reads them. An align never reaches the
+  // port register, and leaves the count at 0 as any lone header does. The count's compares are kept as
+  // flags of their own, a cycle ahead.
+  assign port_write = (port_data[31:24] == dme_pkg::OPCODE_WRITE) & (port_data[23:16] != 8'd0);
+
+  always_comb begin
+    payload_next = payload_remaining;
+    if (port_valid & remaining_zero) begin
+      payload_next = port_write ? port_data[23:16] : 8'd0;
+    end else if (port_valid) begin
+      payload_next = payload_remaining - 8'd1;
+    end
+  end
+
+  always_ff @(posedge clk_ref) begin
+    if (rst_ref) begin
+      payload_remaining <= '0;
+      remaining_zero <= 1'b1;
+      remaining_one <= 1'b0;
+    end else begin
+      payload_remaining <= payload_next;
+      remaining_zero <= payload_next == 8'd0;
+      remaining_one <= payload_next == 8'd1;
+    end
+  end
+
+  assign accept = msg_in_valid & msg_in_ready;
+  assign header = port_valid ? (remaining_zero ? ~port_write : remaining_one) : remaining_zero;
+  assign align_word = accept & header & (msg_in_data[31:24] == dme_pkg::OPCODE_ALIGN);
+
+  // An align is marked at the port and its mask taken from the port register a cycle later, which keeps
+  // the mask's fan-out off the port's budget.
+  always_ff @(posedge clk_ref) begin
+    if (rst_ref) begin
+      align_taken <= 1'b0;
+    end else begin
+      align_taken <= align_word;
+    end
+  end
+
+  // align request
+  // The mask is held until the next clk_div2 edge takes it, and masks of two aligns before that edge
+  // are merged, so every align reaches the energy unit exactly once.
+  always_ff @(posedge clk_ref) begin
+    if (rst_ref) begin
+      align_mask <= '0;
+    end else begin
+      align_mask <= (div2_last ? 16'd0 : align_mask) | (align_taken ? port_data[15:0] : 16'd0);
+    end
+  end
 
   // port registers
+  // An align header is taken at the port and never enters the queue.
   always_ff @(posedge clk_ref) begin
     if (rst_ref) begin
       port_valid <= 1'b0;
     end else begin
-      port_valid <= msg_in_valid & msg_in_ready;
+      port_valid <= accept & ~align_word;
     end
   end
 
diff --git a/rtl/dme_pkg.sv b/rtl/dme_pkg.sv
index 999ee32..91b83ce 100644
--- a/rtl/dme_pkg.sv
+++ b/rtl/dme_pkg.sv
@@ -31,6 +31,7 @@ package dme_pkg;
   localparam logic [7:0] OPCODE_CLEAR = 8'h04;
   localparam logic [7:0] OPCODE_SWEEP = 8'h05;
   localparam logic [7:0] OPCODE_REPORT = 8'h06;
+  localparam logic [7:0] OPCODE_ALIGN = 8'h08;
 
   // report kinds
   localparam logic [7:0] REPORT_RSRP = 8'd0;
diff --git a/rtl/dme_top.sv b/rtl/dme_top.sv
index 68f6952..ed76813 100644
--- a/rtl/dme_top.sv
+++ b/rtl/dme_top.sv
@@ -63,6 +63,7 @@ module dme_top #(
   logic [3:0][3:0]   candidate_count;
   logic [15:0][15:0] rssi_window;
   logic [15:0][31:0] ed_threshold;
+  logic [15:0]       align_mask;
 
   // reference writes
   logic        ref_write_valid;
@@ -194,6 +195,7 @@ module dme_top #(
     .pair_tag     (pair_tag),
     .rssi_window  (rssi_window),
     .ed_threshold (ed_threshold),
+    .align_mask   (align_mask),
     .ed_flag      (ed_flag),
     .rssi_sum     (rssi_sum),
     .rssi_count   (rssi_count),
@@ -340,13 +342,15 @@ module dme_top #(
   dme_msg_in u_msg_in (
     .clk_ref      (clock_ref),
     .rst_ref      (reset_ref),
+    .div2_last    (div2_last),
     .div4_last    (div4_last),
     .msg_in_valid (msg_in_valid),
     .msg_in_data  (msg_in_data),
     .msg_in_ready (msg_in_ready),
     .pop          (pop),
     .word_valid   (word_valid),
-    .word_data    (word_data)
+    .word_data    (word_data),
+    .align_mask   (align_mask)
   );
 
   dme_parser u_parser (
