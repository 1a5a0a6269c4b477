// Formal harness: the clock gates of the ten SRAM macros of haarlem_alf (release 1.5)
//
// Run with SBY multiclock on: every solver step is one tick of the global clock, and
// core_clk, cfg_clk, fab_clk and every gated clock are ordinary signals that may change at
// any tick. The ICG's always_latch becomes a $dlatch, transparent while its CLK is low.

// One macro: from the first rising edge of core_clk on, the macro's clock pin rises at a
// rising edge of core_clk exactly when ce_in was 1 just before that edge, and never in
// between core_clk edges.
module alf_gate_check (
  input logic core_clk,
  input logic macro_clk,
  input logic ce_in
);

  logic macro_toggle;       // flips at every rising edge of the macro's clock pin
  logic toggle_at_edge;     // macro_toggle just before the last rising edge of core_clk
  logic ce_at_edge;         // ce_in just before the last rising edge of core_clk
  logic edge_seen = 1'b0;   // a rising edge of core_clk has been seen

  always_ff @(posedge macro_clk) begin
    macro_toggle <= ~macro_toggle;
  end

  always_ff @(posedge core_clk) begin
    toggle_at_edge <= macro_toggle;
    ce_at_edge     <= ce_in;
    edge_seen      <= 1'b1;
  end

  // Number of rising edges of the macro clock since (and including) the last rising edge
  // of core_clk, modulo 2. Each step holds at most one rising edge, so an extra edge
  // shows at the step at which it comes.
  logic macro_edges;

  assign macro_edges = macro_toggle ^ toggle_at_edge;

  // (1) ce_in high at a core_clk edge: the macro clock rises at that edge, and not again
  //     before the next one
  always_comb begin
    if (edge_seen && ce_at_edge) begin
      clocked: assert (macro_edges);
    end
  end

  // (2) ce_in low at a core_clk edge: the macro clock does not rise at that edge, nor
  //     before the next one
  always_comb begin
    if (edge_seen && !ce_at_edge) begin
      gated: assert (!macro_edges);
    end
  end

endmodule

module alf_gate_proof (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         fab_rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  input  logic         stat_valid,
  input  logic [255:0] stat_data,
  input  logic         stat_last,
  input  logic         dec_ready,
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  input  logic         axi_rready
);

  // Functional mode: scan_en held at 0 at every step. Nothing else is assumed: no reset,
  // no protocol on the inputs, any initial state.
  always_comb begin
    functional: assume (!scan_en);
  end

  // The whole top level at its default LANES=12; its outputs are left open, so that only
  // the logic in the cone of the assertions is kept.
  haarlem_alf dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .fab_rst_n    (fab_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (),
    .stat_valid   (stat_valid),
    .stat_ready   (),
    .stat_data    (stat_data),
    .stat_last    (stat_last),
    .dec_valid    (),
    .dec_ready    (dec_ready),
    .dec_data     (),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (),
    .pt_out_data  (),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (axi_rready)
  );

  // The ten macros, by their pins: the checker's core_clk is the top level's own
  alf_gate_check stat_ram0 (
    .core_clk  (core_clk),
    .macro_clk (dut.u_stat_store.u_stat_ram0.u_macro.clk),
    .ce_in     (dut.u_stat_store.u_stat_ram0.u_macro.ce_in)
  );

  alf_gate_check stat_ram1 (
    .core_clk  (core_clk),
    .macro_clk (dut.u_stat_store.u_stat_ram1.u_macro.clk),
    .ce_in     (dut.u_stat_store.u_stat_ram1.u_macro.ce_in)
  );

  alf_gate_check cand_ram0 (
    .core_clk  (core_clk),
    .macro_clk (dut.u_cand_table.u_cand_ram0.u_macro.clk),
    .ce_in     (dut.u_cand_table.u_cand_ram0.u_macro.ce_in)
  );

  alf_gate_check cand_ram1 (
    .core_clk  (core_clk),
    .macro_clk (dut.u_cand_table.u_cand_ram1.u_macro.clk),
    .ce_in     (dut.u_cand_table.u_cand_ram1.u_macro.ce_in)
  );

  alf_gate_check cand_ram2 (
    .core_clk  (core_clk),
    .macro_clk (dut.u_cand_table.u_cand_ram2.u_macro.clk),
    .ce_in     (dut.u_cand_table.u_cand_ram2.u_macro.ce_in)
  );

  alf_gate_check cand_ram3 (
    .core_clk  (core_clk),
    .macro_clk (dut.u_cand_table.u_cand_ram3.u_macro.clk),
    .ce_in     (dut.u_cand_table.u_cand_ram3.u_macro.ce_in)
  );

  alf_gate_check luma_set_ram (
    .core_clk  (core_clk),
    .macro_clk (dut.u_set_store.u_luma_set_ram.u_macro.clk),
    .ce_in     (dut.u_set_store.u_luma_set_ram.u_macro.ce_in)
  );

  alf_gate_check chroma_set_ram (
    .core_clk  (core_clk),
    .macro_clk (dut.u_set_store.u_chroma_set_ram.u_macro.clk),
    .ce_in     (dut.u_set_store.u_chroma_set_ram.u_macro.ce_in)
  );

  alf_gate_check fixed_ram (
    .core_clk  (core_clk),
    .macro_clk (dut.u_set_store.u_fixed_ram.u_macro.clk),
    .ce_in     (dut.u_set_store.u_fixed_ram.u_macro.ce_in)
  );

  alf_gate_check class_map_ram (
    .core_clk  (core_clk),
    .macro_clk (dut.u_set_store.u_class_map_ram.u_macro.clk),
    .ce_in     (dut.u_set_store.u_class_map_ram.u_macro.ce_in)
  );

endmodule
