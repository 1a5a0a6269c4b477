// Decision with the rate terms, minimum search, previous-choice state and record output buffer.
//
// The cost unit hands us each candidate's final cost, in rising candidate order
// within a component. We add its rate term and compare the total with a running
// minimum that starts at the cost of off, one 64-bit compare per cycle. The Cr
// winner completes the record, which enters the two-entry output buffer four
// cycles after the last Cr cost update, and a record is reserved when its CTU
// starts so that the buffer never overflows.

module alf_decision (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         update_valid,
  input  logic         update_final,
  input  logic [5:0]   update_candidate,
  input  logic [63:0]  update_cost,

  input  logic [23:0]  luma_valid,
  input  logic [7:0]   chroma_valid,
  input  logic [767:0] rate_terms,

  input  logic         ctu_start,
  input  logic         ctu_bank,
  input  logic [15:0]  ctu_index,
  input  logic [15:0]  ctu_picture,
  input  logic         ctu_started,
  input  logic         ctu_ended,
  output logic         record_space,
  output logic         decision_idle,
  output logic         record_push,
  output logic         record_ended,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data
);

  localparam logic [1:0] LUMA = 2'd0;
  localparam logic [1:0] CB   = 2'd1;
  localparam logic [1:0] CR   = 2'd2;

  localparam logic [1:0] KIND_OFF    = 2'd0;
  localparam logic [1:0] KIND_FIXED  = 2'd1;
  localparam logic [1:0] KIND_STORED = 2'd2;
  localparam logic [1:0] KIND_NEW    = 2'd3;

  // Tags of the CTUs in flight, one per statistics bank. The banks alternate,
  // so the oldest tag is found by a pointer that moves at each record.
  logic [15:0] tag_index   [2];
  logic [15:0] tag_picture [2];
  logic        tag_started [2];
  logic        tag_ended   [2];
  logic        tag_read;
  logic [1:0]  tag_count;

  for (genvar e = 0; e < 2; e++) begin : g_tag
    logic        tag_clk;
    logic [15:0] index_q;
    logic [15:0] picture_q;
    logic        started_q;
    logic        ended_q;

    alf_clock_gate u_tag_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (ctu_start & (ctu_bank == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (core_reset) begin
        index_q   <= '0;
        picture_q <= '0;
        started_q <= 1'b0;
        ended_q   <= 1'b0;
      end else begin
        index_q   <= ctu_index;
        picture_q <= ctu_picture;
        started_q <= ctu_started;
        ended_q   <= ctu_ended;
      end
    end

    assign tag_index[e]   = index_q;
    assign tag_picture[e] = picture_q;
    assign tag_started[e] = started_q;
    assign tag_ended[e]   = ended_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tag_read  <= 1'b0;
      tag_count <= '0;
    end else begin
      if (record_push) begin
        tag_read <= ~tag_read;
      end
      tag_count <= tag_count + 2'(ctu_start) - 2'(record_push);
    end
  end

  assign decision_idle = tag_count == 2'd0;

  // Previous choice, taken as off at the first CTU of a picture
  logic       previous_on        [3];
  logic [4:0] previous_candidate [3];
  logic       relation_on        [3];

  for (genvar m = 0; m < 3; m++) begin : g_relation
    assign relation_on[m] = previous_on[m] & ~tag_started[tag_read];
  end

  // Classify the final cost
  logic          final_update;
  logic [31:0]   luma_allowed;
  logic [1023:0] rate_table;
  logic [1:0]    component;
  logic [4:0]    candidate;
  logic [1:0]    kind;
  logic          allowed;
  logic          relation;
  logic          previous_on_here;
  logic [4:0]    previous_here;
  logic          component_first;
  logic          component_last;

  assign final_update = update_valid & update_final;

  // Both tables padded to a power of two, for reads by a 5-bit index
  assign luma_allowed = {8'h00, luma_valid};
  assign rate_table   = {256'h0, rate_terms};

  always_comb begin
    if (update_candidate < 6'd24) begin
      component = LUMA;
      candidate = 5'(update_candidate);
    end else if (update_candidate < 6'd32) begin
      component = CB;
      candidate = 5'(update_candidate - 6'd24);
    end else begin
      component = CR;
      candidate = 5'(update_candidate - 6'd32);
    end

    if (component == LUMA) begin
      allowed        = luma_allowed[candidate];
      component_last = candidate == 5'd23;
      if (candidate < 5'd16) begin
        kind = KIND_FIXED;
      end else if (candidate < 5'd23) begin
        kind = KIND_STORED;
      end else begin
        kind = KIND_NEW;
      end
    end else begin
      allowed        = chroma_valid[candidate[2:0]];
      component_last = candidate == 5'd7;
      if (candidate < 5'd7) begin
        kind = KIND_STORED;
      end else begin
        kind = KIND_NEW;
      end
    end

    case (component)
      LUMA: begin
        previous_on_here = relation_on[0];
        previous_here    = previous_candidate[0];
      end
      CB: begin
        previous_on_here = relation_on[1];
        previous_here    = previous_candidate[1];
      end
      default: begin
        previous_on_here = relation_on[2];
        previous_here    = previous_candidate[2];
      end
    endcase

    component_first = candidate == 5'd0;
    relation        = ~(previous_on_here && previous_here == candidate);
  end

  logic        s1_valid;
  logic        s1_clk;
  logic [4:0]  s1_candidate;
  logic [4:0]  s1_rate_index;
  logic        s1_allowed;
  logic        s1_last;
  logic [63:0] s1_cost;

  alf_clock_gate u_s1_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (final_update),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    if (core_reset) begin
      s1_candidate  <= '0;
      s1_rate_index <= '0;
      s1_allowed    <= 1'b0;
      s1_last       <= 1'b0;
      s1_cost       <= '0;
    end else begin
      s1_candidate  <= candidate;
      s1_rate_index <= {component, kind, relation};
      s1_allowed    <= allowed;
      s1_last       <= component_last;
      s1_cost       <= update_cost;
    end
  end

  // Rate select
  logic        s2_valid;
  logic        s2_clk;
  logic [1:0]  s2_component;
  logic [4:0]  s2_candidate;
  logic        s2_allowed;
  logic        s2_last;
  logic [63:0] s2_cost;
  logic [31:0] s2_rate;

  alf_clock_gate u_s2_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (core_reset) begin
      s2_component <= '0;
      s2_candidate <= '0;
      s2_allowed   <= 1'b0;
      s2_last      <= 1'b0;
      s2_cost      <= '0;
      s2_rate      <= '0;
    end else begin
      s2_component <= s1_rate_index[4:3];
      s2_candidate <= s1_candidate;
      s2_allowed   <= s1_allowed;
      s2_last      <= s1_last;
      s2_cost      <= s1_cost;
      s2_rate      <= rate_table[32 * s1_rate_index +: 32];
    end
  end

  // Total cost
  logic        s3_valid;
  logic        s3_clk;
  logic [1:0]  s3_component;
  logic [4:0]  s3_candidate;
  logic        s3_allowed;
  logic        s3_last;
  logic [63:0] s3_total;

  alf_clock_gate u_s3_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (s2_valid),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    if (core_reset) begin
      s3_component <= '0;
      s3_candidate <= '0;
      s3_allowed   <= 1'b0;
      s3_last      <= 1'b0;
      s3_total     <= '0;
    end else begin
      s3_component <= s2_component;
      s3_candidate <= s2_candidate;
      s3_allowed   <= s2_allowed;
      s3_last      <= s2_last;
      s3_total     <= s2_cost + {16'h0000, s2_rate, 16'h0000};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= final_update;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Running minimum, started at the cost of off by the component's first candidate
  logic        running_clk;
  logic        running_start;
  logic        running_better;
  logic [63:0] running_min;
  logic        running_on;
  logic [4:0]  running_candidate;
  logic [31:0] off_rate;

  assign running_start  = final_update & component_first;
  assign off_rate       = rate_table[32 * {component, KIND_OFF, previous_on_here} +: 32];
  assign running_better = s3_valid & s3_allowed & ($signed(s3_total) < $signed(running_min));

  alf_clock_gate u_running_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (running_start | running_better),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  // Only a strictly lower total replaces the minimum and the candidates arrive in
  // rising order, so off wins a tie and then the lower candidate
  always_ff @(posedge running_clk) begin
    if (core_reset) begin
      running_min       <= '0;
      running_on        <= 1'b0;
      running_candidate <= '0;
    end else if (running_start) begin
      running_min       <= {16'h0000, off_rate, 16'h0000};
      running_on        <= 1'b0;
      running_candidate <= '0;
    end else begin
      running_min       <= s3_total;
      running_on        <= 1'b1;
      running_candidate <= s3_candidate;
    end
  end

  logic       s4_last;
  logic [1:0] s4_component;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s4_last      <= 1'b0;
      s4_component <= '0;
    end else begin
      s4_last      <= s3_valid & s3_last;
      s4_component <= s3_component;
    end
  end

  // Component results
  logic       result_on        [2];
  logic [4:0] result_candidate [2];

  for (genvar m = 0; m < 2; m++) begin : g_result
    logic result_clk;

    alf_clock_gate u_result_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (s4_last & (s4_component == 2'(m))),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    logic       on_q;
    logic [4:0] candidate_q;

    always_ff @(posedge result_clk) begin
      if (core_reset) begin
        on_q        <= 1'b0;
        candidate_q <= '0;
      end else begin
        on_q        <= running_on;
        candidate_q <= running_candidate;
      end
    end

    assign result_on[m]        = on_q;
    assign result_candidate[m] = candidate_q;
  end

  // Record
  logic [47:0] record;

  assign record_push  = s4_last & (s4_component == CR);
  assign record_ended = record_push & tag_ended[tag_read];

  assign record[15:0]  = tag_index[tag_read];
  assign record[31:16] = tag_picture[tag_read];
  assign record[32]    = result_on[0];
  assign record[37:33] = result_candidate[0];
  assign record[38]    = result_on[1];
  assign record[41:39] = result_candidate[1][2:0];
  assign record[42]    = running_on;
  assign record[45:43] = running_candidate[2:0];
  assign record[46]    = tag_started[tag_read];
  assign record[47]    = tag_ended[tag_read];

  // Previous choice
  logic previous_clk;

  alf_clock_gate u_previous_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (record_push),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (core_reset) begin
      for (int m = 0; m < 3; m++) begin
        previous_on[m]        <= 1'b0;
        previous_candidate[m] <= '0;
      end
    end else begin
      previous_on[0]        <= result_on[0];
      previous_candidate[0] <= result_candidate[0];
      previous_on[1]        <= result_on[1];
      previous_candidate[1] <= result_candidate[1];
      previous_on[2]        <= running_on;
      previous_candidate[2] <= running_candidate;
    end
  end

  // Output buffer, the head always in a register
  logic        out_valid;
  logic        spare_valid;
  logic [47:0] out_record;
  logic [47:0] spare_record;
  logic        take;
  logic        load_out;
  logic        load_spare;
  logic        out_clk;
  logic        spare_clk;

  assign take       = out_valid & dec_ready;
  assign load_out   = (take & spare_valid) | (record_push & (~out_valid | (take & ~spare_valid)));
  assign load_spare = record_push & out_valid & (~take | spare_valid);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= (out_valid & ~take) | load_out;
      spare_valid <= (spare_valid & ~take) | load_spare;
    end
  end

  alf_clock_gate u_out_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (load_out),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  alf_clock_gate u_spare_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (load_spare),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (core_reset) begin
      out_record <= '0;
    end else begin
      out_record <= (take & spare_valid) ? spare_record : record;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (core_reset) begin
      spare_record <= '0;
    end else begin
      spare_record <= record;
    end
  end

  assign dec_valid = out_valid;
  assign dec_data  = {16'h0000, out_record};

  // Records reserved by running CTUs plus records waiting
  assign record_space = (3'(tag_count) + 3'(out_valid) + 3'(spare_valid)) < 3'd2;

  // The record must be buffered within 8 cycles of the last Cr cost update
  logic last_update;

  assign last_update = update_valid & update_final & (update_candidate == 6'd39);

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(record_push && out_valid && spare_valid && !take));
      assert (!(ctu_start && !record_space));
      assert (!$past(last_update, 8) || record_push || $past(record_push, 1) || $past(record_push, 2)
              || $past(record_push, 3) || $past(record_push, 4) || $past(record_push, 5)
              || $past(record_push, 6) || $past(record_push, 7));
    end
  end

endmodule
