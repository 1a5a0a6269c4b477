// Reference-fetch pass-through, two fab_clk stages from the west edge to the east edge

module alf_pass_through (
  input  logic         fab_clk,
  input  logic         fab_reset,
  input  logic         scan_en,

  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,

  output logic         pt_out_valid,
  output logic [511:0] pt_out_data
);

  logic         west_valid;
  logic [511:0] west_data;
  logic         east_valid;
  logic [511:0] east_data;

  // Valid flops run on the free clock, so a reset or an idle input always clears them
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= pt_in_valid;
      east_valid <= west_valid;
    end
  end

  // Data stages hold the last word while idle
  logic west_clk;
  logic east_clk;

  alf_clock_gate u_west_gate (
    .clk       (fab_clk),
    .reset     (fab_reset),
    .enable    (pt_in_valid),
    .scan_en   (scan_en),
    .gated_clk (west_clk)
  );

  alf_clock_gate u_east_gate (
    .clk       (fab_clk),
    .reset     (fab_reset),
    .enable    (west_valid),
    .scan_en   (scan_en),
    .gated_clk (east_clk)
  );

  always_ff @(posedge west_clk) begin
    if (fab_reset) begin
      west_data <= '0;
    end else begin
      west_data <= pt_in_data;
    end
  end

  always_ff @(posedge east_clk) begin
    if (fab_reset) begin
      east_data <= '0;
    end else begin
      east_data <= west_data;
    end
  end

  assign pt_out_valid = east_valid;
  assign pt_out_data  = east_data;

endmodule
