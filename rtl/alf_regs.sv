// Configuration registers and memory windows on core_clk
//
// Each access from the AXI4-Lite slave is decoded, then either answered
// from a register or carried out on a set-store SRAM, where a write is a
// read-modify-write of the whole row. The block also keeps the commit latch,
// the new-set window, the set ring and the active picture configuration,
// and starts the gather once a picture's first CTU has been requested and
// its commit is latched.
module alf_regs #(
  parameter int LANES = 12
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         req_busy,
  output logic         rsp_valid,
  output logic         rsp_error,
  output logic [31:0]  rsp_rdata,

  input  logic         picture_update,
  input  logic         gather_request,
  input  logic         picture_open,
  input  logic         error_length,
  input  logic         error_repair,
  input  logic         error_forced,
  output logic [23:0]  luma_valid,
  output logic [7:0]   chroma_valid,
  output logic [767:0] rate_terms,

  output logic         gather_start,
  output logic [2:0]   gather_slot,
  input  logic         gather_done,

  output logic         window_luma_ce,
  output logic         window_chroma_ce,
  output logic         window_fixed_ce,
  output logic         window_class_map_ce,
  output logic         window_we,
  output logic [7:0]   window_addr,
  output logic [127:0] window_wdata,
  input  logic [127:0] luma_rdata,
  input  logic [63:0]  chroma_rdata,
  input  logic [63:0]  fixed_rdata,
  input  logic [63:0]  class_map_rdata
);

  localparam logic [15:0] IdMark = 16'hA1F0;
  localparam logic [7:0]  IdVersion = 8'h01;
  localparam logic [7:0]  IdLanes = 8'(LANES);

  typedef enum logic [2:0] {
    StateIdle,
    StateDecode,
    StateExecute,
    StateMemoryRead,
    StateMemoryWait,
    StateMemoryData,
    StateAnswer
  } state_t;

  state_t state;

  // Access capture
  logic        access_take;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_clk;

  assign access_take = (state == StateIdle) & req_valid;

  alf_clock_gate u_access_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (access_take),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (core_reset) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      access_wstrb <= '0;
    end else begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
      access_wstrb <= req_wstrb;
    end
  end

  // Address decode
  logic [13:0] word_addr;
  logic        decode_id;
  logic        decode_status;
  logic        decode_error;
  logic        decode_commit;
  logic        decode_rate;
  logic        decode_fixed;
  logic        decode_class_map;
  logic        decode_luma_sets;
  logic        decode_chroma_sets;
  logic        decode_new_luma;
  logic        decode_new_chroma;
  logic [4:0]  decode_rate_offset;

  assign word_addr = access_addr;
  assign decode_id = word_addr == 14'h0000;
  assign decode_status = word_addr == 14'h0001;
  assign decode_error = word_addr == 14'h0002;
  assign decode_commit = word_addr == 14'h0003;
  assign decode_rate = (word_addr >= 14'h0010) & (word_addr < 14'h0028);
  assign decode_rate_offset = word_addr[4:0] - 5'h10;
  assign decode_fixed = access_addr[15:10] == 6'b000100;
  assign decode_class_map = access_addr[15:10] == 6'b001000;
  assign decode_luma_sets = access_addr[15:12] == 4'b0100;
  assign decode_chroma_sets = access_addr[15:10] == 6'b010100;
  assign decode_new_luma = (access_addr[15:9] == 7'b0110000) & (access_addr[8:4] < 5'd25);
  assign decode_new_chroma = access_addr[15:4] == 12'h620;

  logic       kind_id;
  logic       kind_status;
  logic       kind_error;
  logic       kind_commit;
  logic       kind_rate;
  logic       kind_fixed;
  logic       kind_class_map;
  logic       kind_luma_sets;
  logic       kind_chroma_sets;
  logic       kind_new_luma;
  logic       kind_new_chroma;
  logic [4:0] rate_index;
  logic [7:0] window_row;
  logic [1:0] window_word;
  logic       decode_clk;

  alf_clock_gate u_decode_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (state == StateDecode),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (core_reset) begin
      kind_id <= 1'b0;
      kind_status <= 1'b0;
      kind_error <= 1'b0;
      kind_commit <= 1'b0;
      kind_rate <= 1'b0;
      kind_fixed <= 1'b0;
      kind_class_map <= 1'b0;
      kind_luma_sets <= 1'b0;
      kind_chroma_sets <= 1'b0;
      kind_new_luma <= 1'b0;
      kind_new_chroma <= 1'b0;
      rate_index <= '0;
      window_row <= '0;
      window_word <= '0;
    end else begin
      kind_id <= decode_id;
      kind_status <= decode_status;
      kind_error <= decode_error;
      kind_commit <= decode_commit;
      kind_rate <= decode_rate;
      kind_fixed <= decode_fixed;
      kind_class_map <= decode_class_map;
      kind_luma_sets <= decode_luma_sets;
      kind_chroma_sets <= decode_chroma_sets;
      kind_new_luma <= decode_new_luma;
      kind_new_chroma <= decode_new_chroma;
      rate_index <= decode_rate_offset;
      if (decode_luma_sets)
        window_row <= access_addr[11:4];
      else if (decode_new_luma)
        window_row <= {3'b000, access_addr[8:4]};
      else if (decode_new_chroma)
        window_row <= {7'd0, access_addr[3]};
      else
        window_row <= {1'b0, access_addr[9:3]};
      if (decode_luma_sets | decode_new_luma)
        window_word <= access_addr[3:2];
      else
        window_word <= {1'b0, access_addr[2]};
    end
  end

  // Access classes
  logic kind_new;
  logic kind_window;
  logic kind_mapped;
  logic kind_read_only;
  logic window_open;
  logic window_denied;
  logic commit_denied;
  logic access_reject;
  logic gather_running;
  logic gather_ready;
  logic window_hold;
  logic window_issue;
  logic register_access;

  assign kind_new = kind_new_luma | kind_new_chroma;
  assign kind_window = kind_fixed | kind_class_map | kind_luma_sets | kind_chroma_sets | kind_new;
  assign kind_mapped = kind_window | kind_id | kind_status | kind_error | kind_commit | kind_rate;
  assign kind_read_only = kind_id | kind_status | kind_luma_sets | kind_chroma_sets;
  assign window_denied = access_write & kind_new & ~window_open;
  assign commit_denied = access_write & kind_commit & ~window_open;
  assign access_reject = ~kind_mapped | (access_write & kind_read_only) | window_denied | commit_denied;

  // A window access waits in StateExecute while the gather owns the set
  // SRAMs, and a gather due to start takes them before a waiting access.
  assign window_hold = gather_running | gather_ready;
  assign window_issue = (state == StateExecute) & kind_window & ~access_reject & ~window_hold;
  assign register_access = (state == StateExecute) & ~(kind_window & ~access_reject);

  // Ring and commit state
  logic [2:0] ring_slot;
  logic [2:0] stored_count;
  logic       ring_advance_pending;
  logic [2:0] target_slot;
  logic       commit_latched;
  logic       commit_new_set;
  logic       commit_accept;
  logic       commit_reject;
  logic       gather_waiting;

  assign target_slot = ring_slot + {2'b00, ring_advance_pending};
  assign commit_accept = register_access & access_write & kind_commit & window_open;
  assign commit_reject = register_access & commit_denied;

  // The gather starts once its picture's first CTU has been requested and a
  // commit is latched, but never while a window access has an SRAM cycle in
  // flight.
  assign gather_ready = gather_waiting & commit_latched & ~gather_running & (state != StateMemoryRead) & (state != StateMemoryWait) & (state != StateMemoryData);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      gather_waiting <= 1'b0;
      gather_running <= 1'b0;
      gather_start <= 1'b0;
      commit_latched <= 1'b0;
      window_open <= 1'b1;
      ring_advance_pending <= 1'b0;
    end else begin
      gather_start <= gather_ready;

      if (gather_request)
        gather_waiting <= 1'b1;
      else if (gather_ready)
        gather_waiting <= 1'b0;

      if (gather_ready)
        gather_running <= 1'b1;
      else if (gather_done)
        gather_running <= 1'b0;

      if (gather_ready)
        commit_latched <= 1'b0;
      else if (commit_accept)
        commit_latched <= 1'b1;

      if (commit_accept)
        window_open <= 1'b0;
      else if (gather_done)
        window_open <= 1'b1;

      if (gather_ready)
        ring_advance_pending <= commit_new_set;
      else if (picture_update)
        ring_advance_pending <= 1'b0;
    end
  end

  // Set ring
  logic ring_clk;

  alf_clock_gate u_ring_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (picture_update & ring_advance_pending),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (core_reset) begin
      ring_slot <= '0;
      stored_count <= '0;
    end else begin
      ring_slot <= ring_slot + 3'd1;
      if (stored_count != 3'd7)
        stored_count <= stored_count + 3'd1;
    end
  end

  assign gather_slot = ring_slot;

  // Programmed rate terms
  logic [31:0] rate_program [24];
  logic        rate_write;

  assign rate_write = register_access & access_write & kind_rate;

  for (genvar n = 0; n < 24; n++) begin : g_rate_program
    logic        rate_clk;
    logic [31:0] rate_value;

    alf_clock_gate u_rate_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (rate_write & (rate_index == 5'(n))),
      .scan_en   (scan_en),
      .gated_clk (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
      if (core_reset) begin
        rate_value <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (access_wstrb[b])
            rate_value[8 * b +: 8] <= access_wdata[8 * b +: 8];
        end
      end
    end

    assign rate_program[n] = rate_value;
  end

  // Commit latch
  logic [767:0] rate_latched;
  logic         commit_clk;

  alf_clock_gate u_commit_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (commit_accept),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  // COMMIT counts bit 0 only when its byte strobe is set.
  always_ff @(posedge commit_clk) begin
    if (core_reset) begin
      rate_latched <= '0;
      commit_new_set <= 1'b0;
    end else begin
      for (int n = 0; n < 24; n++) begin
        rate_latched[32 * n +: 32] <= rate_program[n];
      end
      commit_new_set <= access_wstrb[0] & access_wdata[0];
    end
  end

  // Active picture configuration
  logic active_new_set;
  logic active_clk;

  alf_clock_gate u_active_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (gather_ready),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (core_reset) begin
      rate_terms <= '0;
      active_new_set <= 1'b0;
      luma_valid <= '0;
      chroma_valid <= '0;
    end else begin
      rate_terms <= rate_latched;
      active_new_set <= commit_new_set;
      luma_valid[15:0] <= 16'hFFFF;
      luma_valid[23] <= commit_new_set;
      chroma_valid[7] <= commit_new_set;
      for (int a = 0; a < 7; a++) begin
        luma_valid[16 + a] <= stored_count > 3'(a);
        chroma_valid[a] <= stored_count > 3'(a);
      end
    end
  end

  // Error flags
  logic [4:0] error_flags;
  logic [4:0] error_set;
  logic [4:0] error_clear;

  assign error_set[0] = error_length;
  assign error_set[1] = error_repair;
  assign error_set[2] = error_forced;
  assign error_set[3] = register_access & window_denied;
  assign error_set[4] = commit_reject;
  assign error_clear = (register_access & access_write & kind_error & access_wstrb[0]) ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      error_flags <= '0;
    else
      error_flags <= (error_flags & ~error_clear) | error_set;
  end

  // Register read data
  logic [31:0] register_rdata;
  logic [31:0] status_word;

  assign status_word = {20'd0, active_new_set, stored_count, 1'b0, ring_slot, gather_running, picture_open, commit_latched, window_open};

  always_comb begin
    register_rdata = '0;
    if (kind_id)
      register_rdata = {IdMark, IdVersion, IdLanes};
    if (kind_status)
      register_rdata = status_word;
    if (kind_error)
      register_rdata = {27'd0, error_flags};
    for (int n = 0; n < 24; n++) begin
      if (kind_rate & (rate_index == 5'(n)))
        register_rdata = rate_program[n];
    end
  end

  // Window row read-modify-write
  logic [127:0] window_row_data;
  logic [127:0] window_merged;
  logic [31:0]  window_read_word;
  logic         window_luma;

  assign window_luma = kind_luma_sets | kind_new_luma;

  always_comb begin
    window_row_data = {64'd0, class_map_rdata};
    if (window_luma)
      window_row_data = luma_rdata;
    else if (kind_chroma_sets | kind_new_chroma)
      window_row_data = {64'd0, chroma_rdata};
    else if (kind_fixed)
      window_row_data = {64'd0, fixed_rdata};
  end

  assign window_read_word = window_row_data[32 * window_word +: 32];

  // Byte positions are constant in both loops: a part-select written at a
  // signal-dependent offset was simulated wrongly after the mutation flow's netlist
  // rewrite, with every byte but the lowest dropped.
  always_comb begin
    window_merged = window_row_data;
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (window_word == 2'(w) && access_wstrb[b])
          window_merged[32 * w + 8 * b +: 8] = access_wdata[8 * b +: 8];
      end
    end
  end

  logic window_clk;
  logic merge_clk;

  alf_clock_gate u_window_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (window_issue),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (core_reset)
      window_addr <= '0;
    else if (kind_new_luma)
      window_addr <= {target_slot, window_row[4:0]};
    else if (kind_new_chroma)
      window_addr <= {4'd0, target_slot, window_row[0]};
    else
      window_addr <= window_row;
  end

  alf_clock_gate u_merge_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    ((state == StateMemoryData) & access_write),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (core_reset)
      window_wdata <= '0;
    else
      window_wdata <= window_merged;
  end

  // SRAM strobes: one read cycle at issue, one write cycle after the merge
  logic window_strobe;

  assign window_strobe = window_issue | ((state == StateMemoryData) & access_write);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      window_luma_ce <= 1'b0;
      window_chroma_ce <= 1'b0;
      window_fixed_ce <= 1'b0;
      window_class_map_ce <= 1'b0;
      window_we <= 1'b0;
    end else begin
      window_luma_ce <= window_strobe & window_luma;
      window_chroma_ce <= window_strobe & (kind_chroma_sets | kind_new_chroma);
      window_fixed_ce <= window_strobe & kind_fixed;
      window_class_map_ce <= window_strobe & kind_class_map;
      window_we <= (state == StateMemoryData) & access_write;
    end
  end

  // Access sequence and response
  logic response_load;
  logic response_clk;

  assign response_load = register_access | (state == StateMemoryData);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= StateIdle;
      req_busy <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (req_valid) begin
            state <= StateDecode;
            req_busy <= 1'b1;
          end
        end
        StateDecode: begin
          state <= StateExecute;
        end
        StateExecute: begin
          if (register_access) begin
            state <= StateAnswer;
            rsp_valid <= 1'b1;
          end else if (window_issue) begin
            state <= StateMemoryRead;
          end
        end
        StateMemoryRead: begin
          state <= StateMemoryWait;
        end
        StateMemoryWait: begin
          state <= StateMemoryData;
        end
        StateMemoryData: begin
          state <= StateAnswer;
          rsp_valid <= 1'b1;
        end
        StateAnswer: begin
          if (~req_valid) begin
            state <= StateIdle;
            req_busy <= 1'b0;
            rsp_valid <= 1'b0;
          end
        end
        default: begin
          state <= StateIdle;
        end
      endcase
    end
  end

  alf_clock_gate u_response_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (response_load),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (core_reset) begin
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else if (state == StateMemoryData) begin
      rsp_error <= 1'b0;
      rsp_rdata <= access_write ? 32'd0 : window_read_word;
    end else begin
      rsp_error <= access_reject;
      rsp_rdata <= (access_reject | access_write) ? 32'd0 : register_rdata;
    end
  end

endmodule
