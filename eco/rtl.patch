--- a/rtl/alf_decision.sv	2026-12-25 13:07:21.385642627 +0000
+++ b/rtl/alf_decision.sv	2026-12-25 13:31:10.141912780 +0000
@@ -5,7 +5,8 @@
 // minimum that starts at the cost of off, one 64-bit compare per cycle. The Cr
 // winner completes the record, which enters the two-entry output buffer four
 // cycles after the last Cr cost update, and a record is reserved when its CTU
-// starts so that the buffer never overflows.
+// starts so that the buffer never overflows. Bits 63:48 of the record carry the
+// luma choice's gain over luma off, for the firmware's slice-level enable.
 
 module alf_decision (
   input  logic         core_clk,
@@ -336,6 +337,41 @@
     end
   end
 
+  // Luma cost of off, kept for the gain once later components reuse the minimum
+  logic        luma_off_clk;
+  logic [31:0] luma_off_rate;
+
+  alf_clock_gate u_luma_off_gate (
+    .clk       (core_clk),
+    .reset     (core_reset),
+    .enable    (running_start & (component == LUMA)),
+    .scan_en   (scan_en),
+    .gated_clk (luma_off_clk)
+  );
+
+  always_ff @(posedge luma_off_clk) begin
+    if (core_reset) begin
+      luma_off_rate <= '0;
+    end else begin
+      luma_off_rate <= off_rate;
+    end
+  end
+
+  // Luma gain over off. The minimum never exceeds the cost of off, so the difference
+  // is never negative, and it is zero when luma is off. Only its bits 31:15 and a flag
+  // for the bits above are kept; rounding and saturation follow the register. The flag
+  // comes from comparing the minimum with the cost of off less 2^32, because a compare
+  // is much shallower than a 65-bit difference.
+  logic [31:0] luma_gain_low;
+  logic [32:0] luma_limit_rate;
+  logic [63:0] luma_limit;
+  logic        luma_gain_over;
+
+  assign luma_gain_low   = {luma_off_rate[15:0], 16'h0000} - running_min[31:0];
+  assign luma_limit_rate = {1'b0, luma_off_rate} - 33'h0_0001_0000;
+  assign luma_limit      = {{15{luma_limit_rate[32]}}, luma_limit_rate, 16'h0000};
+  assign luma_gain_over  = $signed(running_min) <= $signed(luma_limit);
+
   logic       s4_last;
   logic [1:0] s4_component;
 
@@ -352,6 +388,8 @@
   // Component results
   logic       result_on        [2];
   logic [4:0] result_candidate [2];
+  logic [16:0] luma_gain_q;
+  logic        luma_gain_over_q;
 
   for (genvar m = 0; m < 2; m++) begin : g_result
     logic result_clk;
@@ -379,10 +417,35 @@
 
     assign result_on[m]        = on_q;
     assign result_candidate[m] = candidate_q;
+
+    if (m == 0) begin : g_gain
+      logic [16:0] gain_q;
+      logic        over_q;
+
+      always_ff @(posedge result_clk) begin
+        if (core_reset) begin
+          gain_q <= '0;
+          over_q <= 1'b0;
+        end else begin
+          gain_q <= luma_gain_low[31:15];
+          over_q <= luma_gain_over;
+        end
+      end
+
+      assign luma_gain_q      = gain_q;
+      assign luma_gain_over_q = over_q;
+    end
   end
 
+  // Luma gain in rate units, rounded half up and saturated to 16 bits
+  logic [16:0] luma_gain_rounded;
+  logic [15:0] luma_gain_field;
+
+  assign luma_gain_rounded = 17'(luma_gain_q[16:1]) + 17'(luma_gain_q[0]);
+  assign luma_gain_field   = (luma_gain_over_q | luma_gain_rounded[16]) ? 16'hffff : luma_gain_rounded[15:0];
+
   // Record
-  logic [47:0] record;
+  logic [63:0] record;
 
   assign record_push  = s4_last & (s4_component == CR);
   assign record_ended = record_push & tag_ended[tag_read];
@@ -397,6 +460,7 @@
   assign record[45:43] = running_candidate[2:0];
   assign record[46]    = tag_started[tag_read];
   assign record[47]    = tag_ended[tag_read];
+  assign record[63:48] = luma_gain_field;
 
   // Previous choice
   logic previous_clk;
@@ -428,8 +492,8 @@
   // Output buffer, the head always in a register
   logic        out_valid;
   logic        spare_valid;
-  logic [47:0] out_record;
-  logic [47:0] spare_record;
+  logic [63:0] out_record;
+  logic [63:0] spare_record;
   logic        take;
   logic        load_out;
   logic        load_spare;
@@ -483,7 +547,7 @@
   end
 
   assign dec_valid = out_valid;
-  assign dec_data  = {16'h0000, out_record};
+  assign dec_data  = out_record;
 
   // Records reserved by running CTUs plus records waiting
   assign record_space = (3'(tag_count) + 3'(out_valid) + 3'(spare_valid)) < 3'd2;
