# Duty of the SRAM macros and clock gates in release 1.4's workload run, at the 8K60 grade's clocks

$(if $(METAL_SRC),,$(error METAL_SRC is not set, include eco/metal/metal.mk first))

POWER_DUTY := build/power_duty
POWER_DUTY_TEST ?= workload

.PHONY: power_duty
power_duty: $(POWER_DUTY)/duty.tsv

$(POWER_DUTY)/duty.tsv: $(METAL_SRC)/design.json $(METAL_DESIGN) scripts/power/duty.py scripts/power/duty_monitor.sv tools/duty_sim.sh
	@mkdir -p $(POWER_DUTY)
	SIM_TOOL=$(SIM_TOOL) SIM_THREADS=4 $(PYTHON) scripts/power/duty.py --src $(METAL_SRC) --design $(METAL_DESIGN) --out $(POWER_DUTY) \
		--runner tools/duty_sim.sh --test $(POWER_DUTY_TEST)
