// AXI4-Lite slave on cfg_clk
//
// One access at a time is taken from the bus and handed to the register
// block on core_clk with a four-phase handshake: req_valid stays high until
// rsp_valid answers, and the next request waits until the core side is idle
// again (req_busy low). The two clocks are synchronous, so the handshake
// signals cross as ordinary timed paths. Taking an access does not wait for
// the core side, so an access dropped by a cfg reset and still running in
// the core only delays the request of the next one.
module alf_axil_slave (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [15:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        req_busy,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  localparam logic [1:0] RespOkay = 2'b00;
  localparam logic [1:0] RespSlverr = 2'b10;

  logic write_ready;
  logic read_ready;
  logic pending;
  logic bvalid;
  logic rvalid;
  logic idle;
  logic core_idle;
  logic write_offer;
  logic write_accept;
  logic read_accept;
  logic request;
  logic core_answer;
  logic reset_answer;
  logic answer;
  logic answer_error;

  // Handshakes
  //
  // The ready outputs are registered, so an access is offered ready one
  // cycle after its valid is seen, and a write offered with a read goes
  // first. A core reset seen in the ready cycle still completes the
  // handshake, and the access is then answered SLVERR.
  assign idle = ~pending & ~write_ready & ~read_ready & ~bvalid & ~rvalid & ~core_reset;
  assign core_idle = ~req_busy & ~rsp_valid & ~core_reset;
  assign write_offer = axi_awvalid & axi_wvalid;
  assign write_accept = write_ready & write_offer;
  assign read_accept = read_ready & axi_arvalid;
  assign request = (write_accept | read_accept | (pending & ~req_valid)) & core_idle;
  assign reset_answer = pending & core_reset;
  assign core_answer = pending & req_valid & rsp_valid & ~core_reset;
  assign answer = reset_answer | core_answer;
  assign answer_error = reset_answer | rsp_error;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      pending <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      write_ready <= idle & write_offer;
      read_ready <= idle & ~write_offer & axi_arvalid;

      if (write_accept | read_accept) begin
        pending <= 1'b1;
        req_write <= write_accept;
      end else if (answer) begin
        pending <= 1'b0;
      end

      if (request)
        req_valid <= 1'b1;
      else if (answer)
        req_valid <= 1'b0;

      if (answer & req_write)
        bvalid <= 1'b1;
      else if (axi_bready)
        bvalid <= 1'b0;

      if (answer & ~req_write)
        rvalid <= 1'b1;
      else if (axi_rready)
        rvalid <= 1'b0;
    end
  end

  // Ports
  //
  // cfg_reset forces the handshake outputs low in its first cycle as well,
  // before the registers have cleared.
  assign axi_awready = write_ready & ~cfg_reset;
  assign axi_wready = write_ready & ~cfg_reset;
  assign axi_arready = read_ready & ~cfg_reset;
  assign axi_bvalid = bvalid & ~cfg_reset;
  assign axi_rvalid = rvalid & ~cfg_reset;

  // Request fields
  //
  // Addresses are word aligned, so their two low bits are not used.
  logic request_clk;
  logic unused_address_bits;

  assign unused_address_bits = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  alf_clock_gate u_request_gate (
    .clk       (cfg_clk),
    .reset     (cfg_reset),
    .enable    (write_accept | read_accept),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (cfg_reset) begin
      req_addr <= '0;
      req_wdata <= '0;
      req_wstrb <= '0;
    end else if (write_accept) begin
      req_addr <= axi_awaddr[15:2];
      req_wdata <= axi_wdata;
      req_wstrb <= axi_wstrb;
    end else begin
      req_addr <= axi_araddr[15:2];
      req_wdata <= '0;
      req_wstrb <= '0;
    end
  end

  // Response fields
  logic response_clk;

  alf_clock_gate u_response_gate (
    .clk       (cfg_clk),
    .reset     (cfg_reset),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (cfg_reset) begin
      axi_bresp <= RespOkay;
      axi_rresp <= RespOkay;
      axi_rdata <= '0;
    end else if (req_write) begin
      axi_bresp <= answer_error ? RespSlverr : RespOkay;
    end else begin
      axi_rresp <= answer_error ? RespSlverr : RespOkay;
      axi_rdata <= reset_answer ? 32'd0 : rsp_rdata;
    end
  end

endmodule
