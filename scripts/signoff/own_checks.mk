# Own sign-off checks, for the targets that the sign-off command does not measure

OWN_CHECKS_DIR := build/own_checks
OWN_CHECK_LOGS := $(OWN_CHECKS_DIR)/logs

# Inputs, from the Makefile's names where it has them
OWN_CHECK_DEF = $(FINAL_DEF)
OWN_CHECK_NETLIST = $(if $(FINAL),$(FINAL)/$(DESIGN).v)
OWN_CHECK_CHAINS = $(if $(RESULTS),$(RESULTS)/scan_chains.txt)
OWN_CHECK_FLOORPLAN = $(if $(RESULTS),$(RESULTS)/1_floorplan.odb)
OWN_CHECK_LEF = $(if $(VIEWS),$(VIEWS)/$(DESIGN).lef)

# Spare check, turned on by release 1.3's build, and the edit list of a metal-only
# change that uses spares
OWN_CHECK_SPARES ?=
OWN_CHECK_EDITS ?=

# Clock-pin slew limit in ps for every clock, mode and corner, given by release 1.5's
# build beside the SDC's clock-path limits (none in the earlier releases' SDC)
OWN_CHECK_CLOCK_SLEW ?=

# Check and its arguments, one a line
define OWN_CHECK_LIST
scan_shift $(OWN_CHECK_NETLIST) $(OWN_CHECK_CHAINS)
reset_outputs $(OWN_CHECK_NETLIST)
clock_tree $(OWN_CHECK_DEF)
slvt_share $(OWN_CHECK_DEF)
clock_trunks $(OWN_CHECK_DEF)
reserved_tracks $(OWN_CHECK_DEF)
abstract_tracks $(OWN_CHECK_LEF) $(OWN_CHECK_DEF)
padding $(OWN_CHECK_DEF)
floorplan_utilization $(OWN_CHECK_FLOORPLAN)
pass_through $(OWN_CHECK_DEF)
clock_slew $(OWN_CHECK_DEF)$(if $(OWN_CHECK_CLOCK_SLEW), --limit $(OWN_CHECK_CLOCK_SLEW))
$(if $(OWN_CHECK_SPARES),spares $(OWN_CHECK_DEF) $(OWN_CHECK_CHAINS) $(OWN_CHECK_EDITS))
endef
export OWN_CHECK_LIST

SHELL := /bin/bash

.PHONY: own_checks own_checks_faults
own_checks:
	@mkdir -p $(OWN_CHECK_LOGS)
	@passed=0; failed=0; not_applicable="flat_timing"; \
	while read -r check arguments; do \
		[ -n "$$check" ] || continue; \
		log=$(OWN_CHECK_LOGS)/$$check.log; \
		if ! scripts/signoff/$$check.py $$arguments > $$log 2>&1; then \
			failed=$$((failed + 1)); \
		elif [[ "$$(tail -n 1 $$log)" == "$$check: N/A "* ]]; then \
			not_applicable="$$not_applicable $$check"; \
		else \
			passed=$$((passed + 1)); \
		fi; \
		tail -n 1 $$log; \
	done <<< "$$OWN_CHECK_LIST"; \
	echo "flat_timing: N/A the block is one flat level, so there is no hierarchy to time across"; \
	echo "own_checks: not applicable: $$not_applicable"; \
	echo "own_checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each check once on an input with a planted fault, which it must fail
own_checks_faults:
	tests/own_checks/run_faults.py $(if $(OWN_CHECK_SPARES),--base $(OWN_CHECK_DEF) $(OWN_CHECK_CHAINS)) \
		$(if $(OWN_CHECK_EDITS),--edits $(OWN_CHECK_DEF) $(OWN_CHECK_EDITS))
