// Clock gate wrapper around the kit's integrated clock gate

module alf_clock_gate (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so a synchronous reset reaches every register behind it
  logic gate_enable;

  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
