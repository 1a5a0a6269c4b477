// Statistics ingest, which writes one CTU packet at a time into the free bank of the store.
//
// We register each beat at the port and write it one cycle later, the header into
// the bank's header register and data beat b into word b-1 of the bank. Only a
// packet whose stat_last falls on beat 232 makes its bank pending for the
// sequencer. Any other packet is dropped at its stat_last and leaves its bank free.

module alf_stat_ingest (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         stat_valid,
  output logic         stat_ready,
  input  logic [255:0] stat_data,
  input  logic         stat_last,

  output logic         store_write,
  output logic         store_write_bank,
  output logic [7:0]   store_write_addr,
  output logic [255:0] store_write_data,

  output logic [1:0]   bank_pending,
  input  logic         bank_take,
  input  logic         take_bank,
  input  logic         bank_release,
  input  logic         release_bank,

  output logic [31:0]  header_ctu_index,
  output logic [1:0]   header_first,
  output logic [1:0]   header_last,
  output logic [215:0] header_exponent,

  output logic         error_length
);

  localparam int PACKET_BEATS = 232;

  logic       ready;
  logic       accept;
  logic [7:0] beat_count;
  logic       write_bank;
  logic [1:0] bank_full;
  logic       good_end;
  logic       bad_end;

  assign accept   = stat_valid & ready;
  assign good_end = accept & stat_last & (beat_count == 8'(PACKET_BEATS - 1));
  assign bad_end  = accept & stat_last & (beat_count != 8'(PACKET_BEATS - 1));

  // Next state of the beat count and the banks
  logic [7:0] beat_count_next;
  logic       write_bank_next;
  logic [1:0] bank_full_next;
  logic [1:0] bank_pending_next;

  always_comb begin
    beat_count_next = beat_count;
    if (accept && stat_last) begin
      beat_count_next = '0;
    end else if (accept && beat_count != 8'(PACKET_BEATS)) begin
      beat_count_next = beat_count + 8'd1;
    end

    write_bank_next = write_bank ^ good_end;

    for (int b = 0; b < 2; b++) begin
      bank_full_next[b]    = bank_full[b];
      bank_pending_next[b] = bank_pending[b];
      if (good_end && write_bank == 1'(b)) begin
        bank_full_next[b]    = 1'b1;
        bank_pending_next[b] = 1'b1;
      end else begin
        if (bank_release && release_bank == 1'(b)) begin
          bank_full_next[b] = 1'b0;
        end
        if (bank_take && take_bank == 1'(b)) begin
          bank_pending_next[b] = 1'b0;
        end
      end
    end
  end

  // Ready while a packet is open or the bank for the next one is free
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready        <= 1'b0;
      beat_count   <= '0;
      write_bank   <= 1'b0;
      bank_full    <= '0;
      bank_pending <= '0;
      error_length <= 1'b0;
    end else begin
      ready        <= (beat_count_next != 8'd0) | ~bank_full_next[write_bank_next];
      beat_count   <= beat_count_next;
      write_bank   <= write_bank_next;
      bank_full    <= bank_full_next;
      bank_pending <= bank_pending_next;
      error_length <= bad_end;
    end
  end

  assign stat_ready = ready;

  // Beat register
  logic         beat_clk;
  logic         beat_valid;
  logic         beat_header;
  logic         beat_data_word;
  logic         beat_bank;
  logic [7:0]   beat_word;
  logic [239:0] beat_data;

  alf_clock_gate u_beat_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (core_reset) begin
      beat_header    <= 1'b0;
      beat_data_word <= 1'b0;
      beat_bank      <= 1'b0;
      beat_word      <= '0;
      beat_data      <= '0;
    end else begin
      beat_header    <= beat_count == 8'd0;
      beat_data_word <= beat_count != 8'd0 && beat_count < 8'(PACKET_BEATS);
      beat_bank      <= write_bank;
      beat_word      <= beat_count - 8'd1;
      beat_data      <= stat_data[239:0];
    end
  end

  // Store write
  assign store_write      = beat_valid & beat_data_word;
  assign store_write_bank = beat_bank;
  assign store_write_addr = beat_word;
  assign store_write_data = {16'h0000, beat_data};

  // Header registers, one per bank
  for (genvar b = 0; b < 2; b++) begin : g_header
    logic header_clk;

    alf_clock_gate u_header_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (beat_valid & beat_header & (beat_bank == 1'(b))),
      .scan_en   (scan_en),
      .gated_clk (header_clk)
    );

    logic [15:0]  ctu_index;
    logic         first;
    logic         last;
    logic [107:0] exponent;

    always_ff @(posedge header_clk) begin
      if (core_reset) begin
        ctu_index <= '0;
        first     <= 1'b0;
        last      <= 1'b0;
        exponent  <= '0;
      end else begin
        ctu_index <= beat_data[15:0];
        first     <= beat_data[16];
        last      <= beat_data[17];
        exponent  <= beat_data[139:32];
      end
    end

    assign header_ctu_index[16 * b +: 16]  = ctu_index;
    assign header_first[b]                 = first;
    assign header_last[b]                  = last;
    assign header_exponent[108 * b +: 108] = exponent;
  end

endmodule
