# Release 1.3 trial: a metal-only change on a scratch copy of the base's final layout,
# recorded and never released

TRIAL_BUILD ?= build/8k60_base_trial
TRIAL_BASE ?= $(BASE_BUILD)
TRIAL_BASE_FINAL := $(TRIAL_BASE)/final
TRIAL_FINAL := $(TRIAL_BUILD)/final
TRIAL_LOGS := $(TRIAL_BUILD)/logs
TRIAL_EDITS := $(TRIAL_BUILD)/edits.txt
TRIAL_TOUCHED := $(TRIAL_BUILD)/touched_nets.txt
TRIAL_SIGNOFF_OUT ?= $(TRIAL_BUILD)/signoff
TRIAL_ENV = FLOW_GRADE="$(BASE_GRADE)" FLOW_SDC=constraints/$(GRADE)/flow.sdc \
	FLOW_RESULTS=$(abspath $(TRIAL_BUILD)/results) FLOW_REPORTS=$(abspath $(TRIAL_BUILD)/reports) \
	FLOW_FINAL=$(abspath $(TRIAL_FINAL)) TRIAL_EDITS=$(abspath $(TRIAL_EDITS))
TRIAL_SCRIPTS := base/trial/names.tcl $(ROUTE_COMMON)

define trial_stage
	@mkdir -p $(TRIAL_LOGS)
	$(TRIAL_ENV) $(2) $(PNR_RUN) base/trial/$(1).tcl 2>&1 | tee $(TRIAL_LOGS)/$(1).log
endef

.PHONY: base_trial base_trial_checks
base_trial: $(TRIAL_FINAL)/$(DESIGN).gds $(TRIAL_BUILD)/figures.txt

# Spares, nets and hold delay, timed on the base's own extraction
$(TRIAL_EDITS) $(TRIAL_BUILD)/plan.tsv &: $(TRIAL_BASE_FINAL)/$(DESIGN).def $(TRIAL_BASE_FINAL)/$(DESIGN)_slow.spef \
		base/trial/select.tcl $(TRIAL_SCRIPTS)
	$(call trial_stage,select,TRIAL_BASE_DEF=$(TRIAL_BASE_FINAL)/$(DESIGN).def \
		TRIAL_BASE_FINAL=$(abspath $(TRIAL_BASE_FINAL)) TRIAL_PLAN=$(abspath $(TRIAL_BUILD)/plan.tsv))

# Edits on a copy of the final DEF, the touched nets left without wires
$(TRIAL_BUILD)/patched.def $(TRIAL_TOUCHED) &: $(TRIAL_EDITS) base/trial/edit.tcl $(TRIAL_SCRIPTS)
	$(call trial_stage,edit,TRIAL_BASE_DEF=$(TRIAL_BASE_FINAL)/$(DESIGN).def TRIAL_OUT=$(abspath $(TRIAL_BUILD)))

# Touched nets routed in a scratch session with every other wire held
$(TRIAL_BUILD)/routed.def $(TRIAL_BUILD)/route_drc.rpt &: $(TRIAL_BUILD)/patched.def $(TRIAL_TOUCHED) \
		base/trial/route_held.tcl $(TRIAL_SCRIPTS)
	$(call trial_stage,route_held,TRIAL_PATCHED_DEF=$(TRIAL_BUILD)/patched.def TRIAL_TOUCHED=$(TRIAL_TOUCHED) \
		TRIAL_OUT=$(abspath $(TRIAL_BUILD)))
	@test -s $(TRIAL_BUILD)/routed.def

$(TRIAL_FINAL)/$(DESIGN).def: $(TRIAL_BUILD)/patched.def $(TRIAL_BUILD)/routed.def $(TRIAL_TOUCHED) \
		base/trial/splice.py base/trial/deftext.py
	@mkdir -p $(TRIAL_FINAL) $(TRIAL_LOGS)
	$(PYTHON) base/trial/splice.py --patched $(TRIAL_BUILD)/patched.def --routed $(TRIAL_BUILD)/routed.def \
		--touched $(TRIAL_TOUCHED) --out $@ 2>&1 | tee $(TRIAL_LOGS)/splice.log

# Netlist, parasitics at both corners, timing and the routing checks
$(TRIAL_FINAL)/$(DESIGN).v $(foreach corner,$(CORNERS),$(TRIAL_FINAL)/$(DESIGN)_$(corner).spef) &: \
		$(TRIAL_FINAL)/$(DESIGN).def base/trial/finish.tcl $(TRIAL_SCRIPTS)
	$(call trial_stage,finish,TRIAL_DEF=$(TRIAL_FINAL)/$(DESIGN).def TRIAL_ROUTE_DRC=$(TRIAL_BUILD)/route_drc.rpt)

$(TRIAL_FINAL)/$(DESIGN).gds: $(TRIAL_FINAL)/$(DESIGN).def $(TRIAL_FINAL)/$(DESIGN).v flow/gds.py
	$(PYTHON) flow/gds.py --def $(TRIAL_FINAL)/$(DESIGN).def --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram' \
		--out $@ 2>&1 | tee $(TRIAL_LOGS)/gds.log
	@test -s $@

# Cells, nets and wire by layer against the base
$(TRIAL_BUILD)/figures.txt: $(TRIAL_FINAL)/$(DESIGN).def $(TRIAL_BUILD)/route_drc.rpt base/trial/figures.py
	$(PYTHON) base/trial/figures.py --base $(TRIAL_BASE_FINAL)/$(DESIGN).def --trial $(TRIAL_FINAL)/$(DESIGN).def \
		--touched $(TRIAL_TOUCHED) --drc $(TRIAL_BUILD)/route_drc.rpt --out $@

# Sign-off of the trial's layout, with the own checks that the change can move
base_trial_checks: base_trial
	status=0; \
	signoff run signoff/haarlem_alf_8k60_trial.toml -D base_build=$(TRIAL_BASE) -D trial_build=$(TRIAL_BUILD) \
		--only frozen,routing,drc,slack,clocks,electrical --out $(TRIAL_SIGNOFF_OUT) || status=1; \
	scripts/signoff/reserved_tracks.py $(TRIAL_FINAL)/$(DESIGN).def || status=1; \
	scripts/signoff/clock_trunks.py $(TRIAL_FINAL)/$(DESIGN).def || status=1; \
	scripts/signoff/scan_shift.py $(TRIAL_FINAL)/$(DESIGN).v $(TRIAL_BASE)/results/scan_chains.txt || status=1; \
	exit $$status
