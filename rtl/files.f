rtl/alf_clock_gate.sv
rtl/alf_reset_sync.sv
rtl/alf_sram_256x256.sv
rtl/alf_sram_256x128.sv
rtl/alf_sram_128x64.sv
rtl/alf_axil_slave.sv
rtl/alf_regs.sv
rtl/alf_set_store.sv
rtl/alf_cand_table.sv
rtl/alf_stat_ingest.sv
rtl/alf_stat_store.sv
rtl/alf_sequencer.sv
rtl/alf_lane.sv
rtl/alf_cost.sv
rtl/alf_decision.sv
rtl/alf_pass_through.sv
rtl/haarlem_alf.sv
