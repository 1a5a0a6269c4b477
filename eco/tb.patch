--- a/tb/haarlem_alf_tb.sv
+++ b/tb/haarlem_alf_tb.sv
@@ -1,4 +1,4 @@
-// Haarlem-ALF top-level testbench: runs one case of tests/cases/ chosen by +test=NAME
+// Haarlem-ALF top-level testbench: runs one case, chosen by +test=NAME, from +cases=DIR/ (tests/cases/)
 module haarlem_alf_tb;
 
   // operation codes, as written by model/cases.py
@@ -21,6 +21,9 @@
   localparam logic [7:0] OP_RESET_AT_BEAT = 8'h10;
   localparam logic [7:0] OP_INFO = 8'h11;
   localparam logic [7:0] OP_AXI_BACKGROUND = 8'h12;
+  localparam logic [7:0] OP_DRAIN_PAIR = 8'h13;
+  localparam logic [7:0] OP_RESET_BEFORE_RECORD = 8'h14;
+  localparam logic [7:0] OP_TAKE_AT_PUSH = 8'h15;
 
   localparam int PROC_ID = 1;
   localparam int PROC_WRITE_READ_SAME_CYCLE = 2;
@@ -30,6 +33,7 @@
   localparam int PROC_HELD_PAIR = 6;
   localparam int PROC_RESET_SWEEP = 7;
   localparam int PROC_HELD_CFG_RESET = 8;
+  localparam int PROC_HELD_CFG_CORE_RESET = 9;
 
   localparam int CORE = 1;
   localparam int CFG = 2;
@@ -142,6 +146,7 @@
   logic [255:0] beats [0:MAX_BEATS-1];
   logic [63:0] expected [0:MAX_RECORDS-1];
   string test_name = "";
+  string cases = "tests/cases/";
   int total_records = 0;
   longint budget_cycles = 0;
   int lanes = 0;
@@ -340,6 +345,7 @@
   int record_pointer = 0;
   int records_since_reset = 0;
   int record_skip = 0;
+  int gain_records = 0;
   logic dec_was_stalled = 1'b0;
   logic [63:0] dec_stalled_data = '0;
 
@@ -347,6 +353,7 @@
     case (dec_mode)
       0: dec_ready <= 1'b1;
       1: dec_ready <= ($urandom % 100) < dec_param_a;
+      3: dec_ready <= 1'b0;
       default: begin
         if (dec_burst > 0) begin
           dec_burst--;
@@ -401,7 +408,11 @@
         fail($sformatf("record %0d is %016x, expected %016x (ctu %0d picture %0d)", record_pointer,
                        dec_data, expected[record_pointer], expected[record_pointer][15:0],
                        expected[record_pointer][31:16]));
+      end else if (!dec_data[32] && dec_data[63:48] != 16'h0) begin
+        fail($sformatf("record %0d has luma off and a gain of %0d", record_pointer, dec_data[63:48]));
       end
+      if (dec_data[63:48] != 16'h0)
+        gain_records++;
       record_pointer++;
       records_since_reset++;
       previous_record_cycle = last_record_cycle;
@@ -1097,6 +1108,69 @@
     repeat (8) @(posedge core_clk);
   endtask
 
+  // A window write held by a running gather and dropped at the bus by a cfg reset, a RATE[0] read
+  // taken behind it, then a core reset before the gather ends: the read is answered SLVERR and
+  // the next access is performed normally. late delays the core reset by one core cycle, so that
+  // the two calls cover both phases of the core reset against cfg_clk.
+  task automatic proc_held_cfg_core_reset(input logic [15:0] address, input logic [31:0] data,
+                                          input int skip, input logic late);
+    int waited;
+    @(posedge cfg_clk);
+    axi_bready <= 1'b0;
+    axi_rready <= 1'b0;
+    axi_awaddr <= address;
+    axi_wdata <= data;
+    axi_wstrb <= 4'hF;
+    axi_awvalid <= 1'b1;
+    axi_wvalid <= 1'b1;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      if (++waited > AXI_TIMEOUT)
+        fail("window write during a gather never taken");
+    end while (!axi_awready);
+    axi_awvalid <= 1'b0;
+    axi_wvalid <= 1'b0;
+    repeat (16) begin
+      @(posedge cfg_clk);
+      if (axi_bvalid)
+        fail("window write answered while the gather should hold it");
+    end
+
+    pulse_cfg(CFG_RESET_CYCLES);
+    axi_araddr <= ADDR_RATE;
+    axi_arvalid <= 1'b1;
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      if (++waited > 64)
+        fail("read offered in the first cycle after a cfg reset never taken");
+    end while (!axi_arready);
+    axi_arvalid <= 1'b0;
+    repeat (8) begin
+      @(posedge cfg_clk);
+      if (axi_rvalid)
+        fail("read behind a write held by the gather answered before the gather ended");
+    end
+
+    if (late)
+      @(posedge core_clk);
+    pulse_core(CORE_RESET_CYCLES, skip);
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      if (++waited > 64)
+        fail("read taken before a core reset not answered after it");
+    end while (!axi_rvalid);
+    if (axi_rresp !== SLVERR || axi_rdata !== 32'h0)
+      fail($sformatf("read cut by a core reset answered %b with data %08x, expected SLVERR and 0",
+                     axi_rresp, axi_rdata));
+    axi_rready <= 1'b1;
+    @(posedge cfg_clk);
+    axi_rready <= 1'b0;
+    repeat (8) @(posedge core_clk);
+  endtask
+
   // a write, then a read, with a reset at every core cycle of the transfer; RATE[23] is the target
   int sweep_index = 23;
 
@@ -1245,6 +1319,7 @@
     int seed;
     int waited;
     longint figure;
+    longint push_edge;
     logic [31:0] data;
     logic [1:0] resp;
     int latency;
@@ -1254,11 +1329,12 @@
       fail("no +test=NAME given");
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
-    $readmemh({"tests/cases/", test_name, "/ops.hex"}, ops);
-    $readmemh({"tests/cases/", test_name, "/packets.hex"}, beats);
-    $readmemh({"tests/cases/", test_name, "/records.hex"}, expected);
+    void'($value$plusargs("cases=%s", cases));
+    $readmemh({cases, test_name, "/ops.hex"}, ops);
+    $readmemh({cases, test_name, "/packets.hex"}, beats);
+    $readmemh({cases, test_name, "/records.hex"}, expected);
     if (ops[0][127:120] !== OP_INFO)
-      fail({"tests/cases/", test_name, "/ops.hex does not start with its run information"});
+      fail({cases, test_name, "/ops.hex does not start with its run information"});
     budget_cycles = 1000 * longint'(ops[0][119:96]);
     total_records = ops[0][95:64];
     $display("run %s: %0d records expected, watchdog at %0d core cycles", test_name, total_records,
@@ -1334,6 +1410,52 @@
           record_skip = c;
           repeat (8) @(posedge core_clk);
         end
+        OP_DRAIN_PAIR: begin
+          // both entries of the output buffer must be full, so two records leave back to back
+          if (dec_mode != 3)
+            fail("the output buffer is drained without dec_ready held low");
+          if (record_pointer != int'(a))
+            fail($sformatf("%0d records taken while dec_ready was low", record_pointer - int'(a)));
+          dec_mode = 0;
+          waited = 0;
+          while (record_pointer < int'(a) + 2) begin
+            @(posedge core_clk);
+            if (++waited > 8)
+              fail("the output buffer did not hold two records");
+          end
+        end
+        OP_RESET_BEFORE_RECORD: begin
+          // record b would leave one record interval after record b - 1; reset a cycles before
+          while (record_pointer < int'(b)) @(posedge core_clk);
+          if (dec_mode != 0)
+            fail("a reset timed from the record interval needs dec_ready high");
+          while (core_cycle + 1 < last_record_cycle + record_interval - longint'(a))
+            @(posedge core_clk);
+          if (record_pointer != int'(b))
+            fail("the record of the CTU cut by the core reset left before the reset");
+          pulse_core(CORE_RESET_CYCLES, c);
+          repeat (8) @(posedge core_clk);
+        end
+        OP_TAKE_AT_PUSH: begin
+          // Record a - 1 waits in the buffer and leaves in the cycle that pushes record a, one
+          // record interval after record a - 1 was pushed, so the buffer takes one record in and
+          // lets one out at the same edge.
+          while (record_pointer < int'(a) - 1) @(posedge core_clk);
+          if (dec_mode != 0)
+            fail("a take timed from the record interval needs dec_ready high");
+          dec_mode = 3;
+          do @(posedge core_clk); while (dec_valid !== 1'b1);
+          push_edge = core_cycle + record_interval;
+          while (core_cycle + 2 < push_edge) @(posedge core_clk);
+          dec_ready <= 1'b1;
+          dec_mode = 0;
+          waited = 0;
+          while (record_pointer < int'(a) + 1) begin
+            @(posedge core_clk);
+            if (++waited > 8)
+              fail($sformatf("record %0d did not follow record %0d, which left as it was pushed", a, a - 1));
+          end
+        end
         OP_DEC_MODE: begin
           dec_mode = a;
           dec_param_a = b == 0 ? 1 : b;
@@ -1353,8 +1475,8 @@
           end
         end
         OP_PROC: begin
-          if (a inside {PROC_BVALID_OVER_CORE_RESET, PROC_HELD_READ_CORE_RESET, PROC_HELD_WRITE_CORE_RESET}
-              && !stream_idle())
+          if (a inside {PROC_BVALID_OVER_CORE_RESET, PROC_HELD_READ_CORE_RESET, PROC_HELD_WRITE_CORE_RESET,
+                        PROC_HELD_CFG_CORE_RESET} && !stream_idle())
             fail("core reset requested while the stream driver is busy");
           case (int'(a))
             PROC_ID: proc_id();
@@ -1365,6 +1487,7 @@
             PROC_HELD_PAIR: proc_held_pair(b[15:0], c);
             PROC_RESET_SWEEP: proc_reset_sweep(b);
             PROC_HELD_CFG_RESET: proc_held_cfg_reset(b[15:0], c, d);
+            PROC_HELD_CFG_CORE_RESET: proc_held_cfg_core_reset(b[15:0], c, d, b[16]);
             default: fail($sformatf("unknown procedure %0d", a));
           endcase
         end
@@ -1389,8 +1512,8 @@
     if (record_pointer != total_records)
       fail($sformatf("%0d of %0d records received", record_pointer, total_records));
     repeat (64) @(posedge core_clk);
-    $display("%0d records, %0d AXI accesses (%0d in the background), %0d pass-through words, %0d core cycles",
-             record_pointer, axi_handshakes, background_reads, pt_words, core_cycle);
+    $display("%0d records, %0d with a luma gain, %0d AXI accesses (%0d in the background), %0d pass-through words, %0d core cycles",
+             record_pointer, gain_records, axi_handshakes, background_reads, pt_words, core_cycle);
     if (errors == 0)
       $display("BENCH PASS");
     $finish;
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,7 +3,8 @@
 
 The testbench ``haarlem_alf_tb`` drives ``haarlem_alf`` at its ports only and checks
 everything it sees against the reference model in ``model/``. It is a small interpreter: each
-run reads one case from ``tests/cases/NAME/`` (chosen with ``+test=NAME``), whose ``ops.hex``
+run reads one case from ``tests/cases/NAME/`` (chosen with ``+test=NAME``, and from another
+folder with ``+cases=DIR/``), whose ``ops.hex``
 lists AXI accesses, packets to send, waits, resets and procedures in order, with the response
 and read data that the model expects. ``packets.hex`` holds the statistics packets (232 beats
 each) and ``records.hex`` the decision records in order.
@@ -14,12 +15,15 @@
 design, so every read value and record is known in advance. Where the design's timing could
 change the order of two events, the generator makes the bench wait first: a write that a gather
 would read, or a commit, waits for STATUS bit 0, so the gather that the last commit started has
-ended in both.
+ended in both. A step that must fall inside a gather waits for STATUS bits 3 and 2 to read 1 and
+0, because the previous picture has closed before a gather starts and the new one opens only
+after it ends.
 
 ``python3 model/sensitivity.py`` breaks one rule of the model at a time (cross-term weight,
 exponent, coefficient sign, tie rules, rate shift and relation, masks, Cb and Cr rates, the
-previous-choice reset, stored-set ages) and reports the cases whose records change. Every rule
-is caught by at least one case.
+previous-choice reset, the previous choice of luma, Cb or Cr taken as off, stored-set ages, and
+for the luma cost gain its rounding, saturation, width, rate relation, masks and the record it
+belongs to) and reports the cases whose records change. Every rule is caught by at least one case.
 
 Checks
 ------
@@ -37,8 +41,9 @@
                         to R2 drop, ``pt_out_valid`` low at E5 to R4)
 statistics              ``stat_ready`` low at E5 to R3 of a core reset and high by R6; a beat
                         offered at R4 is taken by R6
-decision                records in order and equal to the model's; ``dec_data`` stable while
-                        stalled; ``dec_valid`` low at E5 to R3
+decision                records in order and equal to the model's in all 64 bits; the gain
+                        (bits 63 to 48) zero in every record with luma off; ``dec_data`` stable
+                        while stalled; ``dec_valid`` low at E5 to R3
 AXI4-Lite               ``axi_awready`` equals ``axi_wready``; one access at a time; responses
                         held until taken; ready and valid outputs low at E5 to R3 of a cfg
                         reset; no access taken during a core reset; the first access after a
@@ -63,7 +68,9 @@
                                                                       winners; a weak but good filter beating off;
                                                                       equal fixed sets (lower number wins); zero
                                                                       filters tying with off; a picture without a
-                                                                      new set
+                                                                      new set; the luma cost gain (see below); Cb
+                                                                      and Cr kept on by their rel-0 rate; a record
+                                                                      pushed as the waiting one leaves
 ``+test=ring``                                                        eleven pictures back to back, a new set written
                                                                       while the previous picture runs, no new set
                                                                       after reset and in mid-stream, every stored
@@ -74,10 +81,13 @@
 ``+test=window``                                                      new set in the first picture after reset,
                                                                       commit while latched, closed-window writes
                                                                       answered at once (also during a gather), the
-                                                                      window target after a pending update, RW1C
+                                                                      window target after a pending update, RW1C,
+                                                                      a closed-window read and a write after it
+                                                                      leaving the window error clear
 ``+test=boundaries``                                                  each picture flag missing, ``stat_last`` early
                                                                       and late, a lone header, the missed update,
                                                                       a CTU starting a picture without its flag
+                                                                      (ERROR bit 2 still clear during its gather)
 ``+test=axi_traffic``                                                 unmapped and read-only addresses, strobes,
                                                                       every RATE register read back after whole-word
                                                                       writes and after writes with each strobe
@@ -101,7 +111,11 @@
                                                                       single-word pass-through burst, a cfg reset
                                                                       while a fixed-filter write waits for a
                                                                       gather (the core still performs it, and a
-                                                                      read offered at R1 returns its data)
+                                                                      read offered at R1 returns its data); the
+                                                                      same with a core reset before the gather
+                                                                      ends, at both phases of cfg_clk (the write
+                                                                      has no effect, the read is answered SLVERR
+                                                                      and the next access is performed)
 ``+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7``       each reset alone from a random start, all three
                                                                       together at their minimum, resets at every
                                                                       core cycle of a write and a read crossing to
@@ -110,7 +124,7 @@
                                                                       busy; prints ``FIGURE ctu_cycles``
 ``+test=ties``                                                        exact ties between candidates with equal
                                                                       filters, over eight pictures that fill the
-                                                                      ring; see below
+                                                                      ring, with gains inside the range; see below
 ====================================================================  =================================================
 
 Ties
@@ -132,6 +146,167 @@
 nonzero radix-4 digit that a position can take (+2 never occurs in the lowest) at each position,
 so that every lane's multiplier sees every digit.
 
+In the second build of the run, every candidate kind gets one luma rate for both relations, so the
+ties stay, and off's two rates are set from the first build's costs. This puts the gain of the
+first CTU of each picture, and of the closest later one, well inside the range, where most natural
+CTUs saturate it.
+
+Pictures 1 to 5 each end with one more CTU. In pictures 4 and 5 it gives fixed sets 0 and 1 the
+only ties they lead (classes 0 and 1). In pictures 1 to 3 it has statistics in class 24 as well as
+in class 16, 12 or 15, so candidates 16, 12 and 15 lead a tie in a CTU whose last luma row is not
+zero. That row is the last before the lanes pause for the chroma rows, and a lane that stops a
+cycle early there loses the end of its row sum. These CTUs draw their statistics from generators
+of their own, so every other CTU keeps the statistics it had without them. Each is the only later
+CTU of its picture, so its gain is inside the range too, and a cost error of its winner in either
+direction changes its record.
+
+Luma cost gain
+--------------
+
+Costs of natural statistics are so large that their gain is mostly 65535. The gain pictures of the
+``directed`` run therefore use a new set with a unit filter (1/128 on tap 0) in luma classes 0 and
+1 and every tap at -128 in the other classes. The fixed and stored candidates are priced out with
+rate terms of 0xFFFF0000, so the new set alone meets off. Statistics with a single term in class 0
+(exponent 0) and class 1 (exponent 15) then give the new set any cost we want, and G follows from
+off's rates of 100 (rel 0) and 65545 (rel 1) and the new set's of 10 (rel 0) and 30 (rel 1).
+
+==========  ================================================  ======================
+CTU         G                                                 gain
+==========  ================================================  ======================
+0x400       8,683,520, the specification's example, rel 0     133
+0x401       7.5 steps, rel 1                                  8
+0x402       32,767                                            0, luma on
+0x410       4,294,934,527, one below saturation               65535
+0x411       4,294,934,528                                     65535
+0x412       4,294,934,529                                     65535
+0x413       above 2^60, 23 classes at full scale              65535
+0x414       1234 steps, cut by a core reset                   never sent
+0x420       0, luma off with every stored and new candidate   0
+            masked, first CTU after the reset
+==========  ================================================  ======================
+
+CTU 0x413 has the largest row sums (all R and y at -2^19) at exponent 15, and G's bits below 2^48
+alone would round to 101, so a G held in too few bits shows. CTU 0x402 also leaves luma on with
+a gain of 0, and 0x420 would be won by the masked new set if masks were ignored.
+
+``dec_ready`` is held low over the first three CTUs. The third one waits in the store while the
+first two records fill the output buffer, and when ``dec_ready`` rises the bench requires both
+records (gains 133 and 8) within eight cycles. CTU 0x414 follows 0x412 and 0x413 back to back,
+and the bench asserts the core reset 40 cycles before its record would leave, taking the time from
+the interval of the two records before. The Cb and Cr rows alone take 112 cycles after the last luma
+row, so the reset falls after the luma minimum and before the record enters the buffer.
+
+The gain at a tie comes from the ``directed`` CTUs where the zero filters tie with off (gain 0) and
+fixed sets 4 and 9 tie (the gain of set 4), and from every CTU of ``ties``.
+
+The ``directed`` run ends with a picture of four CTUs on the first new set at the usual rates. In
+0x430 the new set wins Cb and Cr. CTU 0x431 has zero statistics, so every candidate costs 0, and
+the new set keeps both components only because its rel-0 rate (80 times the component's scale) is
+below off's rel-1 rate (150 times). If the previous choice of either component were taken as off,
+off would cost 0 there and the new set 220 times the scale, and that component would turn off. No
+other case has a CTU where this matters for Cr.
+
+CTUs 0x432 and 0x433 follow back to back. The bench holds ``dec_ready`` low once the record of
+0x431 has left, so the record of 0x432 waits in the head of the output buffer, and raises it for
+the edge at which the record of 0x433 enters the buffer. That edge is one record interval (taken
+from 0x430 and 0x431) after the record of 0x432 appeared. The buffer then lets one record out and
+takes one in at the same edge, and the bench requires the record of 0x433 right behind the other.
+
+Mutants that no port shows
+--------------------------
+
+Some mutants drawn by the sign-off with ``--seed`` survive every run because no port can show
+them. They are listed here with the reason, so that they are not chased again. The number is the
+mutant's row in that draw's ``mutants.csv``.
+
+====  ======  ==========================================  ===============================================
+seed  mutant  change                                      why no port shows it
+====  ======  ==========================================  ===============================================
+1     12      the luma-set read strobe is high in every   The data register behind it is used only in
+              cycle after a reset                         the cycle after each intended read's data
+                                                          arrives, the cycle for which it is loaded in
+                                                          any case.
+1     101     ``g_lane[11]`` ``valid_a`` resets to 1      As for seed 3, mutant 25.
+1     110     ``g_lane[0]`` ``lane_active`` stuck at 1    As for seed 3, mutant 100.
+2     3       ``g_lane[2]`` ``valid_c`` resets to 1       As for seed 3, mutant 25.
+2     7       luma row writes ignore ``gathering``        Outside a gather ``write_step`` stays at 0
+                                                          after a reset or past the last luma row
+                                                          after a gather, so no row is issued.
+2     23      ``g_lane[9]`` ``valid_p`` resets to 1       As for seed 3, mutant 25.
+2     95      the class-map read strobe is high in every  As for seed 1, mutant 12.
+              cycle without a write
+2     106     ``g_fixed_buffer[13]`` high half also       As for seed 3, mutant 110.
+              loaded from the low row
+3     3       ``g_lane[7]`` ``first_c`` loses its reset   The lane's gate opens during reset, so
+                                                          ``first_c`` copies ``in_first``, which the
+                                                          sequencer clears in the first reset cycle,
+                                                          and it still leaves the reset at 0.
+3     10      window class-map write enable ignores the   The gather never starts while a window access
+              gather                                      has an SRAM cycle in flight, and its first
+                                                          class-map read comes three cycles after the
+                                                          window's write cycle, so the two never meet.
+3     17      one ``previous_on`` resets to 1             After a reset the first CTU always starts a
+                                                          picture, and the first CTU of a picture
+                                                          ignores the previous choice.
+3     23      ``fixed_valid[1]`` loses its reset          As for mutant 3: it copies ``fixed_valid[0]``,
+                                                          already cleared, in every reset cycle.
+3     24      one stage of ``tag_valid_d`` resets to 1    The false row end after a reset drains zero
+                                                          sums with zero coefficients, without the
+                                                          first or final flag, so every cost stays 0.
+3     25      ``g_lane[5]`` ``valid_a`` resets to 1       The lane runs one more cycle after a reset, on
+                                                          stages that all hold zero.
+3     92      the picture opens at the end of a gather    A gather ends only while the sequencer waits
+              in any sequencer state                      for it in the gather state, having requested
+                                                          it, so the picture opens at the same edge.
+3     98      the s3 clock gate does not open in reset    Every s3 register is read only with
+                                                          ``s3_valid``, which has its own reset, and is
+                                                          written before ``s3_valid`` rises again.
+3     100     ``g_lane[9]`` ``lane_active`` stuck at 1    Only keeps the lane's clock running. Each row
+                                                          restarts the accumulator on its first term,
+                                                          and the row sum is taken at the row's end, so
+                                                          the extra cycles change sums nobody reads.
+3     101     ``g_lane[10]`` ``valid_c`` stuck at 1       As for mutant 100.
+3     107     a set update requested at every picture     A picture's own update has always happened
+              start                                       before the next picture starts, so no update
+                                                          is pending and the ring stays (specification,
+                                                          The set ring).
+3     110     ``g_fixed_buffer[11]`` high half also       The high row of set 11 follows within the same
+              loaded from the low row                     class and overwrites it before rows 8 to 12 of
+                                                          that class are written.
+4     14      the class-map SRAM enabled in every cycle   It also reads the window's row while idle, and
+                                                          its data register follows, but that register
+                                                          is used only in the cycle after an intended
+                                                          read, when it holds the same row.
+4     16      one ``luma_read_valid`` stage resets to 1   The stale strobe only loads set buffer 0
+                                                          before the first gather, which loads that
+                                                          buffer again for every class before its rows
+                                                          are written.
+4     91      header beats and beats past 232 written to  They land in words 231 to 255 of the bank
+              the statistics store                        being filled, which hold no statistics and
+                                                          are never read.
+4     94      ``slot_base`` reloaded in every gather      The ring does not move during a gather, so
+              cycle but the first                         every reload gives the slot that the start
+                                                          would have loaded, and the first set read
+                                                          comes 11 steps after the start.
+5     4       bit 290 of ``rate_terms`` resets to 1       The active terms are loaded from the commit
+                                                          when a picture's gather starts, before its
+                                                          first CTU, and RATE reads return the
+                                                          programmed terms, not the active ones.
+5     20      ``g_lane[10]`` ``first_p`` resets to 1      The stale flag only restarts the accumulator
+                                                          before the first term of the first row, which
+                                                          restarts it again.
+5     31      ``g_lane[0]`` ``cross_p`` resets to 1       As for mutant 20.
+5     93      ``g_lane[3]`` clock gate always open        As for seed 3, mutant 100.
+5     107     ``g_fixed_buffer[6]`` high half loaded      As for seed 3, mutant 110: every extra load
+              whenever set 6 is in the pipeline           comes after rows 8 to 12 of the class have
+                                                          been written, and the class's own high row is
+                                                          loaded again before them.
+6     95      ``g_lane[2]`` ``valid_p`` stuck at 1        As for seed 3, mutant 100.
+6     99      ``hold_valid`` resets to 1                  Each holding register drains once after a
+                                                          reset, with a zero sum and coefficient and
+                                                          without the final flag, so every cost stays 0.
+====  ======  ==========================================  ===============================================
+
 Running outside the sign-off
 ----------------------------
 
