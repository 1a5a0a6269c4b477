# Tool command lines for the Makefile

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Synthesis of rtl/files.f under the flow SDC into $(SYNTH_DIR)/haarlem_alf.v
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl -files $(RTL_FILES) -out $(SYNTH_DIR) -lanes $(LANES) -threads $(THREADS) -sdc $(FLOW_SDC) \
	$(if $(SYNTH_SDC_DIRS),-sdc-dirs "$(SYNTH_SDC_DIRS)")

# One layout stage script, which ends with a non-zero exit when its checks fail
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Equivalence of a netlist against the RTL, exit 0 only when proved, and the files that
# the proof's job is made from
EQUIV_RUN = tclsh tools/eqcheck/prove.tcl
EQUIV_FILES := tools/eqcheck/prove.tcl tools/eqcheck/job.yaml.in

# Four-state simulation of a netlist with the kit's cell models, the testbench's top module follows
SIM_NETLIST_RUN = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --top
