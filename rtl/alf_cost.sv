// Outer multiply and the 40 candidate cost accumulators.
//
// At the end of a row every active lane hands its row sum and coefficient i to a
// holding register, and the row's tag goes to one shared register, because a row
// always drains before the next one ends. One 8x32 Booth multiply drains the
// holding registers lowest lane first, and we shift each product by the class
// exponent and add it to the candidate's 64-bit cost. The read, add and write of
// a cost take three cycles, which is safe because one candidate's row results
// are at least 8 cycles apart.

module alf_cost #(
  parameter int LANES = 12
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // row tag, given when the cross term enters the lanes
  input  logic                tag_valid,
  input  logic [1:0]          tag_component,
  input  logic [1:0]          tag_pass,
  input  logic [3:0]          tag_exponent,
  input  logic                tag_first,
  input  logic                tag_final,

  input  logic [32*LANES-1:0] row_sum,
  input  logic [8*LANES-1:0]  row_coef,

  output logic                update_valid,
  output logic                update_final,
  output logic [5:0]          update_candidate,
  output logic [63:0]         update_cost
);

  localparam int CANDIDATES = 40;
  localparam int LANE_BITS  = $clog2(LANES);

  localparam logic [1:0] LUMA = 2'd0;
  localparam logic [1:0] CB   = 2'd1;

  // The row sum reaches the lane accumulators four cycles after the cross term enters
  localparam int LANE_DELAY = 4;

  // Row tag delay
  logic       tag_valid_d     [LANE_DELAY];
  logic [1:0] tag_component_d [LANE_DELAY];
  logic [1:0] tag_pass_d      [LANE_DELAY];
  logic [3:0] tag_exponent_d  [LANE_DELAY];
  logic       tag_first_d     [LANE_DELAY];
  logic       tag_final_d     [LANE_DELAY];

  logic tag_busy;
  logic tag_clk;

  always_comb begin
    tag_busy = tag_valid;
    for (int s = 0; s < LANE_DELAY; s++) begin
      tag_busy = tag_busy | tag_valid_d[s];
    end
  end

  alf_clock_gate u_tag_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (tag_busy),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (reset) begin
      for (int s = 0; s < LANE_DELAY; s++) begin
        tag_valid_d[s]     <= 1'b0;
        tag_component_d[s] <= '0;
        tag_pass_d[s]      <= '0;
        tag_exponent_d[s]  <= '0;
        tag_first_d[s]     <= 1'b0;
        tag_final_d[s]     <= 1'b0;
      end
    end else begin
      tag_valid_d[0]     <= tag_valid;
      tag_component_d[0] <= tag_component;
      tag_pass_d[0]      <= tag_pass;
      tag_exponent_d[0]  <= tag_exponent;
      tag_first_d[0]     <= tag_first;
      tag_final_d[0]     <= tag_final;
      for (int s = 1; s < LANE_DELAY; s++) begin
        tag_valid_d[s]     <= tag_valid_d[s - 1];
        tag_component_d[s] <= tag_component_d[s - 1];
        tag_pass_d[s]      <= tag_pass_d[s - 1];
        tag_exponent_d[s]  <= tag_exponent_d[s - 1];
        tag_first_d[s]     <= tag_first_d[s - 1];
        tag_final_d[s]     <= tag_final_d[s - 1];
      end
    end
  end

  logic row_end;

  assign row_end = tag_valid_d[LANE_DELAY - 1];

  // Shared tag of the row being drained
  logic       row_clk;
  logic [1:0] row_component;
  logic [1:0] row_pass;
  logic [3:0] row_exponent;
  logic       row_first;
  logic       row_final;

  alf_clock_gate u_row_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (row_end),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      row_component <= '0;
      row_pass      <= '0;
      row_exponent  <= '0;
      row_first     <= 1'b0;
      row_final     <= 1'b0;
    end else begin
      row_component <= tag_component_d[LANE_DELAY - 1];
      row_pass      <= tag_pass_d[LANE_DELAY - 1];
      row_exponent  <= tag_exponent_d[LANE_DELAY - 1];
      row_first     <= tag_first_d[LANE_DELAY - 1];
      row_final     <= tag_final_d[LANE_DELAY - 1];
    end
  end

  // Holding registers
  logic [LANES-1:0] hold_valid;
  logic [LANES-1:0] hold_load;
  logic [LANES-1:0] drain;
  logic [31:0]      hold_sum   [LANES];
  logic [11:0]      hold_booth [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_hold
    logic        active;
    logic        hold_clk;
    logic [8:0]  booth_bits;
    logic [11:0] booth;
    logic [31:0] sum_q;
    logic [11:0] booth_q;

    // Luma pass p gives lane l candidate p*LANES + l, chroma uses lanes 0 to 7
    assign active = tag_component_d[LANE_DELAY - 1] == LUMA ? (tag_pass_d[LANE_DELAY - 1] * LANES + l) < 24 : l < 8;

    assign hold_load[l] = row_end & active;

    // Booth recoding of the coefficient at load time, as one, two and negate per digit
    assign booth_bits = {row_coef[8 * l +: 8], 1'b0};

    for (genvar k = 0; k < 4; k++) begin : g_recode
      logic [2:0] digit;

      assign digit        = booth_bits[2 * k +: 3];
      assign booth[k]     = digit[1] ^ digit[0];
      assign booth[4 + k] = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      assign booth[8 + k] = digit[2];
    end

    alf_clock_gate u_hold_gate (
      .clk       (clk),
      .reset     (reset),
      .enable    (hold_load[l]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      if (reset) begin
        sum_q   <= '0;
        booth_q <= '0;
      end else begin
        sum_q   <= row_sum[32 * l +: 32];
        booth_q <= booth;
      end
    end

    assign hold_sum[l]   = sum_q;
    assign hold_booth[l] = booth_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        hold_valid[l] <= 1'b0;
      end else begin
        hold_valid[l] <= hold_load[l] | (hold_valid[l] & ~drain[l]);
      end
    end
  end

  // A new row may only load when every holding register has drained or drains now
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(row_end && (hold_valid & ~drain) != '0));
    end
  end

  // Drain select, lowest lane first
  logic        drain_any;
  logic [LANE_BITS-1:0] drain_lane;
  logic [31:0] drain_sum;
  logic [11:0] drain_booth;

  always_comb begin
    drain       = '0;
    drain_any   = 1'b0;
    drain_lane  = '0;
    drain_sum   = '0;
    drain_booth = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (hold_valid[l]) begin
        drain       = '0;
        drain[l]    = 1'b1;
        drain_any   = 1'b1;
        drain_lane  = LANE_BITS'(l);
        drain_sum   = hold_sum[l];
        drain_booth = hold_booth[l];
      end
    end
  end

  // Pipeline valid bits
  logic op_valid;
  logic mul_valid;
  logic prod_valid;
  logic shift_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid    <= 1'b0;
      mul_valid   <= 1'b0;
      prod_valid  <= 1'b0;
      shift_valid <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      op_valid    <= drain_any;
      mul_valid   <= op_valid;
      prod_valid  <= mul_valid;
      shift_valid <= prod_valid;
      sum_valid   <= shift_valid;
    end
  end

  // Operand stage
  logic        op_clk;
  logic [31:0] op_sum;
  logic [11:0] op_booth;
  logic [LANE_BITS-1:0] op_lane;
  logic [1:0]  op_component;
  logic [1:0]  op_pass;
  logic [3:0]  op_exponent;
  logic        op_first;
  logic        op_final;

  alf_clock_gate u_op_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (drain_any),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    if (reset) begin
      op_sum       <= '0;
      op_booth     <= '0;
      op_lane      <= '0;
      op_component <= '0;
      op_pass      <= '0;
      op_exponent  <= '0;
      op_first     <= 1'b0;
      op_final     <= 1'b0;
    end else begin
      op_sum       <= drain_sum;
      op_booth     <= drain_booth;
      op_lane      <= drain_lane;
      op_component <= row_component;
      op_pass      <= row_pass;
      op_exponent  <= row_exponent;
      op_first     <= row_first;
      op_final     <= row_final;
    end
  end

  // Candidate number
  logic [5:0] op_candidate;

  always_comb begin
    if (op_component == LUMA) begin
      op_candidate = 6'(op_pass * LANES) + 6'(op_lane);
    end else if (op_component == CB) begin
      op_candidate = 6'd24 + 6'(op_lane);
    end else begin
      op_candidate = 6'd32 + 6'(op_lane);
    end
  end

  // Partial products, row sum as multiplicand
  logic [39:0] sum_wide;
  logic [39:0] partial [4];
  logic [39:0] negate_bits;

  assign sum_wide = {{8{op_sum[31]}}, op_sum};

  assign negate_bits[39:8] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_partial
    logic [39:0] magnitude;

    assign magnitude = ({40{op_booth[k]}} & sum_wide) | ({40{op_booth[4 + k]}} & (sum_wide << 1));

    assign partial[k]             = (magnitude ^ {40{op_booth[8 + k]}}) << (2 * k);
    assign negate_bits[2 * k]     = op_booth[8 + k];
    assign negate_bits[2 * k + 1] = 1'b0;
  end

  // Carry-save compression, five rows to two
  logic [39:0] sum_1;
  logic [39:0] carry_1;
  logic [39:0] sum_2;
  logic [39:0] carry_2;
  logic [39:0] sum_3;
  logic [39:0] carry_3;

  assign sum_1   = partial[0] ^ partial[1] ^ partial[2];
  assign carry_1 = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign sum_2   = partial[3] ^ negate_bits ^ sum_1;
  assign carry_2 = ((partial[3] & negate_bits) | (partial[3] & sum_1) | (negate_bits & sum_1)) << 1;
  assign sum_3   = carry_1 ^ carry_2 ^ sum_2;
  assign carry_3 = ((carry_1 & carry_2) | (carry_1 & sum_2) | (carry_2 & sum_2)) << 1;

  // Partial product stage
  logic        mul_clk;
  logic [39:0] mul_sum;
  logic [39:4] mul_carry_high;
  logic        mul_carry_2;
  logic [5:0]  mul_candidate;
  logic [3:0]  mul_exponent;
  logic        mul_first;
  logic        mul_final;

  alf_clock_gate u_mul_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (op_valid),
    .scan_en   (scan_en),
    .gated_clk (mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    if (reset) begin
      mul_sum        <= '0;
      mul_carry_high <= '0;
      mul_carry_2    <= 1'b0;
      mul_candidate  <= '0;
      mul_exponent   <= '0;
      mul_first      <= 1'b0;
      mul_final      <= 1'b0;
    end else begin
      mul_sum        <= sum_3;
      mul_carry_high <= carry_3[39:4];
      mul_carry_2    <= carry_3[2];
      mul_candidate  <= op_candidate;
      mul_exponent   <= op_exponent;
      mul_first      <= op_first;
      mul_final      <= op_final;
    end
  end

  // Final add of the product, carry bits 0, 1 and 3 being zero by the shape of the tree
  logic        prod_clk;
  logic [39:0] mul_carry;
  logic [39:0] product;
  logic [5:0]  prod_candidate;
  logic [3:0]  prod_exponent;
  logic        prod_first;
  logic        prod_final;

  assign mul_carry = {mul_carry_high, 1'b0, mul_carry_2, 2'b00};

  alf_clock_gate u_prod_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (mul_valid),
    .scan_en   (scan_en),
    .gated_clk (prod_clk)
  );

  always_ff @(posedge prod_clk) begin
    if (reset) begin
      product        <= '0;
      prod_candidate <= '0;
      prod_exponent  <= '0;
      prod_first     <= 1'b0;
      prod_final     <= 1'b0;
    end else begin
      product        <= mul_sum + mul_carry;
      prod_candidate <= mul_candidate;
      prod_exponent  <= mul_exponent;
      prod_first     <= mul_first;
      prod_final     <= mul_final;
    end
  end

  // Exponent shift and cost read, the read index padded to a power of two.
  // The shifted product fits 55 bits, and the bits above are its sign.
  logic [63:0] cost [64];
  logic        shift_clk;
  logic [54:0] shifted;
  logic [63:0] cost_base;
  logic [5:0]  shift_candidate;
  logic        shift_final;
  logic [54:0] product_wide;

  assign product_wide = {{15{product[39]}}, product};

  alf_clock_gate u_shift_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (prod_valid),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (reset) begin
      shifted         <= '0;
      cost_base       <= '0;
      shift_candidate <= '0;
      shift_final     <= 1'b0;
    end else begin
      shifted         <= product_wide << prod_exponent;
      cost_base       <= prod_first ? '0 : cost[prod_candidate];
      shift_candidate <= prod_candidate;
      shift_final     <= prod_final;
    end
  end

  // The cost read above must see the last write of the same candidate
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(prod_valid && !prod_first && shift_valid && shift_candidate == prod_candidate));
      assert (!(prod_valid && !prod_first && sum_valid && update_candidate == prod_candidate));
    end
  end

  // Cost add
  logic sum_clk;

  alf_clock_gate u_sum_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (shift_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      update_cost      <= '0;
      update_candidate <= '0;
      update_final     <= 1'b0;
    end else begin
      update_cost      <= cost_base + {{9{shifted[54]}}, shifted};
      update_candidate <= shift_candidate;
      update_final     <= shift_final;
    end
  end

  assign update_valid = sum_valid;

  // Cost accumulators, written one cycle after the add
  for (genvar k = 0; k < CANDIDATES; k++) begin : g_cost
    logic        cost_clk;
    logic [63:0] cost_q;

    alf_clock_gate u_cost_gate (
      .clk       (clk),
      .reset     (reset),
      .enable    (sum_valid && update_candidate == 6'(k)),
      .scan_en   (scan_en),
      .gated_clk (cost_clk)
    );

    always_ff @(posedge cost_clk) begin
      if (reset) begin
        cost_q <= '0;
      end else begin
        cost_q <= update_cost;
      end
    end

    assign cost[k] = cost_q;
  end

  for (genvar k = CANDIDATES; k < 64; k++) begin : g_cost_pad
    assign cost[k] = '0;
  end

endmodule
