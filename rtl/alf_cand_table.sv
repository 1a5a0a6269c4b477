// Candidate table and gather
//
// The table holds, for every luma class and chroma component, one row per
// coefficient with that coefficient of every candidate (byte k is candidate
// k). At picture start the gather reads the class map, the fixed filters and
// the eight ring slots of each set SRAM, transposes one class at a time in a
// buffer and writes the rows. All gather steps are fixed offsets of two step
// counters, 32 cycles per luma class, so the loads of one class and the row
// writes of the previous one interleave without a stall.
module alf_cand_table (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         gather_start,
  input  logic [2:0]   gather_slot,
  output logic         gather_done,

  output logic         gather_luma_ce,
  output logic [7:0]   gather_luma_addr,
  output logic         gather_chroma_ce,
  output logic [6:0]   gather_chroma_addr,
  output logic         gather_fixed_ce,
  output logic [6:0]   gather_fixed_addr,
  output logic         gather_class_map_ce,
  output logic [6:0]   gather_class_map_addr,
  input  logic [127:0] luma_rdata,
  input  logic [63:0]  chroma_rdata,
  input  logic [63:0]  fixed_rdata,
  input  logic [63:0]  class_map_rdata,

  input  logic         table_rd_en,
  input  logic [8:0]   table_rd_addr,
  output logic [191:0] table_rd_data
);

  // Step counters
  //
  // A class-map read issued at step n loads the buffer at the end of cycle
  // n + 6 of the gather, a set read at the end of cycle n + 3, and a row
  // issued at write_step n is sampled at the end of cycle n - 1. write_step
  // runs two ahead of step, so class c is sampled at write_step 32 (c + 1)
  // + j. This puts rows 0 to 7 of a class ahead of the next class's first
  // low load, rows 8 to 12 ahead of its first high load, and every set load
  // between the previous class's row 12 and this class's row 0, so the
  // buffer is never overwritten before it is read.
  localparam logic [9:0] LumaSteps = 10'd800;
  localparam logic [9:0] SetFirst = 10'd11;
  localparam logic [9:0] SetLast = 10'd18;
  localparam logic [6:0] CbReadBlock = 7'd101;
  localparam logic [6:0] CbRowBlock = 7'd103;
  localparam logic [6:0] CrReadBlock = 7'd104;
  localparam logic [6:0] CrRowBlock = 7'd106;
  localparam logic [9:0] LumaRowFirst = 10'd32;
  localparam logic [9:0] LumaRowEnd = 10'd832;
  localparam logic [9:0] DoneStep = 10'd856;

  logic       gathering;
  logic [9:0] step;
  logic [9:0] write_step;
  logic [2:0] slot_base;
  logic       pipe_clk;

  alf_clock_gate u_pipe_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (gathering | gather_start),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      gathering <= 1'b0;
      gather_done <= 1'b0;
    end else begin
      gathering <= gather_start | (gathering & (write_step != DoneStep));
      gather_done <= gathering & (write_step == DoneStep);
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (core_reset) begin
      step <= '0;
      write_step <= '0;
      slot_base <= '0;
    end else if (gather_start) begin
      step <= 10'd0;
      write_step <= 10'd2;
      slot_base <= gather_slot;
    end else begin
      step <= step + 10'd1;
      write_step <= write_step + 10'd1;
    end
  end

  // Step decode
  logic       class_map_issue;
  logic [4:0] issue_class;
  logic       issue_high;
  logic [3:0] issue_set;
  logic       set_issue;
  logic [2:0] set_age;
  logic       cb_issue;
  logic       cr_issue;
  logic       luma_row_issue;
  logic       cb_row_issue;
  logic       cr_row_issue;
  logic [3:0] row_coef;

  assign issue_class = step[9:5];
  assign issue_high = step[4];
  assign issue_set = step[3:0];
  assign class_map_issue = gathering & (step < LumaSteps);
  assign set_issue = class_map_issue & ({5'd0, step[4:0]} >= SetFirst) & ({5'd0, step[4:0]} <= SetLast);
  assign set_age = step[2:0] - SetFirst[2:0];
  assign cb_issue = gathering & (write_step[9:3] == CbReadBlock);
  assign cr_issue = gathering & (write_step[9:3] == CrReadBlock);
  assign luma_row_issue = gathering & (write_step >= LumaRowFirst) & (write_step < LumaRowEnd) & (write_step[4:0] < 5'd13);
  assign cb_row_issue = gathering & (write_step[9:3] == CbRowBlock) & (write_step[2:0] != 3'd7);
  assign cr_row_issue = gathering & (write_step[9:3] == CrRowBlock) & (write_step[2:0] != 3'd7);
  assign row_coef = luma_row_issue ? write_step[3:0] : {1'b0, write_step[2:0]};

  // Class map and fixed filter reads
  logic [2:0] map_byte [3];
  logic       map_high [3];
  logic [3:0] map_set  [3];
  logic       map_valid [2];
  logic [7:0] map_entry;
  logic       fixed_high [3];
  logic [3:0] fixed_set  [3];
  logic       fixed_valid [2];

  assign map_entry = class_map_rdata[8 * map_byte[2] +: 8];

  always_ff @(posedge pipe_clk) begin
    if (core_reset) begin
      gather_class_map_ce <= 1'b0;
      gather_class_map_addr <= '0;
      map_byte[0] <= '0;
      map_high[0] <= 1'b0;
      map_set[0] <= '0;
      map_byte[1] <= '0;
      map_high[1] <= 1'b0;
      map_set[1] <= '0;
      map_byte[2] <= '0;
      map_high[2] <= 1'b0;
      map_set[2] <= '0;
      map_valid[0] <= 1'b0;
      map_valid[1] <= 1'b0;
      gather_fixed_ce <= 1'b0;
      gather_fixed_addr <= '0;
      fixed_high[0] <= 1'b0;
      fixed_set[0] <= '0;
      fixed_high[1] <= 1'b0;
      fixed_set[1] <= '0;
      fixed_high[2] <= 1'b0;
      fixed_set[2] <= '0;
      fixed_valid[0] <= 1'b0;
      fixed_valid[1] <= 1'b0;
    end else begin
      gather_class_map_ce <= class_map_issue;
      gather_class_map_addr <= {1'b0, issue_set, issue_class[4:3]};
      map_byte[0] <= issue_class[2:0];
      map_high[0] <= issue_high;
      map_set[0] <= issue_set;
      map_valid[0] <= gather_class_map_ce;
      map_byte[1] <= map_byte[0];
      map_high[1] <= map_high[0];
      map_set[1] <= map_set[0];
      map_valid[1] <= map_valid[0];
      map_byte[2] <= map_byte[1];
      map_high[2] <= map_high[1];
      map_set[2] <= map_set[1];

      gather_fixed_ce <= map_valid[1];
      gather_fixed_addr <= {map_entry[5:0], map_high[2]};
      fixed_high[0] <= map_high[2];
      fixed_set[0] <= map_set[2];
      fixed_valid[0] <= gather_fixed_ce;
      fixed_high[1] <= fixed_high[0];
      fixed_set[1] <= fixed_set[0];
      fixed_valid[1] <= fixed_valid[0];
      fixed_high[2] <= fixed_high[1];
      fixed_set[2] <= fixed_set[1];
    end
  end

  // Ring slot reads
  //
  // The slot of age a is slot_base - 1 - a, which is slot_base + ~a, and
  // age 7 then lands on slot_base itself, the new-set slot.
  logic [2:0] luma_age          [3];
  logic       luma_read_valid   [2];
  logic [2:0] chroma_age        [3];
  logic       chroma_read_valid [2];
  logic [2:0] chroma_index;
  logic       chroma_component;

  assign chroma_index = write_step[2:0];
  assign chroma_component = cr_issue;

  always_ff @(posedge pipe_clk) begin
    if (core_reset) begin
      gather_luma_ce <= 1'b0;
      gather_luma_addr <= '0;
      luma_age[0] <= '0;
      luma_age[1] <= '0;
      luma_age[2] <= '0;
      luma_read_valid[0] <= 1'b0;
      luma_read_valid[1] <= 1'b0;
      gather_chroma_ce <= 1'b0;
      gather_chroma_addr <= '0;
      chroma_age[0] <= '0;
      chroma_age[1] <= '0;
      chroma_age[2] <= '0;
      chroma_read_valid[0] <= 1'b0;
      chroma_read_valid[1] <= 1'b0;
    end else begin
      gather_luma_ce <= set_issue;
      gather_luma_addr <= {slot_base + ~set_age, issue_class};
      luma_age[0] <= set_age;
      luma_read_valid[0] <= gather_luma_ce;
      luma_age[1] <= luma_age[0];
      luma_read_valid[1] <= luma_read_valid[0];
      luma_age[2] <= luma_age[1];

      gather_chroma_ce <= cb_issue | cr_issue;
      gather_chroma_addr <= {3'b000, slot_base + ~chroma_index, chroma_component};
      chroma_age[0] <= chroma_index;
      chroma_read_valid[0] <= gather_chroma_ce;
      chroma_age[1] <= chroma_age[0];
      chroma_read_valid[1] <= chroma_read_valid[0];
      chroma_age[2] <= chroma_age[1];
    end
  end

  // Load strobes for the class buffer
  logic fixed_load;
  logic luma_load;
  logic chroma_load;

  assign fixed_load = fixed_valid[1];
  assign luma_load = luma_read_valid[1];
  assign chroma_load = chroma_read_valid[1];

  // Luma set rows carry 13 coefficients in 16 bytes, and the class map
  // holds filter numbers 0 to 63 in whole bytes.
  logic unused_read_bits;

  assign unused_read_bits = ^{luma_rdata[127:104], map_entry[7:6]};

  // Class buffer
  //
  // Fixed candidate k keeps coefficients 0 to 7 in fixed_low[k] and 8 to 12
  // in fixed_high_coef[k]. Set candidate 16 + a keeps all 13 in set_coef[a].
  // Chroma candidate k goes into fixed_low[k], so a chroma row reads the
  // same bytes as a luma row and only clears bytes 8 to 23.
  logic [63:0]  fixed_low       [16];
  logic [39:0]  fixed_high_coef [16];
  logic [103:0] set_coef        [8];

  for (genvar k = 0; k < 16; k++) begin : g_fixed_buffer
    logic        low_load;
    logic        high_load;
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_value;
    logic [39:0] high_value;

    assign low_load = (fixed_load & ~fixed_high[2] & (fixed_set[2] == 4'(k))) | (chroma_load & ({1'b0, chroma_age[2]} == 4'(k)));
    assign high_load = fixed_load & fixed_high[2] & (fixed_set[2] == 4'(k));

    alf_clock_gate u_low_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (low_load),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    alf_clock_gate u_high_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (high_load),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (core_reset)
        low_value <= '0;
      else if (chroma_load)
        low_value <= chroma_rdata;
      else
        low_value <= fixed_rdata;
    end

    always_ff @(posedge high_clk) begin
      if (core_reset)
        high_value <= '0;
      else
        high_value <= fixed_rdata[39:0];
    end

    assign fixed_low[k] = low_value;
    assign fixed_high_coef[k] = high_value;
  end

  for (genvar a = 0; a < 8; a++) begin : g_set_buffer
    logic         set_load;
    logic         set_clk;
    logic [103:0] set_value;

    assign set_load = luma_load & (luma_age[2] == 3'(a));

    alf_clock_gate u_set_gate (
      .clk       (core_clk),
      .reset     (core_reset),
      .enable    (set_load),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      if (core_reset)
        set_value <= '0;
      else
        set_value <= luma_rdata[103:0];
    end

    assign set_coef[a] = set_value;
  end

  // Row select
  logic        row_pending;
  logic        row_chroma;
  logic [12:0] row_select;

  always_ff @(posedge pipe_clk) begin
    if (core_reset) begin
      row_pending <= 1'b0;
      row_chroma <= 1'b0;
      row_select <= '0;
    end else begin
      row_pending <= luma_row_issue | cb_row_issue | cr_row_issue;
      row_chroma <= cb_row_issue | cr_row_issue;
      row_select <= 13'd1 << row_coef;
    end
  end

  // Transpose one coefficient across the candidates
  logic [103:0] candidate_coef [24];
  logic [191:0] row_data;

  for (genvar k = 0; k < 16; k++) begin : g_fixed_candidate
    assign candidate_coef[k] = {fixed_high_coef[k], fixed_low[k]};
  end

  for (genvar a = 0; a < 8; a++) begin : g_set_candidate
    assign candidate_coef[16 + a] = set_coef[a];
  end

  always_comb begin
    row_data = '0;
    for (int k = 0; k < 24; k++) begin
      for (int j = 0; j < 13; j++) begin
        row_data[8 * k +: 8] = row_data[8 * k +: 8] | ({8{row_select[j]}} & candidate_coef[k][8 * j +: 8]);
      end
    end
    if (row_chroma)
      row_data[191:64] = '0;
  end

  // Table write port
  logic         table_write;
  logic [8:0]   table_write_addr;
  logic [8:0]   next_row;
  logic [191:0] table_write_data;
  logic         write_clk;

  alf_clock_gate u_write_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (row_pending),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (core_reset) begin
      table_write <= 1'b0;
      next_row <= '0;
    end else begin
      table_write <= row_pending;
      if (gather_start)
        next_row <= '0;
      else if (row_pending)
        next_row <= next_row + 9'd1;
    end
  end

  always_ff @(posedge write_clk) begin
    if (core_reset) begin
      table_write_addr <= '0;
      table_write_data <= '0;
    end else begin
      table_write_addr <= next_row;
      table_write_data <= row_data;
    end
  end

  // Table SRAMs
  //
  // Rows 0 to 255 are bank 0 (u_cand_ram0 with bits 127:0, u_cand_ram2 with
  // bits 191:128), rows 256 to 338 bank 1 (u_cand_ram1, u_cand_ram3). A
  // read goes from the request straight to the macros so that the row
  // register is loaded two cycles after the request.
  logic         bank0_ce;
  logic         bank1_ce;
  logic [7:0]   ram_addr;
  logic [127:0] ram0_rdata;
  logic [127:0] ram1_rdata;
  logic [127:0] ram2_rdata;
  logic [127:0] ram3_rdata;
  logic [127:0] ram_upper_wdata;

  assign bank0_ce = table_write ? ~table_write_addr[8] : (table_rd_en & ~table_rd_addr[8]);
  assign bank1_ce = table_write ? table_write_addr[8] : (table_rd_en & table_rd_addr[8]);
  assign ram_addr = table_write ? table_write_addr[7:0] : table_rd_addr[7:0];
  assign ram_upper_wdata = {64'd0, table_write_data[191:128]};

  alf_sram_256x128 u_cand_ram0 (
    .clk   (core_clk),
    .ce    (bank0_ce),
    .we    (table_write),
    .addr  (ram_addr),
    .wdata (table_write_data[127:0]),
    .rdata (ram0_rdata)
  );

  alf_sram_256x128 u_cand_ram1 (
    .clk   (core_clk),
    .ce    (bank1_ce),
    .we    (table_write),
    .addr  (ram_addr),
    .wdata (table_write_data[127:0]),
    .rdata (ram1_rdata)
  );

  alf_sram_256x128 u_cand_ram2 (
    .clk   (core_clk),
    .ce    (bank0_ce),
    .we    (table_write),
    .addr  (ram_addr),
    .wdata (ram_upper_wdata),
    .rdata (ram2_rdata)
  );

  alf_sram_256x128 u_cand_ram3 (
    .clk   (core_clk),
    .ce    (bank1_ce),
    .we    (table_write),
    .addr  (ram_addr),
    .wdata (ram_upper_wdata),
    .rdata (ram3_rdata)
  );

  // Read row register
  //
  // The upper half of u_cand_ram2 and u_cand_ram3 is written with zero and
  // never read.
  logic read_pending;
  logic read_bank;
  logic read_clk;
  logic unused_upper_bits;

  assign unused_upper_bits = ^{ram2_rdata[127:64], ram3_rdata[127:64]};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      read_pending <= table_rd_en & ~table_write;
      read_bank <= table_rd_addr[8];
    end
  end

  alf_clock_gate u_read_gate (
    .clk       (core_clk),
    .reset     (core_reset),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_reset)
      table_rd_data <= '0;
    else if (read_bank)
      table_rd_data <= {ram3_rdata[63:0], ram1_rdata};
    else
      table_rd_data <= {ram2_rdata[63:0], ram0_rdata};
  end

endmodule
