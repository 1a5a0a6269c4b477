// Behavioural model of the kit's integrated clock gate, for simulation outside sign-off

module ICGx1_ASAP7_75t_L (
  input  ENA,
  input  SE,
  input  CLK,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
