// Ping-pong statistics store, two 256x256 SRAMs that the ingest and the sequencer use one each

module alf_stat_store (
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic         write_en,
  input  logic         write_bank,
  input  logic [7:0]   write_addr,
  input  logic [255:0] write_data,

  input  logic         read_en,
  input  logic         read_bank,
  input  logic [7:0]   read_addr,

  // SRAM output, one cycle after read_en
  output logic [239:0] read_data
);

  logic         write_0;
  logic         write_1;
  logic         read_0;
  logic         read_1;
  logic [255:0] rdata_0;
  logic [255:0] rdata_1;

  assign write_0 = write_en & ~write_bank;
  assign write_1 = write_en & write_bank;
  assign read_0  = read_en & ~read_bank;
  assign read_1  = read_en & read_bank;

  alf_sram_256x256 u_stat_ram0 (
    .clk   (core_clk),
    .ce    (write_0 | read_0),
    .we    (write_0),
    .addr  (write_0 ? write_addr : read_addr),
    .wdata (write_data),
    .rdata (rdata_0)
  );

  alf_sram_256x256 u_stat_ram1 (
    .clk   (core_clk),
    .ce    (write_1 | read_1),
    .we    (write_1),
    .addr  (write_1 ? write_addr : read_addr),
    .wdata (write_data),
    .rdata (rdata_1)
  );

  // The ingest and the sequencer never share a bank
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(write_en && read_en && write_bank == read_bank));
    end
  end

  // Output of the bank read in the last cycle
  logic read_bank_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_bank_q <= 1'b0;
    end else begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = read_bank_q ? rdata_1[239:0] : rdata_0[239:0];

endmodule
