// Duty counters for the SRAM macros and clock gates of haarlem_alf under its top-level testbench

`timescale 1ns/1ps

// Window, clocks and ports
//
// We open the window at the first core_clk edge that samples core_rst_n high and keep it open to
// the end of the run. Every probe holds the sample of its last edge and books it at its next edge,
// when the opening time is surely known, so an edge in the same time step as the opening edge
// counts on every clock. The edge at which the bench calls $finish is left out everywhere,
// because not every process may have seen it.
module duty_monitor;

  bit opened = 1'b0;
  realtime open_time = 0.0;

  function automatic bit in_window(realtime edge_time);
    return opened && edge_time >= open_time;
  endfunction

  function automatic bit before_end(realtime edge_time);
    return edge_time >= 0.0 && edge_time < $realtime;
  endfunction

  longint core_cycles = 0;
  longint core_run_cycles = 0;
  longint packets = 0;
  longint records = 0;
  realtime core_time = -1.0;
  bit core_packet;
  bit core_record;

  function automatic void book_core();
    if (core_time < 0.0)
      return;
    core_run_cycles++;
    if (in_window(core_time)) begin
      core_cycles++;
      packets += core_packet;
      records += core_record;
    end
  endfunction

  always @(posedge haarlem_alf_tb.dut.core_clk) begin
    if (!opened && haarlem_alf_tb.dut.core_rst_n === 1'b1) begin
      opened = 1'b1;
      open_time = $realtime;
    end
    book_core();
    core_time = $realtime;
    core_packet = haarlem_alf_tb.dut.stat_valid === 1'b1 && haarlem_alf_tb.dut.stat_ready === 1'b1
                  && haarlem_alf_tb.dut.stat_last === 1'b1;
    core_record = haarlem_alf_tb.dut.dec_valid === 1'b1 && haarlem_alf_tb.dut.dec_ready === 1'b1;
  end

  longint cfg_cycles = 0;
  longint cfg_run_cycles = 0;
  realtime cfg_time = -1.0;

  function automatic void book_cfg();
    if (cfg_time < 0.0)
      return;
    cfg_run_cycles++;
    cfg_cycles += in_window(cfg_time);
  endfunction

  always @(posedge haarlem_alf_tb.dut.cfg_clk) begin
    book_cfg();
    cfg_time = $realtime;
  end

  longint fab_cycles = 0;
  longint fab_run_cycles = 0;
  realtime fab_time = -1.0;

  function automatic void book_fab();
    if (fab_time < 0.0)
      return;
    fab_run_cycles++;
    fab_cycles += in_window(fab_time);
  endfunction

  always @(posedge haarlem_alf_tb.dut.fab_clk) begin
    book_fab();
    fab_time = $realtime;
  end

  final begin
    if (before_end(core_time))
      book_core();
    if (before_end(cfg_time))
      book_cfg();
    if (before_end(fab_time))
      book_fab();
    $display("DUTY window %0d %0.3f %0.3f", opened, open_time, $realtime);
    $display("DUTY clock core_clk %0d %0d", core_cycles, core_run_cycles);
    $display("DUTY clock cfg_clk %0d %0d", cfg_cycles, cfg_run_cycles);
    $display("DUTY clock fab_clk %0d %0d", fab_cycles, fab_run_cycles);
    $display("DUTY port packets %0d", packets);
    $display("DUTY port records %0d", records);
  end

endmodule

// SRAM macro pins
//
// Sampled at the macro's own clk, as its model samples them. A toggle is any change of ce_in,
// we_in, addr_in or wd_in from the previous edge, X included.
module duty_sram_probe #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 256
) (
  input logic                 clk,
  input logic                 ce_in,
  input logic                 we_in,
  input logic [ADDR_BITS-1:0] addr_in,
  input logic [DATA_BITS-1:0] wd_in
);

  longint cycles = 0;
  longint enabled = 0;
  longint written = 0;
  longint toggled = 0;
  longint run_cycles = 0;
  longint run_enabled = 0;
  longint run_written = 0;
  longint run_toggled = 0;

  logic [ADDR_BITS+DATA_BITS+1:0] pins;
  logic [ADDR_BITS+DATA_BITS+1:0] last_pins;
  bit sampled = 1'b0;
  realtime held_time = -1.0;
  bit held_enabled;
  bit held_written;
  bit held_toggled;

  function automatic void book();
    if (held_time < 0.0)
      return;
    run_cycles++;
    run_enabled += held_enabled;
    run_written += held_written;
    run_toggled += held_toggled;
    if (duty_monitor.in_window(held_time)) begin
      cycles++;
      enabled += held_enabled;
      written += held_written;
      toggled += held_toggled;
    end
  endfunction

  always @(posedge clk) begin
    book();
    pins = {ce_in, we_in, addr_in, wd_in};
    held_time = $realtime;
    held_enabled = ce_in === 1'b1;
    held_written = ce_in === 1'b1 && we_in === 1'b1;
    held_toggled = sampled && pins !== last_pins;
    last_pins = pins;
    sampled = 1'b1;
  end

  final begin
    if (duty_monitor.before_end(held_time))
      book();
    $display("DUTY sram %m %0d %0d %0d %0d %0d %0d %0d %0d", cycles, enabled, written, toggled,
             run_cycles, run_enabled, run_written, run_toggled);
  end

endmodule

// Clock gate enable, sampled at the gate's CLK
module duty_gate_probe (
  input logic CLK,
  input logic ENA
);

  longint cycles = 0;
  longint enabled = 0;
  longint toggled = 0;
  longint run_cycles = 0;
  longint run_enabled = 0;
  longint run_toggled = 0;

  logic last_enable;
  bit sampled = 1'b0;
  realtime held_time = -1.0;
  bit held_enabled;
  bit held_toggled;

  function automatic void book();
    if (held_time < 0.0)
      return;
    run_cycles++;
    run_enabled += held_enabled;
    run_toggled += held_toggled;
    if (duty_monitor.in_window(held_time)) begin
      cycles++;
      enabled += held_enabled;
      toggled += held_toggled;
    end
  endfunction

  always @(posedge CLK) begin
    book();
    held_time = $realtime;
    held_enabled = ENA === 1'b1;
    held_toggled = sampled && ENA !== last_enable;
    last_enable = ENA;
    sampled = 1'b1;
  end

  final begin
    if (duty_monitor.before_end(held_time))
      book();
    $display("DUTY gate %m %0d %0d %0d %0d %0d %0d", cycles, enabled, toggled, run_cycles, run_enabled,
             run_toggled);
  end

endmodule

// Probes in every instance of the kit's macros and clock gate
bind fakeram7_256x256 duty_sram_probe #(.ADDR_BITS(8), .DATA_BITS(256)) u_duty_probe (.*);
bind fakeram_256x128 duty_sram_probe #(.ADDR_BITS(8), .DATA_BITS(128)) u_duty_probe (.*);
bind fakeram7_128x64 duty_sram_probe #(.ADDR_BITS(7), .DATA_BITS(64)) u_duty_probe (.*);
bind ICGx1_ASAP7_75t_L duty_gate_probe u_duty_probe (.*);
