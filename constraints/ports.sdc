# Port budgets, by clock and interface

# Drivers and loads
# The hand-off timing views are written with views_sdc set, which leaves the drivers out,
# because the model would otherwise count the clock port's driver into every arc.
if {![info exists ::views_sdc]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers: plain -clock before the
# tree is built, a reference pin after it.
source /opt/signoff/sdc.tcl

# core_clk: statistics in
set edge [at_mean_arrival core_clk]
set inputs [get_ports {stat_valid stat_data[*] stat_last}]
set_input_delay {*}$edge -max 380 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 380 [get_ports stat_ready]
set_output_delay {*}$edge -min 0 [get_ports stat_ready]

# core_clk: decision record out
set outputs [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$edge -max 470 [get_ports dec_ready]
set_input_delay {*}$edge -min 0 [get_ports dec_ready]
set_output_delay {*}$edge -max 470 $outputs
set_output_delay {*}$edge -min 0 $outputs

# cfg_clk: AXI4-Lite slave
set edge [at_mean_arrival cfg_clk]
set inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$edge -max 1040 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 1040 $outputs
set_output_delay {*}$edge -min 0 $outputs

# fab_clk: pass-through
set edge [at_mean_arrival fab_clk]
set inputs [get_ports {pt_in_valid pt_in_data[*]}]
set outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$edge -max 560 $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max 560 $outputs
set_output_delay {*}$edge -min 0 $outputs

# Reset inputs
# A reset input is asynchronous to its clock and only feeds the first stage of its own
# two-flop synchronizer, so it gets no input delay. Its wire is bounded to one period of
# that clock, and hold is not checked, because the synchronizer accepts any arrival.
foreach {reset clock} {core_rst_n core_clk cfg_rst_n cfg_clk fab_rst_n fab_clk} {
    set period [get_property [get_clocks $clock] period]
    # Asynchronous reset input: bounded wire to its synchronizer
    set_max_delay -ignore_clock_latency -from [get_ports $reset] $period
    # Asynchronous reset input: no hold check into the synchronizer
    set_false_path -hold -from [get_ports $reset]
}
