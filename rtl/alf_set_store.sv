// Set store: stored luma and chroma sets, fixed filters and class map
module alf_set_store (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         gather_luma_ce,
  input  logic [7:0]   gather_luma_addr,
  input  logic         gather_chroma_ce,
  input  logic [6:0]   gather_chroma_addr,
  input  logic         gather_fixed_ce,
  input  logic [6:0]   gather_fixed_addr,
  input  logic         gather_class_map_ce,
  input  logic [6:0]   gather_class_map_addr,

  input  logic         window_luma_ce,
  input  logic         window_chroma_ce,
  input  logic         window_fixed_ce,
  input  logic         window_class_map_ce,
  input  logic         window_we,
  input  logic [7:0]   window_addr,
  input  logic [127:0] window_wdata,

  output logic [127:0] luma_rdata,
  output logic [63:0]  chroma_rdata,
  output logic [63:0]  fixed_rdata,
  output logic [63:0]  class_map_rdata
);

  // The gather and the register window never use one SRAM in the same
  // cycle, because the window access is held while a gather runs and a
  // gather waits for a window access in flight. The gather port still takes
  // priority here so that a write can never land on a gather read.

  // Stored luma sets
  logic         luma_ce;
  logic         luma_we;
  logic [7:0]   luma_addr;
  logic [127:0] luma_ram_rdata;

  assign luma_ce = gather_luma_ce | window_luma_ce;
  assign luma_we = window_luma_ce & window_we & ~gather_luma_ce;
  assign luma_addr = gather_luma_ce ? gather_luma_addr : window_addr;

  alf_sram_256x128 u_luma_set_ram (
    .clk   (core_clk),
    .ce    (luma_ce),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (window_wdata),
    .rdata (luma_ram_rdata)
  );

  // Stored chroma sets
  logic        chroma_ce;
  logic        chroma_we;
  logic [6:0]  chroma_addr;
  logic [63:0] chroma_ram_rdata;

  assign chroma_ce = gather_chroma_ce | window_chroma_ce;
  assign chroma_we = window_chroma_ce & window_we & ~gather_chroma_ce;
  assign chroma_addr = gather_chroma_ce ? gather_chroma_addr : window_addr[6:0];

  alf_sram_128x64 u_chroma_set_ram (
    .clk   (core_clk),
    .ce    (chroma_ce),
    .we    (chroma_we),
    .addr  (chroma_addr),
    .wdata (window_wdata[63:0]),
    .rdata (chroma_ram_rdata)
  );

  // Fixed filters
  logic        fixed_ce;
  logic        fixed_we;
  logic [6:0]  fixed_addr;
  logic [63:0] fixed_ram_rdata;

  assign fixed_ce = gather_fixed_ce | window_fixed_ce;
  assign fixed_we = window_fixed_ce & window_we & ~gather_fixed_ce;
  assign fixed_addr = gather_fixed_ce ? gather_fixed_addr : window_addr[6:0];

  alf_sram_128x64 u_fixed_ram (
    .clk   (core_clk),
    .ce    (fixed_ce),
    .we    (fixed_we),
    .addr  (fixed_addr),
    .wdata (window_wdata[63:0]),
    .rdata (fixed_ram_rdata)
  );

  // Class map
  logic        class_map_ce;
  logic        class_map_we;
  logic [6:0]  class_map_addr;
  logic [63:0] class_map_ram_rdata;

  assign class_map_ce = gather_class_map_ce | window_class_map_ce;
  assign class_map_we = window_class_map_ce & window_we & ~gather_class_map_ce;
  assign class_map_addr = gather_class_map_ce ? gather_class_map_addr : window_addr[6:0];

  alf_sram_128x64 u_class_map_ram (
    .clk   (core_clk),
    .ce    (class_map_ce),
    .we    (class_map_we),
    .addr  (class_map_addr),
    .wdata (window_wdata[63:0]),
    .rdata (class_map_ram_rdata)
  );

  // Read strobes, one cycle behind the enables
  logic luma_read;
  logic chroma_read;
  logic fixed_read;
  logic class_map_read;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      luma_read <= 1'b0;
      chroma_read <= 1'b0;
      fixed_read <= 1'b0;
      class_map_read <= 1'b0;
    end else begin
      luma_read <= luma_ce & ~luma_we;
      chroma_read <= chroma_ce & ~chroma_we;
      fixed_read <= fixed_ce & ~fixed_we;
      class_map_read <= class_map_ce & ~class_map_we;
    end
  end

  // Output registers
  logic luma_rdata_clk;
  logic chroma_rdata_clk;
  logic fixed_rdata_clk;
  logic class_map_rdata_clk;

  alf_clock_gate u_luma_rdata_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (luma_read),
    .scan_en   (scan_en),
    .gated_clk (luma_rdata_clk)
  );

  alf_clock_gate u_chroma_rdata_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (chroma_read),
    .scan_en   (scan_en),
    .gated_clk (chroma_rdata_clk)
  );

  alf_clock_gate u_fixed_rdata_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (fixed_read),
    .scan_en   (scan_en),
    .gated_clk (fixed_rdata_clk)
  );

  alf_clock_gate u_class_map_rdata_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (class_map_read),
    .scan_en   (scan_en),
    .gated_clk (class_map_rdata_clk)
  );

  always_ff @(posedge luma_rdata_clk) begin
    if (core_reset)
      luma_rdata <= '0;
    else
      luma_rdata <= luma_ram_rdata;
  end

  always_ff @(posedge chroma_rdata_clk) begin
    if (core_reset)
      chroma_rdata <= '0;
    else
      chroma_rdata <= chroma_ram_rdata;
  end

  always_ff @(posedge fixed_rdata_clk) begin
    if (core_reset)
      fixed_rdata <= '0;
    else
      fixed_rdata <= fixed_ram_rdata;
  end

  always_ff @(posedge class_map_rdata_clk) begin
    if (core_reset)
      class_map_rdata <= '0;
    else
      class_map_rdata <= class_map_ram_rdata;
  end

endmodule
