// Two-flop reset synchronizer, active-low asynchronous input, active-high output

module alf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  // The kit's scan flops have no asynchronous reset, so both edges of the
  // reset are taken through the synchronizer and reach the domain two
  // cycles late.
  logic meta_stage;
  logic sync_stage;

  always_ff @(posedge clk) begin
    meta_stage <= ~reset_in_n;
    sync_stage <= meta_stage;
  end

  assign reset = sync_stage;

endmodule
