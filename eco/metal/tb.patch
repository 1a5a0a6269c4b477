--- a/tb/haarlem_alf_tb.sv
+++ b/tb/haarlem_alf_tb.sv
@@ -1,4 +1,4 @@
-// Haarlem-ALF top-level testbench: runs one case, chosen by +test=NAME, from +cases=DIR/ (tests/cases/)
+// Haarlem-ALF top-level testbench: runs the cases of +test=NAME[,NAME...] in turn, from +cases=DIR/ (tests/cases/)
 module haarlem_alf_tb;
 
   // operation codes, as written by model/cases.py
@@ -41,6 +41,8 @@
   localparam int FIRST_STAT = 1;
   localparam int FIRST_AXI = 2;
   localparam int FIRST_PT = 4;
+  localparam int FIRST_ACCESS = 8;
+  localparam int CUT_ACCESS = 16;
 
   // minimum reset lengths, in cycles of each domain's clock
   localparam int CORE_RESET_CYCLES = 16;
@@ -55,7 +57,7 @@
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_RATE = 16'h0040;
-  localparam logic [31:0] ID_UPPER = 32'hA1F013_00;
+  localparam logic [31:0] ID_UPPER = 32'hA1F014_00;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -146,6 +148,7 @@
   logic [255:0] beats [0:MAX_BEATS-1];
   logic [63:0] expected [0:MAX_RECORDS-1];
   string test_name = "";
+  string test_list = "";
   string cases = "tests/cases/";
   int total_records = 0;
   longint budget_cycles = 0;
@@ -766,9 +769,60 @@
   // ---------------------------------------------------------------------------------------------
   // resets
 
-  // each pulse releases its reset just after an edge R0 of its clock, so R1 is the next edge
-  task automatic pulse_core(input int cycles, input int skip, input logic offer_axi = 1'b0);
-    @(posedge core_clk);
+  // an AXI access taken from a read or write operation of the case: for a read, data and mask
+  // give the expected data
+  typedef struct packed {
+    logic        write;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [3:0]  strb;
+    logic [31:0] mask;
+    logic [1:0]  resp;
+  } access_t;
+
+  localparam access_t ID_READ = '{write: 1'b0, address: ADDR_ID, data: 32'h0, strb: 4'h0, mask: 32'h0,
+                                  resp: OKAY};
+
+  function automatic logic is_access(input logic [127:0] op);
+    return op[127:120] == OP_READ || op[127:120] == OP_WRITE;
+  endfunction
+
+  function automatic access_t access_of(input logic [127:0] op);
+    access_t access;
+    access.write = op[127:120] == OP_WRITE;
+    access.address = op[111:96];
+    access.data = op[95:64];
+    access.strb = access.write ? op[115:112] : 4'h0;
+    access.mask = access.write ? 32'h0 : op[63:32];
+    access.resp = access.write ? op[33:32] : op[1:0];
+    return access;
+  endfunction
+
+  // the access offered in the first cycle after a reset, and one taken just before a cfg reset
+  access_t first_access = ID_READ;
+  access_t cut_access = ID_READ;
+
+  task automatic offer_first_access();
+    if (first_access.write) begin
+      axi_awaddr <= first_access.address;
+      axi_wdata <= first_access.data;
+      axi_wstrb <= first_access.strb;
+      axi_awvalid <= 1'b1;
+      axi_wvalid <= 1'b1;
+      axi_bready <= 1'b1;
+    end else begin
+      axi_araddr <= first_access.address;
+      axi_arvalid <= 1'b1;
+      axi_rready <= 1'b1;
+    end
+  endtask
+
+  // each pulse releases its reset just after an edge R0 of its clock, so R1 is the next edge; at
+  // once starts it right after the edge that the caller last waited for, instead of at the next
+  task automatic pulse_core(input int cycles, input int skip, input logic offer_axi = 1'b0,
+                            input logic at_once = 1'b0);
+    if (!at_once)
+      @(posedge core_clk);
     core_rst_n <= 1'b0;
     repeat (cycles) @(posedge core_clk);
     core_rst_n <= 1'b1;
@@ -776,29 +830,27 @@
     record_skip = skip;
     if (offer_axi) begin
       // sampled at the first cfg_clk edge after the release
-      axi_araddr <= ADDR_ID;
-      axi_arvalid <= 1'b1;
-      axi_rready <= 1'b1;
+      offer_first_access();
       first_axi_edge = cfg_clk ? cfg_cycle + 2 : cfg_cycle + 1;
     end
   endtask
 
-  task automatic pulse_cfg(input int cycles, input logic offer_axi = 1'b0);
-    @(posedge cfg_clk);
+  task automatic pulse_cfg(input int cycles, input logic offer_axi = 1'b0, input logic at_once = 1'b0);
+    if (!at_once)
+      @(posedge cfg_clk);
     cfg_rst_n <= 1'b0;
     repeat (cycles) @(posedge cfg_clk);
     cfg_rst_n <= 1'b1;
     cfg_rise_edge = cfg_cycle + 2;
     if (offer_axi) begin
-      axi_araddr <= ADDR_ID;
-      axi_arvalid <= 1'b1;
-      axi_rready <= 1'b1;
+      offer_first_access();
       first_axi_edge = cfg_rise_edge;
     end
   endtask
 
-  task automatic pulse_fab(input int cycles);
-    @(posedge fab_clk);
+  task automatic pulse_fab(input int cycles, input logic at_once = 1'b0);
+    if (!at_once)
+      @(posedge fab_clk);
     fab_rst_n <= 1'b0;
     repeat (cycles) @(posedge fab_clk);
     fab_rst_n <= 1'b1;
@@ -808,25 +860,56 @@
   // asserts the resets together, aligned to a cfg_clk edge, each for its own minimum unless a
   // longer length in core cycles is given
   task automatic apply_resets(input int domains, input int skip, input int length,
-                             input logic offer_axi = 1'b0);
-    @(posedge cfg_clk);
+                             input logic offer_axi = 1'b0, input logic at_once = 1'b0);
+    if (!at_once)
+      @(posedge cfg_clk);
     fork
       if (domains & CORE)
         pulse_core(length > CORE_RESET_CYCLES ? length : CORE_RESET_CYCLES, skip,
-                   offer_axi && !(domains & CFG));
+                   offer_axi && !(domains & CFG), at_once);
       if (domains & CFG)
-        pulse_cfg(length > 2 * CFG_RESET_CYCLES ? (length + 1) / 2 : CFG_RESET_CYCLES, offer_axi);
+        pulse_cfg(length > 2 * CFG_RESET_CYCLES ? (length + 1) / 2 : CFG_RESET_CYCLES, offer_axi, at_once);
       if (domains & FAB)
-        pulse_fab(FAB_RESET_CYCLES + length);
+        pulse_fab(FAB_RESET_CYCLES + length, at_once);
     join
   endtask
 
-  // one reset with its first-cycle accesses: a stat beat at R4, an AXI read of ID sampled at the
-  // first cfg_clk edge after the window, a pass-through word sampled at R4
+  // An access offered with its response ready low, which returns right after the edge that takes
+  // it. A reset started then catches the access in the core, and its answer is never taken.
+  task automatic take_cut_access();
+    int waited;
+    @(posedge cfg_clk);
+    axi_bready <= 1'b0;
+    axi_rready <= 1'b0;
+    if (cut_access.write) begin
+      axi_awaddr <= cut_access.address;
+      axi_wdata <= cut_access.data;
+      axi_wstrb <= cut_access.strb;
+      axi_awvalid <= 1'b1;
+      axi_wvalid <= 1'b1;
+    end else begin
+      axi_araddr <= cut_access.address;
+      axi_arvalid <= 1'b1;
+    end
+    waited = 0;
+    do begin
+      @(posedge cfg_clk);
+      if (++waited > AXI_TIMEOUT)
+        fail($sformatf("access to 0x%04x before a cfg reset never taken", cut_access.address));
+    end while (!(cut_access.write ? axi_awready && axi_wready : axi_arready));
+    axi_awvalid <= 1'b0;
+    axi_wvalid <= 1'b0;
+    axi_arvalid <= 1'b0;
+  endtask
+
+  // one reset with its first-cycle accesses: a stat beat at R4, an AXI access sampled at the first
+  // cfg_clk edge after the window (a read of ID unless the case gives one), a pass-through word
+  // sampled at R4
   longint first_axi_edge = 0;
 
   task automatic reset_op(input int domains, input int skip, input int first, input int length);
     int waited;
+    string kind;
 
     if ((domains & CORE) && !(first & FIRST_STAT) && !stream_idle())
       fail("core reset requested while the stream driver is busy");
@@ -836,7 +919,14 @@
       pt_single_pending = 1'b1;
     end
 
-    apply_resets(domains, skip, length, (first & FIRST_AXI) != 0);
+    if (first & CUT_ACCESS) begin
+      if (domains != CFG)
+        fail("an access cut by a reset needs a cfg reset alone");
+      take_cut_access();
+      apply_resets(domains, skip, length, (first & FIRST_AXI) != 0, 1'b1);
+    end else begin
+      apply_resets(domains, skip, length, (first & FIRST_AXI) != 0);
+    end
 
     // the stream driver puts the next queued packet on the bus at R3, so it is sampled at R4
     if (first & FIRST_STAT) begin
@@ -847,20 +937,38 @@
     if (first & FIRST_PT)
       pt_release = fab_rise_edge + 2;
     if (first & FIRST_AXI) begin
+      kind = first_access.write ? "write" : "read";
       waited = 0;
       do begin
         @(posedge cfg_clk);
         if (++waited > 64)
-          fail("AXI read offered in the first cycle after a reset never taken");
-      end while (!axi_arready);
+          fail($sformatf("AXI %s offered in the first cycle after a reset never taken", kind));
+      end while (!(first_access.write ? axi_awready && axi_wready : axi_arready));
       if (cfg_cycle + 1 > first_axi_edge + 5)
-        fail($sformatf("AXI read offered in the first cycle after a reset taken %0d cycles later",
+        fail($sformatf("AXI %s offered in the first cycle after a reset taken %0d cycles later", kind,
                        cfg_cycle + 1 - first_axi_edge));
       axi_arvalid <= 1'b0;
-      do @(posedge cfg_clk); while (!axi_rvalid);
-      if (axi_rresp !== OKAY || axi_rdata[31:8] !== ID_UPPER[31:8])
-        fail($sformatf("first AXI read after a reset returned %08x, response %b", axi_rdata, axi_rresp));
-      axi_rready <= 1'b0;
+      axi_awvalid <= 1'b0;
+      axi_wvalid <= 1'b0;
+      if (first_access.write) begin
+        do @(posedge cfg_clk); while (!axi_bvalid);
+        if (axi_bresp !== first_access.resp)
+          fail($sformatf("first AXI write after a reset, to 0x%04x, answered %b, expected %b",
+                         first_access.address, axi_bresp, first_access.resp));
+        axi_bready <= 1'b0;
+      end else begin
+        do @(posedge cfg_clk); while (!axi_rvalid);
+        if (first & FIRST_ACCESS) begin
+          if (axi_rresp !== first_access.resp
+              || (axi_rdata & first_access.mask) !== (first_access.data & first_access.mask))
+            fail($sformatf("first AXI read after a reset, of 0x%04x, returned %08x with response %b, expected %08x under mask %08x with %b",
+                           first_access.address, axi_rdata, axi_rresp, first_access.data, first_access.mask,
+                           first_access.resp));
+        end else if (axi_rresp !== OKAY || axi_rdata[31:8] !== ID_UPPER[31:8]) begin
+          fail($sformatf("first AXI read after a reset returned %08x, response %b", axi_rdata, axi_rresp));
+        end
+        axi_rready <= 1'b0;
+      end
     end
     repeat (8) @(posedge core_clk);
   endtask
@@ -1263,10 +1371,11 @@
   end
 
   // ---------------------------------------------------------------------------------------------
-  // start: every run applies all three resets together from its first cycle; the random-start
-  // option first resets each domain alone while the others keep their random state
+  // start: every run applies all three resets together from its first cycle, and again before
+  // each later case; the random-start option first resets each domain alone while the others
+  // keep their state
 
-  task automatic start(input int option);
+  task automatic start(input int option, input logic again);
     if (option & 1) begin
       core_rst_n = 1'b1;
       cfg_rst_n = 1'b1;
@@ -1280,6 +1389,8 @@
       repeat (12) @(posedge cfg_clk);
       repeat (4) @(posedge core_clk);
       apply_resets(CORE | CFG | FAB, 0, 0);
+    end else if (again) begin
+      apply_resets(CORE | CFG | FAB, 0, 0);
     end else begin
       fork
         begin
@@ -1306,8 +1417,12 @@
   // ---------------------------------------------------------------------------------------------
   // interpreter
 
+  // the cases of the run, from +test= with commas between names
+  string case_names [$];
+  int case_index = 0;
+
   // an always process rather than initial, so that its nonblocking assignments stay nonblocking
-  // in Verilator
+  // in Verilator; each pass runs one case
   always begin : interpreter
     logic [127:0] op;
     logic [7:0] code;
@@ -1324,23 +1439,36 @@
     logic [1:0] resp;
     int latency;
     logic dropped;
+    int from;
 
-    if (!$value$plusargs("test=%s", test_name))
-      fail("no +test=NAME given");
-    if ($value$plusargs("seed=%d", seed))
-      void'($urandom(seed));
-    void'($value$plusargs("cases=%s", cases));
+    if (case_index == 0) begin
+      if (!$value$plusargs("test=%s", test_list))
+        fail("no +test=NAME given");
+      if ($value$plusargs("seed=%d", seed))
+        void'($urandom(seed));
+      void'($value$plusargs("cases=%s", cases));
+      from = 0;
+      for (int i = 0; i <= test_list.len(); i++) begin
+        if (i == test_list.len() || test_list.getc(i) == ",") begin
+          if (i == from)
+            fail($sformatf("empty case name in +test=%s", test_list));
+          case_names.push_back(test_list.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+    end
+    test_name = case_names[case_index];
     $readmemh({cases, test_name, "/ops.hex"}, ops);
     $readmemh({cases, test_name, "/packets.hex"}, beats);
     $readmemh({cases, test_name, "/records.hex"}, expected);
     if (ops[0][127:120] !== OP_INFO)
       fail({cases, test_name, "/ops.hex does not start with its run information"});
-    budget_cycles = 1000 * longint'(ops[0][119:96]);
+    budget_cycles = core_cycle + 1000 * longint'(ops[0][119:96]);
     total_records = ops[0][95:64];
     $display("run %s: %0d records expected, watchdog at %0d core cycles", test_name, total_records,
              budget_cycles);
 
-    start(ops[0][63:32]);
+    start(ops[0][63:32], case_index != 0);
 
     pc = 1;
     forever begin
@@ -1379,6 +1507,20 @@
         end
         OP_WAIT_CYCLES: repeat (a) @(posedge core_clk);
         OP_RESET: begin
+          // a cut access, a first-cycle access and a first-cycle beat follow in this order
+          first_access = ID_READ;
+          if (c & CUT_ACCESS) begin
+            if (!is_access(ops[pc]))
+              fail("a reset with a cut access must be followed by that access");
+            cut_access = access_of(ops[pc]);
+            pc++;
+          end
+          if (c & FIRST_ACCESS) begin
+            if (!(c & FIRST_AXI) || !is_access(ops[pc]))
+              fail("a reset with a first-cycle access must be followed by that access");
+            first_access = access_of(ops[pc]);
+            pc++;
+          end
           // a first-cycle beat comes from the packet that follows; it is queued behind the hold
           if (c & FIRST_STAT) begin
             if (ops[pc][127:120] !== OP_PACKET)
@@ -1514,10 +1656,23 @@
     repeat (64) @(posedge core_clk);
     $display("%0d records, %0d with a luma gain, %0d AXI accesses (%0d in the background), %0d pass-through words, %0d core cycles",
              record_pointer, gain_records, axi_handshakes, background_reads, pt_words, core_cycle);
-    if (errors == 0)
-      $display("BENCH PASS");
-    $finish;
-    wait (1'b0);
+    case_index++;
+    if (case_index == case_names.size()) begin
+      if (errors == 0)
+        $display("BENCH PASS");
+      $finish;
+      wait (1'b0);
+    end
+
+    // the next case starts from the drivers' defaults
+    record_skip = 0;
+    record_pointer = 0;
+    gain_records = 0;
+    packet_sequence = -1;
+    dec_mode = 0;
+    stat_mode = 0;
+    stat_percent = 100;
+    pt_mode = 0;
   end
 
 endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,7 +4,7 @@
 The testbench ``haarlem_alf_tb`` drives ``haarlem_alf`` at its ports only and checks
 everything it sees against the reference model in ``model/``. It is a small interpreter: each
 run reads one case from ``tests/cases/NAME/`` (chosen with ``+test=NAME``, and from another
-folder with ``+cases=DIR/``), whose ``ops.hex``
+folder with ``+cases=DIR/``), or several in turn with ``+test=NAME,NAME``. A case's ``ops.hex``
 lists AXI accesses, packets to send, waits, resets and procedures in order, with the response
 and read data that the model expects. ``packets.hex`` holds the statistics packets (232 beats
 each) and ``records.hex`` the decision records in order.
@@ -47,7 +47,8 @@
 AXI4-Lite               ``axi_awready`` equals ``axi_wready``; one access at a time; responses
                         held until taken; ready and valid outputs low at E5 to R3 of a cfg
                         reset; no access taken during a core reset; the first access after a
-                        reset taken within five cfg_clk cycles
+                        reset taken within five cfg_clk cycles and answered as the model
+                        expects (an ID read, unless the case gives another access)
 all                     a watchdog sized by the generator for the case
 ======================  =======================================================================
 
@@ -57,7 +58,8 @@
 Runs
 ----
 
-Every run starts with all three resets applied together at their minimum length. Clocks run at
+Every run starts with all three resets applied together at their minimum length, and so does
+each later case of a run. Clocks run at
 the specification's periods: core_clk from ``+period_ns``, cfg_clk at twice that with rising
 edges aligned, and fab_clk at 1.25 ns on its own phase.
 
@@ -88,13 +90,14 @@
                                                                       and late, a lone header, the missed update,
                                                                       a CTU starting a picture without its flag
                                                                       (ERROR bit 2 still clear during its gather)
-``+test=axi_traffic``                                                 unmapped and read-only addresses, strobes,
+``+test=axi_traffic,unmapped``                                        unmapped and read-only addresses, strobes,
                                                                       every RATE register read back after whole-word
                                                                       writes and after writes with each strobe
                                                                       pattern, write and read offered together,
                                                                       rate, fixed and class-map writes in
                                                                       mid-picture, a write held by a gather, a read
-                                                                      held with a write behind it
+                                                                      held with a write behind it; then ERROR bit 5
+                                                                      (see below)
 ``+test=random_a +seed=1``                                            random stream and rates, long ``dec_ready``
                                                                       stalls that fill the record buffer, gaps in
                                                                       ``stat_valid``
@@ -127,6 +130,40 @@
                                                                       ring, with gains inside the range; see below
 ====================================================================  =================================================
 
+Unmapped accesses
+-----------------
+
+ERROR bit 5 is set whenever the register block performs an access to a word that no register or
+window decodes. The ``unmapped`` case shares the ``axi_traffic`` run, because the sign-off allows
+twelve runs. It reads and writes words in every kind of gap of the register map, and reads and
+clears ERROR after each access:
+
+=================================  ========================
+gap                                words
+=================================  ========================
+between registers                  0x0010, 0x003C
+after the RATE array               0x00A0, 0x00A2, 0x0FFC
+inside a window past its last row  0x6190, 0x61A4, 0x61FC
+after a window                     0x1400, 0x2400, 0x5400
+between windows                    0x3000, 0x5FFC
+after the last window              0x6210, 0x7000, 0xFFFC
+=================================  ========================
+
+The case also shows that a write of ERROR without WSTRB[0], or with bit 5 at 0, leaves the bit
+set, and that an unmapped write without strobes sets it. Writes to read-only words and windows
+and to the closed new-set window leave it clear, while bits 3 and 4 are set as before. Unmapped
+accesses during a gather are answered at once. The first ERROR reads come before any ID read, so
+a block without bit 5 fails there first.
+
+Each reset of the case is followed by an ERROR access in the first cycle after its window, in
+place of the ID read. A core reset alone clears the bit while three CTUs of picture 0 are in the
+engine and ``dec_ready`` is held low, so their records are dropped. Before a cfg reset alone the bench can cut an access. It offers
+the access with BREADY and RREADY low and lowers ``cfg_rst_n`` right after the edge that takes
+it, so the reset begins while the core still performs the access and its answer never reaches
+the bus. An unmapped read and an unmapped write cut this way set the bit, and a RATE write cut
+this way is performed and leaves the bit clear. A cfg reset alone keeps the bit, and a first
+write of ERROR without WSTRB[0] leaves it set.
+
 Ties
 ----
 
--- a/design.json
+++ b/design.json
@@ -71,7 +71,7 @@
       "+test=ring",
       "+test=window",
       "+test=boundaries",
-      "+test=axi_traffic",
+      "+test=axi_traffic,unmapped",
       "+test=random_a +seed=1",
       "+test=random_b +seed=2 +verilator+rand+reset+2 +verilator+seed+9",
       "+test=reset_core",
