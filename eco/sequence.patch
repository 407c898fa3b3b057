diff -ruN a/model/dme_model.sv b/model/dme_model.sv
--- a/model/dme_model.sv
+++ b/model/dme_model.sv
@@ -363,6 +363,7 @@
     int run_length[SUBBAND_COUNT];
     longint unsigned histogram[SUBBAND_COUNT][2][BIN_COUNT];
     bit histogram_known;
+    bit header_sequence;
 
     // counters
     longint unsigned dropped_samples;
@@ -415,6 +416,7 @@
         run_length[s] = 0;
       end
       histogram_known = 0;
+      header_sequence = 0;
       dropped_samples = 0;
       unknown_packets = 0;
       malformed_packets = 0;
@@ -865,13 +867,18 @@
       return report;
     endfunction
 
+    // Each report sent carries the sequence bit in header bit 23, and the next one its complement.
     function dme_report make_report(int kind, int c);
+      dme_report report;
       case (kind)
-        KIND_RSRP: return rsrp_report(c);
-        KIND_HISTOGRAM: return histogram_report();
-        KIND_RSSI: return rssi_report();
-        default: return status_report();
+        KIND_RSRP: report = rsrp_report(c);
+        KIND_HISTOGRAM: report = histogram_report();
+        KIND_RSSI: report = rssi_report();
+        default: report = status_report();
       endcase
+      report.words[0][23] = header_sequence;
+      header_sequence = ~header_sequence;
+      return report;
     endfunction
 
     // packets, one word at a time; a report request returns what it must send
diff -ruN a/rtl/dme_report.sv b/rtl/dme_report.sv
--- a/rtl/dme_report.sv
+++ b/rtl/dme_report.sv
@@ -52,6 +52,7 @@
   logic [15:0] length;
   logic        last_entry;
   logic [31:0] header;
+  logic        header_sequence;
   logic [31:0] status_word;
 
   logic [63:0] buffer_data;
@@ -88,7 +89,8 @@
 
   assign last_entry = index == last_index;
   assign header[31:24] = REPORT_HEADER_BASE + {6'b0, kind};
-  assign header[23:16] = (kind == REPORT_RSRP[1:0]) ? {6'b0, carrier} : 8'h00;
+  assign header[23] = header_sequence;
+  assign header[22:16] = (kind == REPORT_RSRP[1:0]) ? {5'b0, carrier} : 7'h00;
   assign header[15:0] = length;
 
   // status words
@@ -155,6 +157,16 @@
     end
   end
 
+  // header sequence bit
+  // Only a reset clears the bit, so a counters clear leaves it as it is.
+  always_ff @(posedge clk_div4) begin
+    if (rst_div4) begin
+      header_sequence <= 1'b0;
+    end else if (load_header) begin
+      header_sequence <= ~header_sequence;
+    end
+  end
+
   // rsrp four-phase read
   always_ff @(posedge clk_div4) begin
     if (rst_div4) begin
diff -ruN a/tests/reference/dme_reference_tb.sv b/tests/reference/dme_reference_tb.sv
--- a/tests/reference/dme_reference_tb.sv
+++ b/tests/reference/dme_reference_tb.sv
@@ -97,6 +97,7 @@
   longint sample_start = -1;
   longint write_cycle = -1;
   logic [31:0] write_header = '0;
+  logic        header_sequence = 1'b0;
   logic [31:0] write_data = '0;
   bit write_sent = 1'b0;
 
@@ -439,9 +440,10 @@
       end
     end
     header = outbound.pop_front();
-    if (header !== {8'hA0 + 8'(kind), 8'h00, 16'(length)}) begin
+    if (header !== {8'hA0 + 8'(kind), header_sequence, 7'h00, 16'(length)}) begin
       fail($sformatf("report kind %0d: header %h", kind, header));
     end
+    header_sequence = ~header_sequence;
     payload.delete();
     for (int k = 0; k < length; k++) begin
       payload.push_back(outbound.pop_front());
@@ -458,6 +460,7 @@
   task automatic reset_block();
     longint deadline;
     rst_n = 1'b0;
+    header_sequence = 1'b0;
     repeat (8) @(negedge clk_ref);
     rst_n = 1'b1;
     deadline = cycle + 200;
