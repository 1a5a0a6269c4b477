Release 1.4: ERROR bit 5 records an access to an unmapped address, and the ID's
release field reads 0x14. The change is made in metal alone on release 1.3's
layout, so bit 5 of the response is ORed in at the response register, after the
reset and the read multiplexer, in the same form as the spare gates build it
there. The equivalence check starts from any state, and the read multiplexer
gives RATE priority over ERROR, so a term placed inside the multiplexer would
differ from the layout where two decodes are set.

--- a/rtl/alf_regs.sv
+++ b/rtl/alf_regs.sv
@@ -51,7 +51,7 @@
 );
 
   localparam logic [15:0] IdMark = 16'hA1F0;
-  localparam logic [15:8] IdVersion = 8'h13;
+  localparam logic [15:8] IdVersion = 8'h14;
   localparam logic [7:0]  IdLanes = 8'(LANES);
 
   typedef enum logic [2:0] {
@@ -395,16 +395,17 @@
   end
 
   // Error flags
-  logic [4:0] error_flags;
-  logic [4:0] error_set;
-  logic [4:0] error_clear;
+  logic [5:0] error_flags;
+  logic [5:0] error_set;
+  logic [5:0] error_clear;
 
   assign error_set[0] = error_length;
   assign error_set[1] = error_repair;
   assign error_set[2] = error_forced;
   assign error_set[3] = register_access & window_denied;
   assign error_set[4] = commit_reject;
-  assign error_clear = (register_access & access_write & kind_error & access_wstrb[0]) ? access_wdata[4:0] : 5'd0;
+  assign error_set[5] = register_access & ~kind_mapped;
+  assign error_clear = (register_access & access_write & kind_error & access_wstrb[0]) ? access_wdata[5:0] : 6'd0;
 
   always_ff @(posedge core_clk) begin
     if (core_reset)
@@ -440,7 +441,7 @@
     if (kind_status)
       register_rdata = status_word;
     if (kind_error)
-      register_rdata = {27'd0, error_flags};
+      register_rdata = {27'd0, error_flags[4:0]};
     for (int n = 0; n < 24; n++) begin
       if (kind_rate & (rate_index == 5'(n)))
         register_rdata = rate_program[n];
@@ -600,17 +601,31 @@
     .gated_clk (response_clk)
   );
 
+  logic [31:0] response_rdata;
+  logic        error_read;
+
+  always_comb begin
+    if (core_reset)
+      response_rdata = '0;
+    else if (state == StateMemoryData)
+      response_rdata = access_write ? 32'd0 : window_read_word;
+    else
+      response_rdata = (access_reject | access_write) ? 32'd0 : register_rdata;
+  end
+
+  // ERROR bit 5 reaches the response after the reset and the read multiplexer,
+  // because release 1.4's metal-only change builds it there from spare gates.
+  // Only the ERROR decode sets the term, so reads of other registers keep their data.
+  assign error_read = kind_error & ~access_write & error_flags[5];
+
   always_ff @(posedge response_clk) begin
-    if (core_reset) begin
+    if (core_reset)
       rsp_error <= 1'b0;
-      rsp_rdata <= '0;
-    end else if (state == StateMemoryData) begin
+    else if (state == StateMemoryData)
       rsp_error <= 1'b0;
-      rsp_rdata <= access_write ? 32'd0 : window_read_word;
-    end else begin
+    else
       rsp_error <= access_reject;
-      rsp_rdata <= (access_reject | access_write) ? 32'd0 : register_rdata;
-    end
+    rsp_rdata <= response_rdata | {26'd0, error_read, 5'd0};
   end
 
 endmodule
