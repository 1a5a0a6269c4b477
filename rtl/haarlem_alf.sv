// Haarlem-ALF top level

module haarlem_alf #(
  parameter int LANES = 12
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fab_rst_n,

  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // statistics in
  input  logic         stat_valid,
  output logic         stat_ready,
  input  logic [255:0] stat_data,
  input  logic         stat_last,

  // decision records out
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  // pass-through
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  // AXI4-Lite slave
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  localparam int TERM_GROUPS = (LANES + 3) / 4;

  // Scan chains are stitched after placement and replace this tie
  assign scan_out = '0;

  // Reset synchronizers
  logic core_reset;
  logic cfg_reset;
  logic fab_reset;

  alf_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .reset      (core_reset)
  );

  alf_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .reset_in_n (cfg_rst_n),
    .reset      (cfg_reset)
  );

  alf_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .reset_in_n (fab_rst_n),
    .reset      (fab_reset)
  );

  // Configuration access
  logic        req_valid;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        req_busy;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;

  alf_axil_slave u_axil_slave (
    .cfg_clk     (cfg_clk),
    .cfg_reset   (cfg_reset),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .req_busy    (req_busy),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .rsp_rdata   (rsp_rdata)
  );

  // Configuration registers, set store and candidate table
  logic         picture_update;
  logic         gather_request;
  logic         picture_open;
  logic         error_length;
  logic         error_repair;
  logic         error_forced;
  logic [23:0]  luma_valid;
  logic [7:0]   chroma_valid;
  logic [767:0] rate_terms;
  logic         gather_start;
  logic [2:0]   gather_slot;
  logic         gather_done;

  logic         window_luma_ce;
  logic         window_chroma_ce;
  logic         window_fixed_ce;
  logic         window_class_map_ce;
  logic         window_we;
  logic [7:0]   window_addr;
  logic [127:0] window_wdata;
  logic [127:0] luma_rdata;
  logic [63:0]  chroma_rdata;
  logic [63:0]  fixed_rdata;
  logic [63:0]  class_map_rdata;

  logic         gather_luma_ce;
  logic [7:0]   gather_luma_addr;
  logic         gather_chroma_ce;
  logic [6:0]   gather_chroma_addr;
  logic         gather_fixed_ce;
  logic [6:0]   gather_fixed_addr;
  logic         gather_class_map_ce;
  logic [6:0]   gather_class_map_addr;

  logic         table_rd_en;
  logic [8:0]   table_rd_addr;
  logic [191:0] table_rd_data;

  alf_regs #(
    .LANES (LANES)
  ) u_regs (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .req_wstrb           (req_wstrb),
    .req_busy            (req_busy),
    .rsp_valid           (rsp_valid),
    .rsp_error           (rsp_error),
    .rsp_rdata           (rsp_rdata),
    .picture_update      (picture_update),
    .gather_request      (gather_request),
    .picture_open        (picture_open),
    .error_length        (error_length),
    .error_repair        (error_repair),
    .error_forced        (error_forced),
    .luma_valid          (luma_valid),
    .chroma_valid        (chroma_valid),
    .rate_terms          (rate_terms),
    .gather_start        (gather_start),
    .gather_slot         (gather_slot),
    .gather_done         (gather_done),
    .window_luma_ce      (window_luma_ce),
    .window_chroma_ce    (window_chroma_ce),
    .window_fixed_ce     (window_fixed_ce),
    .window_class_map_ce (window_class_map_ce),
    .window_we           (window_we),
    .window_addr         (window_addr),
    .window_wdata        (window_wdata),
    .luma_rdata          (luma_rdata),
    .chroma_rdata        (chroma_rdata),
    .fixed_rdata         (fixed_rdata),
    .class_map_rdata     (class_map_rdata)
  );

  alf_set_store u_set_store (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .gather_luma_ce        (gather_luma_ce),
    .gather_luma_addr      (gather_luma_addr),
    .gather_chroma_ce      (gather_chroma_ce),
    .gather_chroma_addr    (gather_chroma_addr),
    .gather_fixed_ce       (gather_fixed_ce),
    .gather_fixed_addr     (gather_fixed_addr),
    .gather_class_map_ce   (gather_class_map_ce),
    .gather_class_map_addr (gather_class_map_addr),
    .window_luma_ce        (window_luma_ce),
    .window_chroma_ce      (window_chroma_ce),
    .window_fixed_ce       (window_fixed_ce),
    .window_class_map_ce   (window_class_map_ce),
    .window_we             (window_we),
    .window_addr           (window_addr),
    .window_wdata          (window_wdata),
    .luma_rdata            (luma_rdata),
    .chroma_rdata          (chroma_rdata),
    .fixed_rdata           (fixed_rdata),
    .class_map_rdata       (class_map_rdata)
  );

  alf_cand_table u_cand_table (
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .gather_start          (gather_start),
    .gather_slot           (gather_slot),
    .gather_done           (gather_done),
    .gather_luma_ce        (gather_luma_ce),
    .gather_luma_addr      (gather_luma_addr),
    .gather_chroma_ce      (gather_chroma_ce),
    .gather_chroma_addr    (gather_chroma_addr),
    .gather_fixed_ce       (gather_fixed_ce),
    .gather_fixed_addr     (gather_fixed_addr),
    .gather_class_map_ce   (gather_class_map_ce),
    .gather_class_map_addr (gather_class_map_addr),
    .luma_rdata            (luma_rdata),
    .chroma_rdata          (chroma_rdata),
    .fixed_rdata           (fixed_rdata),
    .class_map_rdata       (class_map_rdata),
    .table_rd_en           (table_rd_en),
    .table_rd_addr         (table_rd_addr),
    .table_rd_data         (table_rd_data)
  );

  // Statistics ingest and store
  logic         store_write;
  logic         store_write_bank;
  logic [7:0]   store_write_addr;
  logic [255:0] store_write_data;
  logic [1:0]   bank_pending;
  logic         bank_take;
  logic         take_bank;
  logic         bank_release;
  logic         release_bank;
  logic [31:0]  header_ctu_index;
  logic [1:0]   header_first;
  logic [1:0]   header_last;
  logic [215:0] header_exponent;
  logic         stat_read;
  logic         stat_read_bank;
  logic [7:0]   stat_read_addr;
  logic [239:0] stat_word;

  alf_stat_ingest u_stat_ingest (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_data        (stat_data),
    .stat_last        (stat_last),
    .store_write      (store_write),
    .store_write_bank (store_write_bank),
    .store_write_addr (store_write_addr),
    .store_write_data (store_write_data),
    .bank_pending     (bank_pending),
    .bank_take        (bank_take),
    .take_bank        (take_bank),
    .bank_release     (bank_release),
    .release_bank     (release_bank),
    .header_ctu_index (header_ctu_index),
    .header_first     (header_first),
    .header_last      (header_last),
    .header_exponent  (header_exponent),
    .error_length     (error_length)
  );

  alf_stat_store u_stat_store (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .write_en   (store_write),
    .write_bank (store_write_bank),
    .write_addr (store_write_addr),
    .write_data (store_write_data),
    .read_en    (stat_read),
    .read_bank  (stat_read_bank),
    .read_addr  (stat_read_addr),
    .read_data  (stat_word)
  );

  // Sequencer
  logic                    lane_valid;
  logic                    lane_first;
  logic                    lane_cross;
  logic [1:0]              lane_pass;
  logic [191:0]            lane_row;
  logic [20*TERM_GROUPS-1:0] lane_term;
  logic                    tag_valid;
  logic [1:0]              tag_component;
  logic [3:0]              tag_exponent;
  logic                    tag_first;
  logic                    tag_final;
  logic                    record_space;
  logic                    decision_idle;
  logic                    record_push;
  logic                    record_ended;
  logic                    ctu_start;
  logic [15:0]             ctu_index;
  logic [15:0]             ctu_picture;
  logic                    ctu_started;
  logic                    ctu_ended;

  alf_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .bank_pending     (bank_pending),
    .bank_take        (bank_take),
    .take_bank        (take_bank),
    .bank_release     (bank_release),
    .release_bank     (release_bank),
    .header_ctu_index (header_ctu_index),
    .header_first     (header_first),
    .header_last      (header_last),
    .header_exponent  (header_exponent),
    .stat_read        (stat_read),
    .stat_read_bank   (stat_read_bank),
    .stat_read_addr   (stat_read_addr),
    .stat_word        (stat_word),
    .table_rd_en      (table_rd_en),
    .table_rd_addr    (table_rd_addr),
    .table_rd_data    (table_rd_data),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_cross       (lane_cross),
    .lane_pass        (lane_pass),
    .lane_row         (lane_row),
    .lane_term        (lane_term),
    .tag_valid        (tag_valid),
    .tag_component    (tag_component),
    .tag_exponent     (tag_exponent),
    .tag_first        (tag_first),
    .tag_final        (tag_final),
    .record_space     (record_space),
    .decision_idle    (decision_idle),
    .record_push      (record_push),
    .record_ended     (record_ended),
    .ctu_start        (ctu_start),
    .ctu_index        (ctu_index),
    .ctu_picture      (ctu_picture),
    .ctu_started      (ctu_started),
    .ctu_ended        (ctu_ended),
    .picture_update   (picture_update),
    .gather_request   (gather_request),
    .gather_done      (gather_done),
    .error_repair     (error_repair),
    .error_forced     (error_forced),
    .picture_open     (picture_open)
  );

  // Distortion lanes
  logic [32*LANES-1:0] row_sum;
  logic [8*LANES-1:0]  row_coef;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    alf_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk       (core_clk),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .in_valid  (lane_valid),
      .in_first  (lane_first),
      .in_cross  (lane_cross),
      .in_pass   (lane_pass),
      .table_row (lane_row),
      .term      (lane_term[20 * (l / 4) +: 20]),
      .row_sum   (row_sum[32 * l +: 32]),
      .row_coef  (row_coef[8 * l +: 8])
    );
  end

  // Outer multiply and costs
  logic        update_valid;
  logic        update_final;
  logic [5:0]  update_candidate;
  logic [63:0] update_cost;

  alf_cost #(
    .LANES (LANES)
  ) u_cost (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .tag_valid        (tag_valid),
    .tag_component    (tag_component),
    .tag_pass         (lane_pass),
    .tag_exponent     (tag_exponent),
    .tag_first        (tag_first),
    .tag_final        (tag_final),
    .row_sum          (row_sum),
    .row_coef         (row_coef),
    .update_valid     (update_valid),
    .update_final     (update_final),
    .update_candidate (update_candidate),
    .update_cost      (update_cost)
  );

  // Decision
  alf_decision u_decision (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .update_valid     (update_valid),
    .update_final     (update_final),
    .update_candidate (update_candidate),
    .update_cost      (update_cost),
    .luma_valid       (luma_valid),
    .chroma_valid     (chroma_valid),
    .rate_terms       (rate_terms),
    .ctu_start        (ctu_start),
    .ctu_bank         (take_bank),
    .ctu_index        (ctu_index),
    .ctu_picture      (ctu_picture),
    .ctu_started      (ctu_started),
    .ctu_ended        (ctu_ended),
    .record_space     (record_space),
    .decision_idle    (decision_idle),
    .record_push      (record_push),
    .record_ended     (record_ended),
    .dec_valid        (dec_valid),
    .dec_ready        (dec_ready),
    .dec_data         (dec_data)
  );

  // Pass-through
  alf_pass_through u_pass_through (
    .fab_clk      (fab_clk),
    .fab_reset    (fab_reset),
    .scan_en      (scan_en),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

endmodule
