// Haarlem-ALF top-level testbench: runs one case of tests/cases/ chosen by +test=NAME
module haarlem_alf_tb;

  // operation codes, as written by model/cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_PACKET = 8'h04;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h05;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h06;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_DEC_MODE = 8'h09;
  localparam logic [7:0] OP_STAT_MODE = 8'h0A;
  localparam logic [7:0] OP_PT_MODE = 8'h0B;
  localparam logic [7:0] OP_PROC = 8'h0C;
  localparam logic [7:0] OP_MARK = 8'h0D;
  localparam logic [7:0] OP_FIGURE_BEGIN = 8'h0E;
  localparam logic [7:0] OP_FIGURE_END = 8'h0F;
  localparam logic [7:0] OP_RESET_AT_BEAT = 8'h10;
  localparam logic [7:0] OP_INFO = 8'h11;
  localparam logic [7:0] OP_AXI_BACKGROUND = 8'h12;

  localparam int PROC_ID = 1;
  localparam int PROC_WRITE_READ_SAME_CYCLE = 2;
  localparam int PROC_BVALID_OVER_CORE_RESET = 3;
  localparam int PROC_HELD_READ_CORE_RESET = 4;
  localparam int PROC_HELD_WRITE_CORE_RESET = 5;
  localparam int PROC_HELD_PAIR = 6;
  localparam int PROC_RESET_SWEEP = 7;
  localparam int PROC_HELD_CFG_RESET = 8;

  localparam int CORE = 1;
  localparam int CFG = 2;
  localparam int FAB = 4;
  localparam int FIRST_STAT = 1;
  localparam int FIRST_AXI = 2;
  localparam int FIRST_PT = 4;

  // minimum reset lengths, in cycles of each domain's clock
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES = 8;

  localparam int PACKET_BEATS = 232;
  localparam int MAX_OPS = 16384;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_RECORDS = 2048;
  localparam int QUEUE = 256;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_RATE = 16'h0040;
  localparam logic [31:0] ID_UPPER = 32'hA1F001_00;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // ports
  logic stat_valid = 1'b0;
  logic stat_ready;
  logic [255:0] stat_data = '0;
  logic stat_last = 1'b0;
  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [63:0] dec_data;
  logic pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [511:0] pt_out_data;
  logic [15:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  haarlem_alf dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fab_rst_n    (fab_rst_n),
    .stat_valid   (stat_valid),
    .stat_ready   (stat_ready),
    .stat_data    (stat_data),
    .stat_last    (stat_last),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case data
  logic [127:0] ops [0:MAX_OPS-1];
  logic [255:0] beats [0:MAX_BEATS-1];
  logic [63:0] expected [0:MAX_RECORDS-1];
  string test_name = "";
  int total_records = 0;
  longint budget_cycles = 0;
  int lanes = 0;
  int errors = 0;

  // edge counters, updated after every process of the edge has read them
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  longint fab_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;
  always @(posedge fab_clk) fab_cycle <= fab_cycle + 1;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (core cycle %0d, %0t)", message, core_cycle, $realtime);
    errors++;
    $finish;
  endtask

  // clock generation: cfg_clk rises with every other core_clk rise, in the same process so that
  // both domains see their edges in the same time step
  real core_period_ns = 0.943;
  real fab_period_ns = 1.25;
  real core_high_ns;
  real fab_high_ns;

  initial begin : core_and_cfg_clocks
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    #(core_period_ns - core_high_ns);
    forever begin
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_period_ns - core_high_ns);
    end
  end

  initial begin : fab_clock
    void'($value$plusargs("fab_period_ns=%f", fab_period_ns));
    fab_high_ns = $floor(fab_period_ns * 500.0 + 0.5) / 1000.0;
    #(0.311);
    forever begin
      fab_clk = 1'b1;
      #(fab_high_ns);
      fab_clk = 1'b0;
      #(fab_period_ns - fab_high_ns);
    end
  end

  // reset edge numbering, from each reset input as sampled at the edges of its port clock:
  // E1 is the first edge that samples the input low, R1 the first that samples it high again
  int core_fall = 0;
  int core_rise = 0;
  int cfg_fall = 0;
  int cfg_rise = 0;
  int fab_fall = 0;
  int fab_rise = 0;
  int core_fall_cfg = 0;
  int core_rise_cfg = 0;
  logic core_seen = 1'b0;
  logic cfg_seen = 1'b0;
  logic fab_seen = 1'b0;
  logic core_seen_cfg = 1'b0;

  // previous_low tells whether the previous edge sampled the input low; fall keeps counting after
  // the rise, so it also gives the length of the reset
  function automatic logic [63:0] next_counts(input logic level, input logic previous_low, input int fall,
                                              input int rise);
    if (!level)
      return {previous_low ? fall + 1 : 1, 32'd0};
    return {fall != 0 ? fall + 1 : 0, previous_low ? 1 : rise + 1};
  endfunction

  // R1 of the last release of each reset, as an edge number of its own clock
  longint core_rise_edge = 0;
  longint cfg_rise_edge = 0;
  longint fab_rise_edge = 0;

  // protocol and record checks start after the first reset of every domain; the reset windows
  // are checked from the first edge
  logic checks_armed = 1'b0;

  // ---------------------------------------------------------------------------------------------
  // statistics stream driver

  int queue_slot [0:QUEUE-1];
  logic [17:0] queue_low [0:QUEUE-1];
  int queue_beats [0:QUEUE-1];
  int queue_head = 0;
  int queue_tail = 0;
  logic packet_active = 1'b0;
  int packet_slot = 0;
  logic [17:0] packet_low = '0;
  int packet_beats = 0;
  int packet_taken = 0;
  int packet_sequence = -1;
  int stat_mode = 0;
  int stat_percent = 100;
  longint stream_release = 0;
  longint stat_first_deadline = 0;
  logic stat_first_pending = 1'b0;
  int good_packets = 0;
  logic packet_in_bank = 1'b0;
  longint figure_begin = 0;
  longint last_record_cycle = 0;
  longint previous_record_cycle = 0;
  longint record_interval = 0;

  function automatic logic [255:0] packet_beat(input int slot, input int beat, input logic [17:0] low);
    int index;
    if (beat == 0)
      return {beats[slot * PACKET_BEATS][255:18], low};
    index = beat < PACKET_BEATS ? beat : 1 + (beat - PACKET_BEATS) % (PACKET_BEATS - 1);
    return beats[slot * PACKET_BEATS + index];
  endfunction

  // filler for idle bus cycles and pass-through words: a rotating vector with fresh bits mixed in,
  // far cheaper than eight calls of $urandom per cycle
  logic [255:0] filler_core = 256'h0123456789abcdef_fedcba9876543210_a5a5a5a5c3c3c3c3_0f1e2d3c4b5a6978;
  logic [511:0] filler_fab = {2{256'h5a5a5a5a3c3c3c3c_8badf00ddeadbeef_0123456789abcdef_f0e1d2c3b4a59687}};

  function automatic logic [255:0] junk256();
    filler_core = {filler_core[223:0], filler_core[255:224] ^ $urandom};
    return filler_core;
  endfunction

  always @(posedge core_clk) begin : stream_driver
    longint edge_number;
    logic offer;
    edge_number = core_cycle + 1;

    if (stat_valid && stat_ready) begin
      if (stat_first_pending) begin
        if (edge_number > stat_first_deadline)
          fail($sformatf("stat beat offered after a core reset taken at edge %0d, after the window",
                         edge_number));
        stat_first_pending = 1'b0;
      end
      packet_in_bank = 1'b1;
      packet_taken++;
      if (packet_taken == packet_beats) begin
        packet_active = 1'b0;
        packet_in_bank = 1'b0;
        if (packet_beats == PACKET_BEATS)
          good_packets++;
      end
    end else if (stat_first_pending && edge_number >= stat_first_deadline && stat_valid) begin
      fail("stat beat offered in the first cycle after a core reset not taken by R6");
    end

    // good packets taken minus records taken bounds the CTUs in the store from above; with at
    // most one there, a bank is free and stat_ready must be high
    if (!core_rst_n)
      good_packets = 0;
    if (checks_armed && core_rst_n && (core_fall == 0 || core_rise > 8) && stat_valid && !stat_ready
        && good_packets - records_since_reset + int'(packet_in_bank) <= 1)
      fail("stat_ready low while a bank of the statistics store is free");

    if (!packet_active && queue_head != queue_tail && edge_number >= stream_release) begin
      packet_slot = queue_slot[queue_head % QUEUE];
      packet_low = queue_low[queue_head % QUEUE];
      packet_beats = queue_beats[queue_head % QUEUE];
      packet_taken = 0;
      packet_active = 1'b1;
      packet_sequence++;
      queue_head++;
    end

    offer = packet_active && (stat_valid && !stat_ready || stat_mode == 0 || stat_first_pending
                              || ($urandom % 100) < stat_percent);
    if (offer) begin
      stat_valid <= 1'b1;
      stat_data <= packet_beat(packet_slot, packet_taken, packet_low);
      stat_last <= packet_taken == packet_beats - 1;
    end else begin
      stat_valid <= 1'b0;
      stat_data <= junk256();
      stat_last <= 1'($urandom);
    end
  end

  function automatic logic stream_idle();
    return !packet_active && queue_head == queue_tail;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // decision stream: ready pattern and record checker

  int dec_mode = 0;
  int dec_param_a = 100;
  int dec_param_b = 0;
  int dec_burst = 0;
  int record_pointer = 0;
  int records_since_reset = 0;
  int record_skip = 0;
  logic dec_was_stalled = 1'b0;
  logic [63:0] dec_stalled_data = '0;

  always @(posedge core_clk) begin : dec_ready_driver
    case (dec_mode)
      0: dec_ready <= 1'b1;
      1: dec_ready <= ($urandom % 100) < dec_param_a;
      default: begin
        if (dec_burst > 0) begin
          dec_burst--;
        end else begin
          dec_ready <= !dec_ready;
          dec_burst = dec_ready ? 1 + $urandom % dec_param_a : 1 + $urandom % dec_param_b;
        end
      end
    endcase
  end

  always @(posedge core_clk) begin : core_port_monitor
    longint edge_number;
    logic low_window;
    edge_number = core_cycle + 1;
    {core_fall, core_rise} = next_counts(core_rst_n, core_seen, core_fall, core_rise);
    core_seen = !core_rst_n;

    // E5 to R3
    low_window = core_fall >= 5 && (core_rst_n == 1'b0 || (core_rise >= 1 && core_rise <= 3));
    if (low_window) begin
      if (stat_ready !== 1'b0)
        fail("stat_ready not low inside the core reset window (E5 to R3)");
      if (dec_valid !== 1'b0)
        fail("dec_valid not low inside the core reset window (E5 to R3)");
    end
    if (core_rst_n && core_rise == 6 && core_fall > 6 && stat_ready !== 1'b1)
      fail("stat_ready not high again at R6 after a core reset");

    if (record_pointer < record_skip)
      record_pointer = record_skip;
    if (!core_rst_n)
      records_since_reset = 0;

    if (checks_armed && (dec_valid === 1'bx || stat_ready === 1'bx))
      fail("stream control output unknown after reset");

    // stability while stalled, away from core resets
    if (checks_armed && dec_was_stalled && core_rst_n && (core_fall == 0 || core_rise > 4)) begin
      if (dec_valid !== 1'b1)
        fail("dec_valid dropped before dec_ready took the record");
      else if (dec_data !== dec_stalled_data)
        fail("dec_data changed while dec_valid was high and dec_ready low");
    end
    dec_was_stalled = dec_valid === 1'b1 && dec_ready === 1'b0;
    dec_stalled_data = dec_data;

    if (checks_armed && dec_valid === 1'b1 && dec_ready === 1'b1) begin
      if (record_pointer >= total_records) begin
        fail($sformatf("unexpected record %016x", dec_data));
      end else if (dec_data !== expected[record_pointer]) begin
        fail($sformatf("record %0d is %016x, expected %016x (ctu %0d picture %0d)", record_pointer,
                       dec_data, expected[record_pointer], expected[record_pointer][15:0],
                       expected[record_pointer][31:16]));
      end
      record_pointer++;
      records_since_reset++;
      previous_record_cycle = last_record_cycle;
      last_record_cycle = edge_number;
      record_interval = last_record_cycle - previous_record_cycle;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // pass-through: driver and the two-cycle latency assertion

  int pt_mode = 0;
  int pt_percent = 0;
  longint pt_release = 0;
  logic pt_single_pending = 1'b0;
  logic [1:0] pt_class [0:2];
  logic pt_hist_valid [0:2];
  logic [511:0] pt_hist_data [0:2];
  logic [511:0] pt_last_out = '0;
  logic pt_hold_ok = 1'b0;
  logic pt_cleared = 1'b0;
  longint pt_words = 0;
  localparam logic [1:0] PT_STRICT = 2'd0;
  localparam logic [1:0] PT_MAY_DROP = 2'd1;
  localparam logic [1:0] PT_DROP = 2'd2;
  localparam logic [1:0] PT_UNKNOWN = 2'd3;

  function automatic logic [511:0] junk512();
    filler_fab = {filler_fab[479:0], filler_fab[511:480] ^ $urandom};
    return filler_fab;
  endfunction

  initial begin
    for (int i = 0; i < 3; i++) begin
      pt_class[i] = PT_UNKNOWN;
      pt_hist_valid[i] = 1'b0;
      pt_hist_data[i] = '0;
    end
  end

  always @(posedge fab_clk) begin : pt_driver
    logic send;
    longint edge_number;
    edge_number = fab_cycle + 1;
    case (pt_mode)
      0: send = 1'b0;
      1: send = ($urandom % 100) < pt_percent;
      2: send = 1'b1;
      default: send = 1'b0;
    endcase
    if (pt_single_pending && edge_number >= pt_release) begin
      send = 1'b1;
      pt_single_pending = 1'b0;
    end
    pt_in_valid <= send;
    pt_in_data <= junk512();
  end

  always @(posedge fab_clk) begin : pt_monitor
    logic [1:0] source_class;
    {fab_fall, fab_rise} = next_counts(fab_rst_n, fab_seen, fab_fall, fab_rise);
    fab_seen = !fab_rst_n;

    // classify this edge as the source of the word that leaves two edges later
    for (int i = 2; i > 0; i--) begin
      pt_class[i] = pt_class[i - 1];
      pt_hist_valid[i] = pt_hist_valid[i - 1];
      pt_hist_data[i] = pt_hist_data[i - 1];
    end
    if (fab_fall == 0)
      pt_class[0] = PT_UNKNOWN;
    else if (!fab_rst_n)
      pt_class[0] = fab_fall == 1 ? PT_STRICT : fab_fall == 2 ? PT_MAY_DROP : PT_DROP;
    else if (fab_rise >= 1 && fab_rise <= 2 && fab_fall > 2)
      pt_class[0] = PT_DROP;
    else if (fab_rise == 3 && fab_fall > 3)
      pt_class[0] = PT_MAY_DROP;
    else
      pt_class[0] = PT_STRICT;
    pt_hist_valid[0] = pt_in_valid;
    pt_hist_data[0] = pt_in_data;

    source_class = pt_class[2];
    case (source_class)
      PT_STRICT: begin
        if (pt_out_valid !== pt_hist_valid[2])
          fail($sformatf("pt_out_valid is %b, pt_in_valid two fab_clk edges earlier was %b (fab edge %0d)",
                         pt_out_valid, pt_hist_valid[2], fab_cycle + 1));
        else if (pt_out_valid && pt_out_data !== pt_hist_data[2])
          fail("pt_out_data differs from the word taken two fab_clk edges earlier");
        else if (!pt_out_valid && pt_hold_ok && pt_out_data !== pt_last_out)
          fail("pt_out_data changed while pt_out_valid was low");
        if (pt_out_valid)
          pt_words++;
      end
      PT_MAY_DROP: begin
        if (pt_out_valid === 1'b1 && !(pt_hist_valid[2] && pt_out_data === pt_hist_data[2]))
          fail("pass-through word around a fab reset is neither dropped nor the word taken");
      end
      PT_DROP: begin
        if (pt_out_valid !== 1'b0)
          fail("pt_out_valid not low inside the fab reset window");
      end
      default: ;
    endcase
    pt_hold_ok = source_class == PT_STRICT && pt_class[1] != PT_DROP;
    pt_last_out = pt_out_data;

    // a fab reset clears both stages, so pt_out_data stays zero until the next word leaves; by E6
    // the reset has acted even with a three-edge synchronizer
    if (!fab_rst_n && fab_fall >= 6)
      pt_cleared = 1'b1;
    else if (pt_out_valid === 1'b1)
      pt_cleared = 1'b0;
    if (pt_cleared && pt_out_data !== '0)
      fail($sformatf("pt_out_data not zero after a fab reset before the first word (fab edge %0d)",
                     fab_cycle + 1));
  end

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite: protocol and reset-window assertions

  logic axi_outstanding = 1'b0;
  logic axi_b_stalled = 1'b0;
  logic axi_r_stalled = 1'b0;
  logic [1:0] axi_b_stalled_resp = '0;
  logic [1:0] axi_r_stalled_resp = '0;
  logic [31:0] axi_r_stalled_data = '0;
  logic cfg_in_reset = 1'b0;
  longint axi_handshakes = 0;

  always @(posedge cfg_clk) begin : axi_monitor
    logic cfg_window;
    logic core_window;
    logic handshake;
    {cfg_fall, cfg_rise} = next_counts(cfg_rst_n, cfg_seen, cfg_fall, cfg_rise);
    cfg_seen = !cfg_rst_n;
    {core_fall_cfg, core_rise_cfg} = next_counts(core_rst_n, core_seen_cfg, core_fall_cfg, core_rise_cfg);
    core_seen_cfg = !core_rst_n;

    cfg_window = cfg_fall >= 5 && (!cfg_rst_n || (cfg_rise >= 1 && cfg_rise <= 3));
    core_window = (!core_rst_n && core_fall_cfg >= 4) || (core_rst_n && core_rise_cfg == 1 && core_fall_cfg > 4);
    handshake = (axi_awvalid && axi_awready && axi_wvalid && axi_wready) || (axi_arvalid && axi_arready);
    cfg_in_reset = !cfg_rst_n || (cfg_rise >= 1 && cfg_rise <= 3);

    if (cfg_window && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      fail("AXI ready or valid output not low inside the cfg reset window (E5 to R3)");
    if (core_window && !cfg_in_reset && handshake)
      fail("AXI access taken while the core is in reset");
    if (checks_armed) begin
      if (axi_awready !== axi_wready)
        fail("axi_awready and axi_wready differ");
      if (!cfg_in_reset) begin
        if (handshake && axi_outstanding && !(axi_bvalid && axi_bready || axi_rvalid && axi_rready))
          fail("AXI access taken before the previous one was answered");
        if (axi_b_stalled && (axi_bvalid !== 1'b1 || axi_bresp !== axi_b_stalled_resp))
          fail("axi_bvalid or axi_bresp changed before the response was taken");
        if (axi_r_stalled && (axi_rvalid !== 1'b1 || axi_rresp !== axi_r_stalled_resp
                              || axi_rdata !== axi_r_stalled_data))
          fail("axi_rvalid, axi_rresp or axi_rdata changed before the response was taken");
        if ((axi_bvalid && axi_bready || axi_rvalid && axi_rready) && !axi_outstanding)
          fail("AXI response without an access");
        if (axi_bvalid === 1'bx || axi_rvalid === 1'bx || axi_awready === 1'bx || axi_arready === 1'bx)
          fail("AXI control output unknown");
      end
    end

    if (cfg_in_reset) begin
      axi_outstanding = 1'b0;
    end else begin
      if (axi_bvalid && axi_bready || axi_rvalid && axi_rready)
        axi_outstanding = 1'b0;
      if (handshake) begin
        axi_outstanding = 1'b1;
        axi_handshakes++;
      end
    end
    axi_b_stalled = axi_bvalid === 1'b1 && axi_bready === 1'b0 && !cfg_in_reset;
    axi_r_stalled = axi_rvalid === 1'b1 && axi_rready === 1'b0 && !cfg_in_reset;
    axi_b_stalled_resp = axi_bresp;
    axi_r_stalled_resp = axi_rresp;
    axi_r_stalled_data = axi_rdata;
  end

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master

  localparam int AXI_TIMEOUT = 8000;

  function automatic logic cfg_reset_hit();
    return !cfg_rst_n;
  endfunction

  // write; dropped is set when a cfg reset ends the access before its response
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output int latency, output logic dropped,
                           input logic hold_bready = 1'b0);
    int waited;
    dropped = 1'b0;
    resp = 2'bxx;
    latency = 0;
    @(posedge cfg_clk);
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= strb;
    axi_wvalid <= 1'b1;
    axi_bready <= !hold_bready;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_reset_hit()) begin
        dropped = 1'b1;
        break;
      end
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%04x never taken", address));
    end while (!(axi_awready && axi_wready));
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_awaddr <= 16'($urandom);
    axi_wdata <= $urandom;
    axi_wstrb <= 4'($urandom);
    if (dropped) begin
      axi_bready <= 1'b0;
      return;
    end
    if (hold_bready)
      return;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      latency++;
      if (cfg_reset_hit()) begin
        dropped = 1'b1;
        break;
      end
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI write to 0x%04x never answered", address));
    end while (!axi_bvalid);
    resp = axi_bresp;
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                          output int latency, output logic dropped);
    int waited;
    dropped = 1'b0;
    resp = 2'bxx;
    data = 'x;
    latency = 0;
    @(posedge cfg_clk);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      if (cfg_reset_hit()) begin
        dropped = 1'b1;
        break;
      end
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%04x never taken", address));
    end while (!axi_arready);
    axi_arvalid <= 1'b0;
    axi_araddr <= 16'($urandom);
    if (dropped) begin
      axi_rready <= 1'b0;
      return;
    end
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
      latency++;
      if (cfg_reset_hit()) begin
        dropped = 1'b1;
        break;
      end
      if (waited > AXI_TIMEOUT)
        fail($sformatf("AXI read of 0x%04x never answered", address));
    end while (!axi_rvalid);
    data = axi_rdata;
    resp = axi_rresp;
    axi_rready <= 1'b0;
  endtask

  task automatic check_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strb,
                             input logic [1:0] expect_resp, input int max_latency);
    logic [1:0] resp;
    int latency;
    logic dropped;
    axi_write(address, data, strb, resp, latency, dropped);
    if (dropped)
      fail($sformatf("AXI write to 0x%04x dropped", address));
    if (resp !== expect_resp)
      fail($sformatf("AXI write to 0x%04x answered %b, expected %b", address, resp, expect_resp));
    if (max_latency != 0 && latency > max_latency)
      fail($sformatf("AXI write to 0x%04x answered after %0d cfg cycles, limit %0d", address, latency,
                     max_latency));
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expect_data,
                            input logic [31:0] mask, input logic [1:0] expect_resp, input int max_latency);
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    logic dropped;
    axi_read(address, data, resp, latency, dropped);
    if (dropped)
      fail($sformatf("AXI read of 0x%04x dropped", address));
    if (resp !== expect_resp)
      fail($sformatf("AXI read of 0x%04x answered %b, expected %b", address, resp, expect_resp));
    if ((data & mask) !== (expect_data & mask))
      fail($sformatf("AXI read of 0x%04x returned %08x, expected %08x under mask %08x", address, data,
                     expect_data, mask));
    if (max_latency != 0 && latency > max_latency)
      fail($sformatf("AXI read of 0x%04x answered after %0d cfg cycles, limit %0d", address, latency,
                     max_latency));
  endtask

  // background reads of ID during resets: each is answered with ID, answered SLVERR with zero data
  // across a core reset, or dropped by a cfg reset
  logic background_on = 1'b0;
  logic background_idle = 1'b1;
  longint background_reads = 0;

  always begin : axi_background
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    logic dropped;
    wait (background_on);
    background_idle = 1'b0;
    while (background_on) begin
      axi_read(ADDR_ID, data, resp, latency, dropped);
      if (!dropped) begin
        background_reads++;
        if (!(resp === OKAY && data[31:8] === ID_UPPER[31:8]) && !(resp === SLVERR && data === 32'h0))
          fail($sformatf("background ID read returned %08x with response %b", data, resp));
      end
      repeat ($urandom % 4) @(posedge cfg_clk);
    end
    background_idle = 1'b1;
  end

  // ---------------------------------------------------------------------------------------------
  // resets

  // each pulse releases its reset just after an edge R0 of its clock, so R1 is the next edge
  task automatic pulse_core(input int cycles, input int skip, input logic offer_axi = 1'b0);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (cycles) @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_rise_edge = core_cycle + 2;
    record_skip = skip;
    if (offer_axi) begin
      // sampled at the first cfg_clk edge after the release
      axi_araddr <= ADDR_ID;
      axi_arvalid <= 1'b1;
      axi_rready <= 1'b1;
      first_axi_edge = cfg_clk ? cfg_cycle + 2 : cfg_cycle + 1;
    end
  endtask

  task automatic pulse_cfg(input int cycles, input logic offer_axi = 1'b0);
    @(posedge cfg_clk);
    cfg_rst_n <= 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    cfg_rst_n <= 1'b1;
    cfg_rise_edge = cfg_cycle + 2;
    if (offer_axi) begin
      axi_araddr <= ADDR_ID;
      axi_arvalid <= 1'b1;
      axi_rready <= 1'b1;
      first_axi_edge = cfg_rise_edge;
    end
  endtask

  task automatic pulse_fab(input int cycles);
    @(posedge fab_clk);
    fab_rst_n <= 1'b0;
    repeat (cycles) @(posedge fab_clk);
    fab_rst_n <= 1'b1;
    fab_rise_edge = fab_cycle + 2;
  endtask

  // asserts the resets together, aligned to a cfg_clk edge, each for its own minimum unless a
  // longer length in core cycles is given
  task automatic apply_resets(input int domains, input int skip, input int length,
                             input logic offer_axi = 1'b0);
    @(posedge cfg_clk);
    fork
      if (domains & CORE)
        pulse_core(length > CORE_RESET_CYCLES ? length : CORE_RESET_CYCLES, skip,
                   offer_axi && !(domains & CFG));
      if (domains & CFG)
        pulse_cfg(length > 2 * CFG_RESET_CYCLES ? (length + 1) / 2 : CFG_RESET_CYCLES, offer_axi);
      if (domains & FAB)
        pulse_fab(FAB_RESET_CYCLES + length);
    join
  endtask

  // one reset with its first-cycle accesses: a stat beat at R4, an AXI read of ID sampled at the
  // first cfg_clk edge after the window, a pass-through word sampled at R4
  longint first_axi_edge = 0;

  task automatic reset_op(input int domains, input int skip, input int first, input int length);
    int waited;

    if ((domains & CORE) && !(first & FIRST_STAT) && !stream_idle())
      fail("core reset requested while the stream driver is busy");
    if (first & FIRST_PT) begin
      pt_mode = 0;
      pt_release = 64'h7fffffffffffffff;
      pt_single_pending = 1'b1;
    end

    apply_resets(domains, skip, length, (first & FIRST_AXI) != 0);

    // the stream driver puts the next queued packet on the bus at R3, so it is sampled at R4
    if (first & FIRST_STAT) begin
      stat_first_deadline = core_rise_edge + 5;
      stat_first_pending = 1'b1;
      stream_release = core_rise_edge + 2;
    end
    if (first & FIRST_PT)
      pt_release = fab_rise_edge + 2;
    if (first & FIRST_AXI) begin
      waited = 0;
      do begin
        @(posedge cfg_clk);
        if (++waited > 64)
          fail("AXI read offered in the first cycle after a reset never taken");
      end while (!axi_arready);
      if (cfg_cycle + 1 > first_axi_edge + 5)
        fail($sformatf("AXI read offered in the first cycle after a reset taken %0d cycles later",
                       cfg_cycle + 1 - first_axi_edge));
      axi_arvalid <= 1'b0;
      do @(posedge cfg_clk); while (!axi_rvalid);
      if (axi_rresp !== OKAY || axi_rdata[31:8] !== ID_UPPER[31:8])
        fail($sformatf("first AXI read after a reset returned %08x, response %b", axi_rdata, axi_rresp));
      axi_rready <= 1'b0;
    end
    repeat (8) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------------------------
  // procedures

  task automatic proc_id();
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    logic dropped;
    axi_read(ADDR_ID, data, resp, latency, dropped);
    if (resp !== OKAY || data[31:8] !== ID_UPPER[31:8] || !(data[7:0] == 8 || data[7:0] == 12))
      fail($sformatf("ID reads %08x, response %b", data, resp));
    lanes = data[7:0];
    $display("ID %08x, LANES %0d, register read in %0d cfg cycles", data, lanes, latency);
  endtask

  // a write and a read of the same register offered in one cycle: the write goes first
  task automatic proc_write_read_same_cycle(input logic [15:0] address, input logic [31:0] data);
    longint write_taken;
    longint read_taken;
    logic [31:0] read_data;
    write_taken = 0;
    read_taken = 0;
    @(posedge cfg_clk);
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    for (int i = 0; i < AXI_TIMEOUT && (write_taken == 0 || read_taken == 0 || axi_bready || axi_rready); i++) begin
      @(posedge cfg_clk);
      if (axi_awvalid && axi_awready) begin
        write_taken = cfg_cycle + 1;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
      end
      if (axi_arvalid && axi_arready) begin
        read_taken = cfg_cycle + 1;
        axi_arvalid <= 1'b0;
      end
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp !== OKAY)
          fail("write of a same-cycle pair answered SLVERR");
        axi_bready <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        read_data = axi_rdata;
        axi_rready <= 1'b0;
      end
    end
    if (write_taken == 0 || read_taken == 0 || !(write_taken < read_taken))
      fail($sformatf("write and read offered together: write taken at %0d, read at %0d", write_taken,
                     read_taken));
    if (read_data !== data)
      fail($sformatf("read after a same-cycle write returned %08x, expected %08x", read_data, data));
  endtask

  // a write whose response waits with BREADY low across a core reset alone
  task automatic proc_bvalid_over_core_reset(input logic [15:0] address, input logic [31:0] data,
                                             input int skip);
    logic [1:0] resp;
    int latency;
    logic dropped;
    int waited;
    axi_write(address, data, 4'hF, resp, latency, dropped, 1'b1);
    waited = 0;
    while (!axi_bvalid) begin
      @(posedge cfg_clk);
      if (++waited > AXI_TIMEOUT)
        fail("write response never presented");
    end
    pulse_core(CORE_RESET_CYCLES, skip);
    repeat (4) @(posedge cfg_clk);
    if (axi_bvalid !== 1'b1 || axi_bresp !== OKAY)
      fail("write response presented before a core reset did not stay until taken");
    axi_bready <= 1'b1;
    @(posedge cfg_clk);
    axi_bready <= 1'b0;
    repeat (8) @(posedge core_clk);
  endtask

  // an access held by a running gather, then a core reset alone: it must be answered SLVERR
  task automatic proc_held_core_reset(input logic is_write, input logic [15:0] address,
                                      input logic [31:0] data, input int skip);
    int waited;
    logic answered;
    logic [1:0] resp;
    logic [31:0] read_data;
    @(posedge cfg_clk);
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    if (is_write) begin
      axi_awaddr <= address;
      axi_wdata <= data;
      axi_wstrb <= 4'hF;
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
    end else begin
      axi_araddr <= address;
      axi_arvalid <= 1'b1;
    end
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > AXI_TIMEOUT)
        fail("access during a gather never taken");
    end while (!(is_write ? axi_awready : axi_arready));
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    repeat (16) begin
      @(posedge cfg_clk);
      if (axi_bvalid || axi_rvalid)
        fail("access to a set SRAM answered while the gather should hold it");
    end
    pulse_core(CORE_RESET_CYCLES, skip);
    answered = 1'b0;
    waited = 0;
    while (!answered) begin
      @(posedge cfg_clk);
      if (is_write ? axi_bvalid : axi_rvalid) begin
        answered = 1'b1;
        resp = is_write ? axi_bresp : axi_rresp;
        read_data = axi_rdata;
      end
      if (++waited > 64)
        fail("held access not answered after a core reset");
    end
    if (resp !== SLVERR || (!is_write && read_data !== 32'h0))
      fail($sformatf("held access across a core reset answered %b with data %08x, expected SLVERR and 0",
                     resp, read_data));
    axi_bready <= is_write;
    axi_rready <= !is_write;
    @(posedge cfg_clk);
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    repeat (8) @(posedge core_clk);
  endtask

  // a window read held by a gather, and a register write offered behind it: the write may be
  // taken only after the read has been answered
  task automatic proc_held_pair(input logic [15:0] window_address, input logic [31:0] window_data);
    longint read_answered;
    longint write_taken;
    int waited;
    read_answered = 0;
    write_taken = 0;
    @(posedge cfg_clk);
    axi_araddr <= window_address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    do @(posedge cfg_clk); while (!axi_arready);
    axi_arvalid <= 1'b0;
    axi_awaddr <= 16'h0008;
    axi_wdata <= 32'h0;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    waited = 0;
    while (read_answered == 0 || write_taken == 0 || axi_bready) begin
      @(posedge cfg_clk);
      if (axi_rvalid && axi_rready) begin
        read_answered = cfg_cycle + 1;
        if (axi_rresp !== OKAY || axi_rdata !== window_data)
          fail($sformatf("held window read returned %08x (%b), expected %08x", axi_rdata, axi_rresp,
                         window_data));
        axi_rready <= 1'b0;
      end
      if (axi_awvalid && axi_awready) begin
        write_taken = cfg_cycle + 1;
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
      end
      if (axi_bvalid && axi_bready) begin
        if (axi_bresp !== OKAY)
          fail("register write behind a held access answered SLVERR");
        axi_bready <= 1'b0;
      end
      if (++waited > 3 * AXI_TIMEOUT)
        fail("held access pair did not finish");
    end
    if (write_taken <= read_answered)
      fail("register write taken while a held window read was unanswered");
  endtask

  // a window write held by a running gather, then a cfg reset alone: the core still performs the
  // write once the gather ends, and a read offered in the first cycle after the reset is taken
  // within the window and answered only after that write, with its data
  task automatic proc_held_cfg_reset(input logic [15:0] address, input logic [31:0] data,
                                     input logic [31:0] expect_data);
    int waited;
    @(posedge cfg_clk);
    axi_bready <= 1'b0;
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > AXI_TIMEOUT)
        fail("window write during a gather never taken");
    end while (!axi_awready);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    repeat (16) begin
      @(posedge cfg_clk);
      if (axi_bvalid)
        fail("window write answered while the gather should hold it");
    end

    pulse_cfg(CFG_RESET_CYCLES);
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > 64)
        fail("read offered in the first cycle after a cfg reset never taken");
    end while (!axi_arready);
    if (cfg_cycle + 1 > cfg_rise_edge + 5)
      fail($sformatf("read offered in the first cycle after a cfg reset taken %0d cycles after R1",
                     cfg_cycle + 1 - cfg_rise_edge));
    axi_arvalid <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > AXI_TIMEOUT)
        fail("read behind a write dropped by a cfg reset never answered");
    end while (!axi_rvalid);
    if (axi_rresp !== OKAY || axi_rdata !== expect_data)
      fail($sformatf("read behind a dropped window write returned %08x (%b), expected %08x", axi_rdata,
                     axi_rresp, expect_data));
    axi_rready <= 1'b0;
    repeat (8) @(posedge core_clk);
  endtask

  // a write, then a read, with a reset at every core cycle of the transfer; RATE[23] is the target
  int sweep_index = 23;

  task automatic sweep_one(input int domains, input int offset, input logic is_write,
                           inout logic [31:0] value);
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    logic dropped;
    logic [31:0] next;
    logic [15:0] address;
    address = ADDR_RATE + 16'(4 * sweep_index);
    next = $urandom;
    fork
      begin
        if (is_write)
          axi_write(address, next, 4'hF, resp, latency, dropped);
        else
          axi_read(address, data, resp, latency, dropped);
        if (!dropped && !(resp === OKAY || (resp === SLVERR && (domains & CORE))))
          fail($sformatf("access across a reset answered %b", resp));
        if (!dropped && !is_write && resp === SLVERR && data !== 0)
          fail("read answered SLVERR across a core reset returned nonzero data");
        if (!dropped && !is_write && resp === OKAY && data !== value && !((domains & CORE) && data === 0))
          fail($sformatf("read across a reset returned %08x, expected %08x", data, value));
      end
      begin
        @(posedge cfg_clk);
        repeat (offset) @(posedge core_clk);
        apply_resets(domains, record_skip, 0);
      end
    join
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    axi_bready <= 1'b0;
    axi_rready <= 1'b0;
    repeat (12) @(posedge cfg_clk);

    // a write cut by a cfg reset may or may not have reached the core; a core reset clears the
    // register unless the write was taken after it
    axi_read(address, data, resp, latency, dropped);
    if (dropped || resp !== OKAY)
      fail("register read after a reset sweep step failed");
    if (domains & CORE) begin
      if (!(data === 0 || (is_write && data === next && !dropped && resp === OKAY)))
        fail($sformatf("RATE[%0d] is %08x after a core reset, expected 0 or %08x", sweep_index, data, next));
    end else if (is_write) begin
      if (data !== value && data !== next)
        fail($sformatf("RATE[%0d] is %08x after a write cut by a cfg reset, expected %08x or %08x",
                       sweep_index, data, value, next));
    end else if (data !== value) begin
      fail($sformatf("RATE[%0d] is %08x after a read cut by a cfg reset, expected %08x", sweep_index,
                     data, value));
    end
    value = data;
  endtask

  task automatic proc_reset_sweep(input int kinds);
    logic [31:0] value;
    logic [1:0] resp;
    int latency;
    logic dropped;
    int span;
    int kind_list [3];
    kind_list[0] = CORE;
    kind_list[1] = CFG;
    kind_list[2] = CORE | CFG | FAB;
    value = 32'h5A5A_0001;
    axi_write(ADDR_RATE + 16'(4 * sweep_index), value, 4'hF, resp, latency, dropped);
    // a whole write in core cycles, with margin on both sides
    span = 2 * (latency + 4) + 4;
    $display("reset sweep over %0d core cycles of a transfer", span);
    for (int k = 0; k < 3; k++) begin
      if (!(kinds & (1 << k)))
        continue;
      for (int offset = 0; offset < span; offset++) begin
        sweep_one(kind_list[k], offset, 1'b1, value);
        sweep_one(kind_list[k], offset, 1'b0, value);
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // watchdog

  always @(posedge core_clk) begin : watchdog
    if (budget_cycles != 0 && core_cycle > budget_cycles)
      fail($sformatf("watchdog: run exceeded %0d core cycles", budget_cycles));
  end

  // ---------------------------------------------------------------------------------------------
  // start: every run applies all three resets together from its first cycle; the random-start
  // option first resets each domain alone while the others keep their random state

  task automatic start(input int option);
    if (option & 1) begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      repeat (4) @(posedge core_clk);
      pulse_fab(FAB_RESET_CYCLES);
      repeat (12) @(posedge fab_clk);
      pulse_core(CORE_RESET_CYCLES, 0);
      repeat (12) @(posedge core_clk);
      pulse_cfg(CFG_RESET_CYCLES);
      repeat (12) @(posedge cfg_clk);
      repeat (4) @(posedge core_clk);
      apply_resets(CORE | CFG | FAB, 0, 0);
    end else begin
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          core_rst_n <= 1'b1;
          core_rise_edge = core_cycle + 2;
        end
        begin
          repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
          cfg_rst_n <= 1'b1;
          cfg_rise_edge = cfg_cycle + 2;
        end
        begin
          repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
          fab_rst_n <= 1'b1;
          fab_rise_edge = fab_cycle + 2;
        end
      join
    end
    repeat (8) @(posedge core_clk);
    checks_armed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------------------------
  // interpreter

  // an always process rather than initial, so that its nonblocking assignments stay nonblocking
  // in Verilator
  always begin : interpreter
    logic [127:0] op;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    int pc;
    int seed;
    int waited;
    longint figure;
    logic [31:0] data;
    logic [1:0] resp;
    int latency;
    logic dropped;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh({"tests/cases/", test_name, "/ops.hex"}, ops);
    $readmemh({"tests/cases/", test_name, "/packets.hex"}, beats);
    $readmemh({"tests/cases/", test_name, "/records.hex"}, expected);
    if (ops[0][127:120] !== OP_INFO)
      fail({"tests/cases/", test_name, "/ops.hex does not start with its run information"});
    budget_cycles = 1000 * longint'(ops[0][119:96]);
    total_records = ops[0][95:64];
    $display("run %s: %0d records expected, watchdog at %0d core cycles", test_name, total_records,
             budget_cycles);

    start(ops[0][63:32]);

    pc = 1;
    forever begin
      op = ops[pc];
      pc++;
      code = op[127:120];
      a = op[119:96];
      b = op[95:64];
      c = op[63:32];
      d = op[31:0];
      case (code)
        OP_END: break;
        OP_WRITE: check_write(a[15:0], b, a[19:16], c[1:0], d);
        OP_READ: check_read(a[15:0], b, c, d[1:0], d[31:16]);
        OP_POLL: begin
          waited = 0;
          do begin
            axi_read(a[15:0], data, resp, latency, dropped);
            if (++waited > d)
              fail($sformatf("0x%04x never read %08x under mask %08x (last %08x)", a[15:0], b, c, data));
          end while (resp !== OKAY || (data & c) !== (b & c));
        end
        OP_PACKET: begin
          if (queue_tail - queue_head >= QUEUE)
            fail("stream queue overflow");
          queue_slot[queue_tail % QUEUE] = a;
          queue_low[queue_tail % QUEUE] = b[17:0];
          queue_beats[queue_tail % QUEUE] = c;
          queue_tail++;
        end
        OP_WAIT_STREAM: begin
          while (!stream_idle()) @(posedge core_clk);
        end
        OP_WAIT_RECORDS: begin
          while (record_pointer < int'(a)) @(posedge core_clk);
        end
        OP_WAIT_CYCLES: repeat (a) @(posedge core_clk);
        OP_RESET: begin
          // a first-cycle beat comes from the packet that follows; it is queued behind the hold
          if (c & FIRST_STAT) begin
            if (ops[pc][127:120] !== OP_PACKET)
              fail("a reset with a first-cycle beat must be followed by its packet");
            if (!stream_idle())
              fail("core reset requested while the stream driver is busy");
            stream_release = 64'h7fffffffffffffff;
            queue_slot[queue_tail % QUEUE] = ops[pc][119:96];
            queue_low[queue_tail % QUEUE] = ops[pc][81:64];
            queue_beats[queue_tail % QUEUE] = ops[pc][63:32];
            queue_tail++;
            pc++;
          end
          reset_op(a, b, c, d);
        end
        OP_RESET_AT_BEAT: begin
          // the cut packet is the last one queued; wait until it has b beats taken
          while (!(packet_sequence == int'(a) && packet_taken >= int'(b) && packet_active))
            @(posedge core_clk);
          core_rst_n <= 1'b0;
          if (d & CFG)
            cfg_rst_n <= 1'b0;
          if (d & FAB)
            fab_rst_n <= 1'b0;
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          core_rst_n <= 1'b1;
          cfg_rst_n <= 1'b1;
          fab_rst_n <= 1'b1;
          record_skip = c;
          repeat (8) @(posedge core_clk);
        end
        OP_DEC_MODE: begin
          dec_mode = a;
          dec_param_a = b == 0 ? 1 : b;
          dec_param_b = c == 0 ? 1 : c;
        end
        OP_STAT_MODE: begin
          stat_mode = a;
          stat_percent = b;
        end
        OP_PT_MODE: begin
          pt_mode = a;
          pt_percent = b;
          if (a == 3) begin
            pt_release = fab_cycle + 2;
            pt_single_pending = 1'b1;
            pt_mode = 0;
          end
        end
        OP_PROC: begin
          if (a inside {PROC_BVALID_OVER_CORE_RESET, PROC_HELD_READ_CORE_RESET, PROC_HELD_WRITE_CORE_RESET}
              && !stream_idle())
            fail("core reset requested while the stream driver is busy");
          case (int'(a))
            PROC_ID: proc_id();
            PROC_WRITE_READ_SAME_CYCLE: proc_write_read_same_cycle(b[15:0], c);
            PROC_BVALID_OVER_CORE_RESET: proc_bvalid_over_core_reset(b[15:0], c, d);
            PROC_HELD_READ_CORE_RESET: proc_held_core_reset(1'b0, b[15:0], 32'h0, d);
            PROC_HELD_WRITE_CORE_RESET: proc_held_core_reset(1'b1, b[15:0], c, d);
            PROC_HELD_PAIR: proc_held_pair(b[15:0], c);
            PROC_RESET_SWEEP: proc_reset_sweep(b);
            PROC_HELD_CFG_RESET: proc_held_cfg_reset(b[15:0], c, d);
            default: fail($sformatf("unknown procedure %0d", a));
          endcase
        end
        OP_MARK: $display("case %0d at core cycle %0d", a, core_cycle);
        OP_FIGURE_BEGIN: figure_begin = core_cycle + 1;
        OP_FIGURE_END: begin
          while (record_pointer < int'(b)) @(posedge core_clk);
          figure = (last_record_cycle - figure_begin + longint'(a) / 2) / longint'(a);
          $display("FIGURE ctu_cycles %0d", figure);
          $display("record interval at the end of the run: %0d core cycles", record_interval);
        end
        OP_AXI_BACKGROUND: begin
          background_on = a[0];
          if (!a[0])
            while (!background_idle) @(posedge cfg_clk);
        end
        OP_INFO: ;
        default: fail($sformatf("unknown operation %02x at %0d", code, pc - 1));
      endcase
    end

    if (record_pointer != total_records)
      fail($sformatf("%0d of %0d records received", record_pointer, total_records));
    repeat (64) @(posedge core_clk);
    $display("%0d records, %0d AXI accesses (%0d in the background), %0d pass-through words, %0d core cycles",
             record_pointer, axi_handshakes, background_reads, pt_words, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
    wait (1'b0);
  end

endmodule
