# Release 1.5: the 8K60 grade's low-power revision, release 1.4's patched RTL with a
# clock gate in every SRAM wrapper, the release field 0x15, a gather that does not wait for
# the output buffer and stat_ready low in reset, laid out anew on release 1.4's outline and
# pins with release 1.3's spare scheme, in a build folder of its own

POWER_BUILD ?= build/8k60_power
POWER_SRC := $(POWER_BUILD)/src
POWER_DESIGN := $(POWER_BUILD)/design.json
POWER_STAMPS := $(POWER_BUILD)/stamps
POWER_PATCHES := power/rtl.patch power/id.patch power/repair.patch power/tb.patch power/model.patch \
	power/repair_tb.patch power/repair_model.patch
POWER_GRADE := 8k60 base power
POWER_SIGNOFF_OUT ?= build/signoff/haarlem_alf-8k60-power

# Synthesis also reads the grade's port budgets and margins, which only this release does
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(POWER_BUILD) FLOW_GRADE="$(POWER_GRADE)" \
	RTL_FILES=$(POWER_SRC)/rtl/files.f SDC_SOURCES="$(GRADE_SDC_SOURCES)" SYNTH_SDC_DIRS="/opt/signoff constraints" \
	FLOW_SDC=constraints/$(GRADE)/flow.sdc VIEWS_SDC=constraints/$(GRADE)/func.sdc \
	OWN_CHECKS_DIR=$(POWER_BUILD)/own_checks OWN_CHECK_SPARES=1 OWN_CHECK_CLOCK_SLEW=60 PICTURE_MARK=spare_ \
	PICTURE_MARK_CELLS='^(sram_gate_(feed|buffer)|u_[a-z_]+[.]u_[a-z_]+ram[0-9]*[.]u_clock_gate[.])'

ifneq ($(BUILD),$(POWER_BUILD))

define power_stamp
$(POWER_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $(POWER_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: power $(1) inputs changed"; fi
endef

.PHONY: power_src power_design power_function_checks power_synth power_place power_route power_final power_views \
	power_own_checks power_views_check power_early_placed power_pictures power_named_paths power_hold_classes \
	power_clock_latency power_path_excerpts power_hold_on_setup power_proof power_proof_faults power_gate_enables \
	power_early_power power_own_checks_faults power_channel_drop power_lanes8_cases

power_src: $(POWER_SRC)/design.json
power_design: $(POWER_DESIGN)

# Patched copy
# Release 1.1's, 1.3's and 1.4's patches go first, then release 1.5's. The cases are
# generated again from the patched model.
$(eval $(call power_stamp,src,$(ECO_PATCHES) $(BASE_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES) rtl/files.f design.json \
	eco/relocate.py $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.v model/*.py tests/cases/*/*)))
$(POWER_SRC)/design.json: $(POWER_STAMPS)/src.sum
	rm -rf $(POWER_SRC)
	mkdir -p $(POWER_SRC)/tests
	cp -r rtl tb model design.json $(POWER_SRC)/
	cp -r tests/cases $(POWER_SRC)/tests/
	for patch in $(ECO_PATCHES) $(BASE_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES); do \
		patch -d $(POWER_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(POWER_SRC) && $(PYTHON) model/generate.py > generate.log
	sed -i -e 's@^rtl/@$(POWER_SRC)/rtl/@' $(POWER_SRC)/rtl/files.f
	$(PYTHON) eco/relocate.py --copy $(POWER_SRC) $(POWER_SRC)/design.json
	@test -s $@

$(eval $(call power_stamp,design,$(POWER_SRC)/design.json grade/design.py))
$(POWER_DESIGN): $(POWER_STAMPS)/design.sum
	$(PYTHON) grade/design.py --clock core_clk=0.855 --clock cfg_clk=1.710 \
		--flow-sdc constraints/$(GRADE)/flow.sdc $(POWER_SRC)/design.json $@

# Function checks, run by CI: the patched model's own tests, then the sign-off command's
# design and bench checks on the copy at the grade's clocks
power_function_checks: $(POWER_SRC)/design.json $(POWER_DESIGN)
	cd $(POWER_SRC) && $(PYTHON) model/test_model.py
	signoff run signoff/haarlem_alf_8k60_power.toml -D power_build=$(POWER_BUILD) -D metal_build=$(METAL_BUILD) \
		--only design,bench --out $(CI_OUT)/power_function

# CI: release 1.5's own gather and reset cases at 8 lanes too; the rest of its bench runs at
# 12 lanes, since three older cases expect the 12-lane ID or a 12-lane CTU time
power_lanes8_cases: $(POWER_SRC)/design.json
	tests/run_bench.sh --lanes 8 --copy $(POWER_SRC) "+test=window,gather_stall" "+test=reset_core,reset_stream"

# Clock gate proof: every SRAM macro's clock pin rises at a core_clk edge exactly when
# its chip enable was high before it, with scan_en at 0; and the same proof on each
# planted fault, which it must fail
POWER_PROOF := $(POWER_BUILD)/proof
POWER_PROOF_FAULTS := $(wildcard power/proof/faults/*.patch)
power_proof: $(POWER_SRC)/design.json
	scripts/power/gate_proof.sh $(POWER_SRC) $(POWER_PROOF)/pass
power_proof_faults: $(POWER_SRC)/design.json
	status=0; \
	for fault in $(POWER_PROOF_FAULTS); do \
		scripts/power/gate_proof.sh $(POWER_SRC) $(POWER_PROOF)/$$(basename $$fault .patch) --fault $$fault || status=1; \
	done; \
	exit $$status

# Layout stages, in the make of the release's own folder
power_synth: $(POWER_SRC)/design.json
	$(POWER_MAKE) synth
power_place: $(POWER_SRC)/design.json
	$(POWER_MAKE) place picture
power_route: $(POWER_SRC)/design.json
	$(POWER_MAKE) global_route
power_final: $(POWER_SRC)/design.json $(POWER_DESIGN)
	$(POWER_MAKE) final
power_views: $(POWER_SRC)/design.json
	$(POWER_MAKE) views
power_own_checks: $(POWER_SRC)/design.json
	$(POWER_MAKE) own_checks
# The whole planted-fault set of the own checks, each planted in release 1.5's own layout,
# netlist, chains, floorplan and placement
power_own_checks_faults: $(POWER_SRC)/design.json
	tests/own_checks/run_faults.py $(POWER_BUILD)/final/$(DESIGN).def $(POWER_BUILD)/final/$(DESIGN).v \
		$(POWER_BUILD)/results/scan_chains.txt $(POWER_BUILD)/results/1_floorplan.odb \
		$(POWER_BUILD)/results/6_detail_place.def --base $(POWER_BUILD)/final/$(DESIGN).def \
		$(POWER_BUILD)/results/scan_chains.txt
power_views_check: $(POWER_SRC)/design.json
	$(POWER_MAKE) views_check
power_hold_on_setup: $(POWER_SRC)/design.json
	$(POWER_MAKE) hold_on_setup
power_gate_enables: $(POWER_SRC)/design.json
	$(POWER_MAKE) gate_enables
power_named_paths: $(POWER_SRC)/design.json
	$(POWER_MAKE) named_paths
power_hold_classes: $(POWER_SRC)/design.json
	$(POWER_MAKE) hold_classes
power_clock_latency: $(POWER_SRC)/design.json
	$(POWER_MAKE) clock_latency
power_path_excerpts: $(POWER_SRC)/design.json
	$(POWER_MAKE) path_excerpts SIGNOFF_OUT=$(POWER_SIGNOFF_OUT) SIGNOFF_RUN=$(or $(POWER_SIGNOFF_RUN),r39)

# Power before routing, on the placed and the tree-stage layouts, without clocks defined
POWER_EARLY := $(POWER_BUILD)/early_power
power_early_power: $(POWER_BUILD)/results/6_detail_place.def $(POWER_BUILD)/results/7_cts.odb
	OWN_CHECK_ODB=$(POWER_BUILD)/results/7_cts.odb OWN_CHECK_DEF=$(POWER_BUILD)/results/7_cts.def \
		$(PNR_RUN) scripts/signoff/odb_to_def.tcl > $(POWER_BUILD)/logs/cts_def.log 2>&1
	POWER_BUILD=$(POWER_BUILD) METAL_BUILD=$(METAL_BUILD) scripts/power/early_power.sh \
		$(POWER_BUILD)/results/6_detail_place.def $(POWER_EARLY)/placed
	POWER_BUILD=$(POWER_BUILD) METAL_BUILD=$(METAL_BUILD) scripts/power/early_power.sh \
		$(POWER_BUILD)/results/7_cts.def $(POWER_EARLY)/tree

# Static drop in the set-store column's pin channel (x 240 um to the column's west edge,
# from the core's foot to the SRAM row's top), where two SRAM clock gates stand, against
# the whole die, from the sign-off run's drop item at TT (0.7 V)
power_channel_drop:
	$(PYTHON) scripts/power/channel_drop.py --run $(POWER_SIGNOFF_OUT) --box 240 0 253.26 88 --supply 0.7

# CI: the release's layout through detailed placement and its early sign-off run
power_early_placed: $(POWER_SRC)/design.json $(POWER_DESIGN)
	$(POWER_MAKE) place
	signoff run signoff/haarlem_alf_8k60_power.toml -D power_build=$(POWER_BUILD) -D metal_build=$(METAL_BUILD) \
		--early $(POWER_BUILD)/results/6_detail_place.def --out $(CI_OUT)/power_early

# Pictures of the final layout with its spare groups and SRAM clock gates, its clock trees
# and its congestion, for runs/
POWER_PICTURES := $(foreach view,final clock_trees congestion,runs/$(DESIGN)_8k60_power_$(view).png)
power_pictures: $(POWER_PICTURES)
$(POWER_BUILD)/$(DESIGN)_%.png: $(POWER_SRC)/design.json FORCE
	$(POWER_MAKE) $@
runs/$(DESIGN)_8k60_power_%.png: $(POWER_BUILD)/$(DESIGN)_%.png
	cp $< $@

endif
