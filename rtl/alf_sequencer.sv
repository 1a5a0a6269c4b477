// Term sequencer, which walks each CTU and feeds the lanes one term per cycle.
//
// We walk luma class, pass, row and term (13 terms and the cross term per row),
// wait LANES - 8 cycles and walk Cb and Cr in one pass of 7 rows of 8 cycles.
// Each cycle reads one statistics word and one candidate table row, and the term
// picked from the word reaches the lanes together with the row. Between CTUs we
// handle the picture boundaries (missed set update, gather request and wait) and
// start a CTU only when its record will have room in the output buffer.

module alf_sequencer #(
  parameter int LANES = 12
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // statistics banks
  input  logic [1:0]            bank_pending,
  output logic                  bank_take,
  output logic                  take_bank,
  output logic                  bank_release,
  output logic                  release_bank,
  input  logic [31:0]           header_ctu_index,
  input  logic [1:0]            header_first,
  input  logic [1:0]            header_last,
  input  logic [215:0]          header_exponent,

  // statistics store read, data one cycle after the request
  output logic                  stat_read,
  output logic                  stat_read_bank,
  output logic [7:0]            stat_read_addr,
  input  logic [239:0]          stat_word,

  // candidate table read
  output logic                  table_rd_en,
  output logic [8:0]            table_rd_addr,
  input  logic [191:0]          table_rd_data,

  // lanes, coefficient stage
  output logic                  lane_valid,
  output logic                  lane_first,
  output logic                  lane_cross,
  output logic [1:0]            lane_pass,
  output logic [191:0]          lane_row,

  // lanes, multiply stage, one copy per group of four lanes
  output logic [20*((LANES+3)/4)-1:0] lane_term,

  // row tag for the cost unit, with the cross term
  output logic                  tag_valid,
  output logic [1:0]            tag_component,
  output logic [3:0]            tag_exponent,
  output logic                  tag_first,
  output logic                  tag_final,

  // decision
  input  logic                  record_space,
  input  logic                  decision_idle,
  input  logic                  record_push,
  input  logic                  record_ended,
  output logic                  ctu_start,
  output logic [15:0]           ctu_index,
  output logic [15:0]           ctu_picture,
  output logic                  ctu_started,
  output logic                  ctu_ended,

  // configuration half
  output logic                  picture_update,
  output logic                  gather_request,
  input  logic                  gather_done,
  output logic                  error_repair,
  output logic                  error_forced,
  output logic                  picture_open
);

  localparam int PASSES      = (24 + LANES - 1) / LANES;
  localparam int TERM_GROUPS = (LANES + 3) / 4;
  localparam int GAP_CYCLES  = LANES - 8;

  localparam logic [1:0] LUMA = 2'd0;
  localparam logic [1:0] CB   = 2'd1;
  localparam logic [1:0] CR   = 2'd2;

  // Store words and table rows of the chroma components
  localparam logic [7:0] CB_WORD  = 8'd225;
  localparam logic [7:0] CR_WORD  = 8'd228;
  localparam logic [8:0] CB_TABLE = 9'd325;
  localparam logic [8:0] CR_TABLE = 9'd332;

  typedef enum logic [1:0] {
    StateIdle,
    StateRequest,
    StateGather,
    StateRun
  } state_t;

  // Walk state
  state_t     state;
  logic [1:0] component;
  logic [4:0] class_index;
  logic [1:0] pass;
  logic [3:0] row;
  logic [3:0] term;

  // CTU and picture state
  logic        read_bank;
  logic        bank;
  logic        picture_ending;
  logic [15:0] picture_index;

  logic luma;
  logic last_term;
  logic last_row;
  logic last_pass;
  logic last_class;
  logic in_gap;
  logic issue;
  logic ctu_done;

  // The running CTU came from the bank before read_bank
  assign bank       = ~read_bank;
  assign luma       = component == LUMA;
  assign last_term  = term == (luma ? 4'd13 : 4'd7);
  assign last_row   = row == (luma ? 4'd12 : 4'd6);
  assign last_pass  = pass == 2'(PASSES - 1);
  assign last_class = class_index == 5'd24;
  assign issue      = state == StateRun && !in_gap;
  assign ctu_done   = issue && component == CR && last_row && last_term;

  // Next CTU
  logic next_ready;
  logic next_needs_picture;
  logic continue_picture;
  logic begin_picture;

  assign next_ready         = bank_pending[read_bank] & record_space;
  assign next_needs_picture = header_first[read_bank] | ~picture_open | picture_ending;
  assign continue_picture   = next_ready & ~next_needs_picture & (state == StateIdle || ctu_done);
  assign begin_picture      = state == StateGather && gather_done;
  assign ctu_start          = continue_picture | begin_picture;

  assign bank_take   = ctu_start;
  assign take_bank   = read_bank;
  assign ctu_index   = header_ctu_index[16 * read_bank +: 16];
  assign ctu_picture = begin_picture ? picture_index + 16'd1 : picture_index;
  assign ctu_started = begin_picture;
  assign ctu_ended   = header_last[read_bank];

  // Picture control
  logic picture_start_ready;

  assign picture_start_ready = state == StateIdle && next_ready && next_needs_picture && decision_idle;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state          <= StateIdle;
      read_bank      <= 1'b0;
      picture_open   <= 1'b0;
      picture_ending <= 1'b0;
      picture_index  <= 16'hFFFF;
      picture_update <= 1'b0;
      gather_request <= 1'b0;
      error_repair   <= 1'b0;
      error_forced   <= 1'b0;
    end else begin
      picture_update <= 1'b0;
      gather_request <= 1'b0;
      error_repair   <= 1'b0;
      error_forced   <= 1'b0;

      // Set update once the record of the picture's last CTU is buffered
      if (record_push && record_ended) begin
        picture_update <= 1'b1;
        picture_open   <= 1'b0;
        picture_ending <= 1'b0;
      end

      case (state)
        StateIdle: begin
          if (picture_start_ready) begin
            if (picture_open) begin
              picture_update <= 1'b1;
              error_repair   <= 1'b1;
              picture_open   <= 1'b0;
              picture_ending <= 1'b0;
            end
            state <= StateRequest;
          end
        end
        StateRequest: begin
          gather_request <= 1'b1;
          state          <= StateGather;
        end
        StateGather: begin
          if (gather_done) begin
            picture_open  <= 1'b1;
            picture_index <= picture_index + 16'd1;
            error_forced  <= ~header_first[read_bank];
          end
        end
        default: begin
          if (ctu_done && !ctu_start) begin
            state <= StateIdle;
          end
        end
      endcase

      if (ctu_start) begin
        state     <= StateRun;
        read_bank <= ~read_bank;
        if (header_last[read_bank]) begin
          picture_ending <= 1'b1;
        end
      end
    end
  end

  // Wait between the last luma row and the first Cb row
  if (GAP_CYCLES > 0) begin : g_gap
    logic                              luma_done;
    logic                              gap_clk;
    logic [$clog2(GAP_CYCLES + 1)-1:0] gap_count;

    assign luma_done = issue && luma && last_pass && last_class && last_row && last_term;

    alf_clock_gate u_gap_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (luma_done | in_gap | ctu_start),
      .scan_en   (scan_en),
      .gated_clk (gap_clk)
    );

    always_ff @(posedge gap_clk) begin
      if (core_reset || ctu_start) begin
        gap_count <= '0;
      end else if (luma_done) begin
        gap_count <= GAP_CYCLES[$clog2(GAP_CYCLES + 1)-1:0];
      end else begin
        gap_count <= gap_count - 1'b1;
      end
    end

    assign in_gap = gap_count != '0;
  end else begin : g_no_gap
    assign in_gap = 1'b0;
  end

  // Walk counters
  logic walk_clk;

  alf_clock_gate u_walk_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (issue | ctu_start),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (core_reset || ctu_start) begin
      component   <= LUMA;
      class_index <= '0;
      pass        <= '0;
      row         <= '0;
      term        <= '0;
    end else begin
      term <= last_term ? 4'd0 : term + 4'd1;
      if (last_term) begin
        row <= last_row ? 4'd0 : row + 4'd1;
      end
      if (last_term && last_row) begin
        if (luma && !last_pass) begin
          pass <= pass + 2'd1;
        end else if (luma && !last_class) begin
          pass        <= '0;
          class_index <= class_index + 5'd1;
        end else if (luma) begin
          pass      <= '0;
          component <= CB;
        end else if (component == CB) begin
          component <= CR;
        end
      end
    end
  end

  // Row and column of the term, R[a][b] with a <= b read in place of R[b][a]
  logic       cross_term;
  logic [3:0] low;
  logic [3:0] high;
  logic [3:0] column;
  logic [8:0] table_base;
  logic [7:0] word_base;
  logic [4:0] exponent_index;
  logic [127:0] bank_exponents;
  logic [3:0] exponent;

  assign cross_term = last_term;
  assign low        = row < term ? row : term;
  assign high       = row < term ? term : row;

  // The cross cycle reads the table row of coefficient i again, for the outer multiply
  assign column = cross_term ? row : term;

  always_comb begin
    case (component)
      CB: begin
        table_base = CB_TABLE;
        word_base  = CB_WORD;
      end
      CR: begin
        table_base = CR_TABLE;
        word_base  = CR_WORD;
      end
      default: begin
        table_base = 9'd13 * 9'(class_index);
        word_base  = 8'd9 * 8'(class_index);
      end
    endcase
  end

  assign exponent_index = luma ? class_index : (component == CB ? 5'd25 : 5'd26);
  assign bank_exponents = {20'h00000, bank ? header_exponent[215:108] : header_exponent[107:0]};
  assign exponent       = bank_exponents[4 * exponent_index +: 4];

  // Walk position stage
  logic       s1_valid;
  logic       s1_clk;
  logic [3:0] s1_low;
  logic [3:0] s1_high;
  logic [3:0] s1_row;
  logic       s1_luma;
  logic [7:0] s1_word_base;
  logic [8:0] s1_table_row;
  logic       s1_bank;
  logic       s1_first;
  logic       s1_cross;
  logic [1:0] s1_pass;
  logic [1:0] s1_component;
  logic [3:0] s1_exponent;
  logic       s1_row_first;
  logic       s1_row_final;
  logic       s1_ctu_last;

  alf_clock_gate u_s1_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (core_reset) begin
      s1_low       <= '0;
      s1_high      <= '0;
      s1_row       <= '0;
      s1_luma      <= 1'b0;
      s1_word_base <= '0;
      s1_table_row <= '0;
      s1_bank      <= 1'b0;
      s1_first     <= 1'b0;
      s1_cross     <= 1'b0;
      s1_pass      <= '0;
      s1_component <= '0;
      s1_exponent  <= '0;
      s1_row_first <= 1'b0;
      s1_row_final <= 1'b0;
      s1_ctu_last  <= 1'b0;
    end else begin
      s1_low       <= low;
      s1_high      <= high;
      s1_row       <= row;
      s1_luma      <= luma;
      s1_word_base <= word_base;
      s1_table_row <= table_base + 9'(column);
      s1_bank      <= bank;
      s1_first     <= term == 4'd0;
      s1_cross     <= cross_term;
      s1_pass      <= pass;
      s1_component <= component;
      s1_exponent  <= exponent;
      s1_row_first <= row == 4'd0 && (!luma || class_index == 5'd0);
      s1_row_final <= last_row && (!luma || last_class);
      s1_ctu_last  <= component == CR && last_row && last_term;
    end
  end

  // Term number within the class
  logic [6:0] row_start;
  logic [6:0] term_number;

  always_comb begin
    if (s1_luma) begin
      case (s1_low)
        4'd0:    row_start = 7'd0;
        4'd1:    row_start = 7'd13;
        4'd2:    row_start = 7'd25;
        4'd3:    row_start = 7'd36;
        4'd4:    row_start = 7'd46;
        4'd5:    row_start = 7'd55;
        4'd6:    row_start = 7'd63;
        4'd7:    row_start = 7'd70;
        4'd8:    row_start = 7'd76;
        4'd9:    row_start = 7'd81;
        4'd10:   row_start = 7'd85;
        4'd11:   row_start = 7'd88;
        default: row_start = 7'd90;
      endcase
    end else begin
      case (s1_low)
        4'd0:    row_start = 7'd0;
        4'd1:    row_start = 7'd7;
        4'd2:    row_start = 7'd13;
        4'd3:    row_start = 7'd18;
        4'd4:    row_start = 7'd22;
        4'd5:    row_start = 7'd25;
        default: row_start = 7'd27;
      endcase
    end
  end

  always_comb begin
    if (s1_cross) begin
      term_number = (s1_luma ? 7'd91 : 7'd28) + 7'(s1_row);
    end else begin
      term_number = row_start + 7'(s1_high - s1_low);
    end
  end

  // Term number stage
  logic       s2_valid;
  logic       s2_clk;
  logic [6:0] s2_term_number;
  logic [7:0] s2_word_base;
  logic [8:0] s2_table_row;
  logic       s2_bank;
  logic       s2_first;
  logic       s2_cross;
  logic [1:0] s2_pass;
  logic [1:0] s2_component;
  logic [3:0] s2_exponent;
  logic       s2_row_first;
  logic       s2_row_final;
  logic       s2_ctu_last;

  alf_clock_gate u_s2_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (core_reset) begin
      s2_term_number <= '0;
      s2_word_base   <= '0;
      s2_table_row   <= '0;
      s2_bank        <= 1'b0;
      s2_first       <= 1'b0;
      s2_cross       <= 1'b0;
      s2_pass        <= '0;
      s2_component   <= '0;
      s2_exponent    <= '0;
      s2_row_first   <= 1'b0;
      s2_row_final   <= 1'b0;
      s2_ctu_last    <= 1'b0;
    end else begin
      s2_term_number <= term_number;
      s2_word_base   <= s1_word_base;
      s2_table_row   <= s1_table_row;
      s2_bank        <= s1_bank;
      s2_first       <= s1_first;
      s2_cross       <= s1_cross;
      s2_pass        <= s1_pass;
      s2_component   <= s1_component;
      s2_exponent    <= s1_exponent;
      s2_row_first   <= s1_row_first;
      s2_row_final   <= s1_row_final;
      s2_ctu_last    <= s1_ctu_last;
    end
  end

  // Read request stage, word address and slot
  logic       s3_valid;
  logic       s3_clk;
  logic [3:0] s3_slot;
  logic       s3_first;
  logic       s3_cross;
  logic [1:0] s3_pass;
  logic [1:0] s3_component;
  logic [3:0] s3_exponent;
  logic       s3_row_first;
  logic       s3_row_final;
  logic       s3_ctu_last;

  alf_clock_gate u_s3_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (core_reset) begin
      stat_read_addr <= '0;
      stat_read_bank <= 1'b0;
      table_rd_addr  <= '0;
      s3_slot        <= '0;
      s3_first       <= 1'b0;
      s3_cross       <= 1'b0;
      s3_pass        <= '0;
      s3_component   <= '0;
      s3_exponent    <= '0;
      s3_row_first   <= 1'b0;
      s3_row_final   <= 1'b0;
      s3_ctu_last    <= 1'b0;
    end else begin
      stat_read_addr <= s2_word_base + 8'(s2_term_number / 7'd12);
      stat_read_bank <= s2_bank;
      table_rd_addr  <= s2_table_row;
      s3_slot        <= 4'(s2_term_number % 7'd12);
      s3_first       <= s2_first;
      s3_cross       <= s2_cross;
      s3_pass        <= s2_pass;
      s3_component   <= s2_component;
      s3_exponent    <= s2_exponent;
      s3_row_first   <= s2_row_first;
      s3_row_final   <= s2_row_final;
      s3_ctu_last    <= s2_ctu_last;
    end
  end

  assign stat_read   = s3_valid;
  assign table_rd_en = s3_valid;

  // The bank is free once its last word is read
  assign bank_release = s3_valid & s3_ctu_last;
  assign release_bank = stat_read_bank;

  // Stages behind the reads
  logic       d1_valid;
  logic       d2_valid;
  logic       d3_valid;
  logic       d1_clk;
  logic       d2_clk;
  logic       d3_clk;
  logic [3:0] d1_slot;
  logic       d1_first;
  logic       d1_cross;
  logic [1:0] d1_pass;
  logic [1:0] d1_component;
  logic [3:0] d1_exponent;
  logic       d1_row_first;
  logic       d1_row_final;
  logic [3:0] d2_slot;
  logic       d2_first;
  logic       d2_cross;
  logic [1:0] d2_pass;
  logic [1:0] d2_component;
  logic [3:0] d2_exponent;
  logic       d2_row_first;
  logic       d2_row_final;
  logic [239:0] word;
  logic [19:0]  term_value;
  logic [191:0] row_value;
  logic [319:0] word_slots;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      d1_valid <= s3_valid;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
    end
  end

  alf_clock_gate u_d1_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    if (core_reset) begin
      d1_slot      <= '0;
      d1_first     <= 1'b0;
      d1_cross     <= 1'b0;
      d1_pass      <= '0;
      d1_component <= '0;
      d1_exponent  <= '0;
      d1_row_first <= 1'b0;
      d1_row_final <= 1'b0;
    end else begin
      d1_slot      <= s3_slot;
      d1_first     <= s3_first;
      d1_cross     <= s3_cross;
      d1_pass      <= s3_pass;
      d1_component <= s3_component;
      d1_exponent  <= s3_exponent;
      d1_row_first <= s3_row_first;
      d1_row_final <= s3_row_final;
    end
  end

  // Statistics word register, loaded while the SRAM output is valid
  alf_clock_gate u_d2_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (d1_valid),
    .scan_en   (scan_en),
    .gated_clk (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    if (core_reset) begin
      word         <= '0;
      d2_slot      <= '0;
      d2_first     <= 1'b0;
      d2_cross     <= 1'b0;
      d2_pass      <= '0;
      d2_component <= '0;
      d2_exponent  <= '0;
      d2_row_first <= 1'b0;
      d2_row_final <= 1'b0;
    end else begin
      word         <= stat_word;
      d2_slot      <= d1_slot;
      d2_first     <= d1_first;
      d2_cross     <= d1_cross;
      d2_pass      <= d1_pass;
      d2_component <= d1_component;
      d2_exponent  <= d1_exponent;
      d2_row_first <= d1_row_first;
      d2_row_final <= d1_row_final;
    end
  end

  // Term select and table row register
  assign word_slots = {80'h0, word};

  alf_clock_gate u_d3_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (d2_valid),
    .scan_en   (scan_en),
    .gated_clk (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    if (core_reset) begin
      term_value    <= '0;
      row_value     <= '0;
      lane_first    <= 1'b0;
      lane_cross    <= 1'b0;
      lane_pass     <= '0;
      tag_component <= '0;
      tag_exponent  <= '0;
      tag_first     <= 1'b0;
      tag_final     <= 1'b0;
    end else begin
      term_value    <= word_slots[20 * d2_slot +: 20];
      row_value     <= table_rd_data;
      lane_first    <= d2_first;
      lane_cross    <= d2_cross;
      lane_pass     <= d2_pass;
      tag_component <= d2_component;
      tag_exponent  <= d2_exponent;
      tag_first     <= d2_row_first;
      tag_final     <= d2_row_final;
    end
  end

  assign lane_valid = d3_valid;
  assign lane_row   = row_value;
  assign tag_valid  = d3_valid & lane_cross;

  // Term broadcast, one register copy per group of four lanes. The copies carry
  // keep so that synthesis does not merge them back into one flop.
  for (genvar g = 0; g < TERM_GROUPS; g++) begin : g_term
    logic term_clk;
    (* keep *) logic [19:0] term_copy;

    alf_clock_gate u_term_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (d3_valid),
      .scan_en   (scan_en),
      .gated_clk (term_clk)
    );

    always_ff @(posedge term_clk) begin
      if (core_reset) begin
        term_copy <= '0;
      end else begin
        term_copy <= term_value;
      end
    end

    assign lane_term[20 * g +: 20] = term_copy;
  end

endmodule
