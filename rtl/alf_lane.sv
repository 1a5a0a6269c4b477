// Distortion lane, a multiply-accumulate of one candidate filter against a row of statistics.
//
// Each cycle we pick the candidate's coefficient out of the table row, multiply it
// with the broadcast 20-bit term and add the product to the 32-bit row sum. The
// multiply is a radix-4 Booth array compressed to carry-save form in one stage and
// resolved in the next. The cross cycle multiplies by the fixed weight -2 shifted
// left by 7, and its table row is the one of coefficient i, which we keep for the
// outer multiply.

module alf_lane #(
  parameter int LANES = 12,
  parameter int LANE  = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // coefficient stage inputs, one cycle ahead of the term
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_cross,
  input  logic [1:0]   in_pass,
  input  logic [191:0] table_row,

  // multiply stage input
  input  logic [19:0]  term,

  output logic [31:0]  row_sum,
  output logic [7:0]   row_coef
);

  localparam int PASSES = (24 + LANES - 1) / LANES;

  // Cross weight of -2, scaled by 128 through the shift after the final add
  localparam logic [7:0] CROSS_WEIGHT = 8'hFE;

  logic       valid_c;
  logic       first_c;
  logic       cross_c;
  logic [3:0] one_c;
  logic [3:0] two_c;
  logic [3:0] negate_c;

  logic        valid_p;
  logic        first_p;
  logic        cross_p;
  logic [27:0] partial_sum;
  logic [27:0] partial_carry;
  logic [27:4] carry_high;
  logic        carry_bit2;

  logic        valid_a;
  logic        first_a;
  logic [31:0] product_a;

  logic [31:0] accumulator;
  logic [7:0]  coef_row;

  // Clock gates
  logic lane_active;
  logic lane_clk;
  logic coef_row_clk;

  assign lane_active = in_valid | valid_c | valid_p | valid_a;

  alf_clock_gate u_lane_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (lane_active),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  alf_clock_gate u_coef_row_gate (
    .clk       (clk),
    .reset     (reset),
    .enable    (in_valid & in_cross),
    .scan_en   (scan_en),
    .gated_clk (coef_row_clk)
  );

  // Candidate select
  logic [7:0] candidate_coef;

  always_comb begin
    candidate_coef = '0;
    for (int p = 0; p < PASSES; p++) begin
      if (in_pass == 2'(p) && p * LANES + LANE < 24) begin
        candidate_coef = table_row[8 * ((p * LANES + LANE) % 24) +: 8];
      end
    end
  end

  // Booth recoding of the coefficient, done here to keep it off the multiply stage
  logic [7:0] stage_coef;
  logic [8:0] booth_bits;
  logic [3:0] booth_one;
  logic [3:0] booth_two;
  logic [3:0] booth_negate;

  assign stage_coef = in_cross ? CROSS_WEIGHT : candidate_coef;
  assign booth_bits = {stage_coef, 1'b0};

  for (genvar k = 0; k < 4; k++) begin : g_recode
    logic [2:0] digit;

    assign digit           = booth_bits[2 * k +: 3];
    assign booth_one[k]    = digit[1] ^ digit[0];
    assign booth_two[k]    = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    assign booth_negate[k] = digit[2];
  end

  // Coefficient stage
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      valid_c  <= 1'b0;
      first_c  <= 1'b0;
      cross_c  <= 1'b0;
      one_c    <= '0;
      two_c    <= '0;
      negate_c <= '0;
    end else begin
      valid_c  <= in_valid;
      first_c  <= in_first;
      cross_c  <= in_cross;
      one_c    <= booth_one;
      two_c    <= booth_two;
      negate_c <= booth_negate;
    end
  end

  always_ff @(posedge coef_row_clk) begin
    if (reset) begin
      coef_row <= '0;
    end else begin
      coef_row <= candidate_coef;
    end
  end

  // Partial products
  logic [27:0] term_wide;
  logic [27:0] partial [4];
  logic [27:0] negate_bits;

  assign term_wide = {{8{term[19]}}, term};

  assign negate_bits[27:8] = '0;

  for (genvar k = 0; k < 4; k++) begin : g_partial
    logic [27:0] magnitude;

    assign magnitude = ({28{one_c[k]}} & term_wide) | ({28{two_c[k]}} & (term_wide << 1));

    // Negative digits take the ones' complement here and the +1 in negate_bits
    assign partial[k]             = (magnitude ^ {28{negate_c[k]}}) << (2 * k);
    assign negate_bits[2 * k]     = negate_c[k];
    assign negate_bits[2 * k + 1] = 1'b0;
  end

  // Carry-save compression, five rows to two
  logic [27:0] sum_1;
  logic [27:0] carry_1;
  logic [27:0] sum_2;
  logic [27:0] carry_2;
  logic [27:0] sum_3;
  logic [27:0] carry_3;

  assign sum_1   = partial[0] ^ partial[1] ^ partial[2];
  assign carry_1 = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign sum_2   = partial[3] ^ negate_bits ^ sum_1;
  assign carry_2 = ((partial[3] & negate_bits) | (partial[3] & sum_1) | (negate_bits & sum_1)) << 1;
  assign sum_3   = carry_1 ^ carry_2 ^ sum_2;
  assign carry_3 = ((carry_1 & carry_2) | (carry_1 & sum_2) | (carry_2 & sum_2)) << 1;

  // Partial product stage
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      valid_p       <= 1'b0;
      first_p       <= 1'b0;
      cross_p       <= 1'b0;
      partial_sum   <= '0;
      carry_high    <= '0;
      carry_bit2    <= 1'b0;
    end else begin
      valid_p       <= valid_c;
      first_p       <= first_c;
      cross_p       <= cross_c;
      partial_sum   <= sum_3;
      carry_high    <= carry_3[27:4];
      carry_bit2    <= carry_3[2];
    end
  end

  // Carry bits 0, 1 and 3 are zero by the shape of the tree and get no flop
  assign partial_carry = {carry_high, 1'b0, carry_bit2, 2'b00};

  // Final add
  logic [27:0] product;
  logic [31:0] product_wide;

  assign product      = partial_sum + partial_carry;
  assign product_wide = {{4{product[27]}}, product};

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      valid_a   <= 1'b0;
      first_a   <= 1'b0;
      product_a <= '0;
    end else begin
      valid_a   <= valid_p;
      first_a   <= first_p;
      product_a <= cross_p ? product_wide << 7 : product_wide;
    end
  end

  // Row accumulate, must close in one cycle
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      accumulator <= '0;
    end else if (first_a) begin
      accumulator <= product_a;
    end else begin
      accumulator <= accumulator + product_a;
    end
  end

  assign row_sum  = accumulator;
  assign row_coef = coef_row;

endmodule
