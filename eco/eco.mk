# Release 1.1 ECO: the luma cost gain in the decision record, on the release 1.0 layout

ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/tb.patch)

.PHONY: eco_src eco_synth
eco_src: $(ECO_SRC)/design.json
eco_synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

# Patched copy
# The frozen RTL, bench, model and cases are copied and patched, the cases are generated
# again from the patched model, and every path of the copy's file lists is moved under it.
$(ECO_STAMPS)/src.sum: FORCE $(ECO_PATCHES) $(RTL_FILES) $(RTL_SOURCES) design.json \
		$(wildcard tb/*.sv tb/models/*.v model/*.py tests/run_bench.sh)
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco src inputs changed"; fi

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SRC) && $(PYTHON) model/generate.py > generate.log
	sed -i -e 's@^rtl/@$(ECO_SRC)/rtl/@' $(ECO_SRC)/rtl/files.f
	$(PYTHON) eco/relocate.py --copy $(ECO_SRC) $(ECO_SRC)/design.json
	@test -s $@

# Synthesis of the patched copy with the frozen synthesis script
$(ECO_SYNTH_DIR)/$(DESIGN).v: RTL_FILES = $(ECO_SRC)/rtl/files.f
$(ECO_SYNTH_DIR)/$(DESIGN).v: SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SRC)/design.json $(SDC_SOURCES) tools/synth.tcl tools/tools.mk
	@mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	@test -s $@

# Layout stages of the ECO, on the release 1.0 database
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_FINAL := $(ECO_BUILD)/final
ECO_VIEWS := $(ECO_BUILD)/views
ECO_EDITS := $(ECO_BUILD)/edits.tcl
ECO_ENV = FLOW_RESULTS=$(abspath $(ECO_RESULTS)) FLOW_REPORTS=$(abspath $(ECO_REPORTS)) \
	FLOW_FINAL=$(abspath $(ECO_FINAL)) FLOW_VIEWS=$(abspath $(ECO_VIEWS))

# The change, by register, clock gate and output name
ECO_NEW_REGISTERS := u_decision.luma_off_rate* u_decision.g_result[0].g_gain.* \
	u_decision.out_record[63:48] u_decision.spare_record[63:48]
ECO_NEW_GATES := u_decision.u_luma_off_gate.u_icg
ECO_OUTPUTS := dec_data[63:48]

.PHONY: eco_take_over eco_repair eco_finish eco_gds eco_final eco_views eco_own_checks eco_views_check
eco_take_over: $(ECO_RESULTS)/10_detail_route.odb
eco_repair: $(ECO_RESULTS)/11_eco.odb
eco_finish: $(ECO_RESULTS)/12_finish.odb
eco_gds: $(ECO_FINAL)/$(DESIGN).gds
eco_final: eco_finish eco_gds
eco_views: $(ECO_VIEWS)/manifest.txt

define eco_stamp
$(ECO_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: eco $(1) inputs changed"; fi
endef

define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@start=$$(date +%s%N); status=0; \
	$(ECO_ENV) $(2) $(PNR_RUN) $(1) 2>&1 | tee $(ECO_LOGS)/$(notdir $(basename $(1))).log || status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	printf '%s %d.%d s at %s threads, exit %s\n' $(notdir $(basename $(1))) $$((ms / 1000)) $$((ms % 1000 / 100)) \
		$(THREADS) $$status | tee $(ECO_REPORTS)/$(notdir $(basename $(1))).time; \
	exit $$status
endef

# Cones of the new registers in the patched netlist
$(eval $(call eco_stamp,edits,$(ECO_SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/registers.tsv eco/cones.py eco/eco.mk))
$(ECO_EDITS): $(ECO_STAMPS)/edits.sum
	$(PYTHON) eco/cones.py --patched $(ECO_SYNTH_DIR)/$(DESIGN).v --patched-registers $(ECO_SYNTH_DIR)/registers.tsv \
		--base-registers $(SYNTH_DIR)/registers.tsv --new-registers $(ECO_NEW_REGISTERS) \
		--new-gates $(ECO_NEW_GATES) --outputs $(ECO_OUTPUTS) --prefix eco1_ --out $@

# Take-over, placement, scan and routing of the touched nets
$(eval $(call eco_stamp,take_over,$(ECO_EDITS) $(RESULTS)/12_finish.odb $(RESULTS)/scan_chains.txt \
	$(SDC_SOURCES) $(ROUTE_COMMON) eco/take_over.tcl))
$(ECO_RESULTS)/10_detail_route.odb: $(ECO_STAMPS)/take_over.sum
	$(call eco_stage,eco/take_over.tcl,ECO_BASE_DB=$(RESULTS)/12_finish.odb ECO_EDITS=$(ECO_EDITS) \
		ECO_BASE_CHAINS=$(RESULTS)/scan_chains.txt)

# Repair rounds on extracted parasitics with the frozen cells kept, then fill and extraction
# by the release 1.0 stage
$(eval $(call eco_stamp,repair,$(ECO_RESULTS)/10_detail_route.odb $(SDC_SOURCES) $(ROUTE_COMMON) eco/repair.tcl))
$(ECO_RESULTS)/11_eco.odb: $(ECO_STAMPS)/repair.sum
	$(call eco_stage,eco/repair.tcl)

$(eval $(call eco_stamp,finish,$(ECO_RESULTS)/11_eco.odb $(SDC_SOURCES) $(ROUTE_COMMON) flow/finish.tcl))
$(ECO_RESULTS)/12_finish.odb $(ECO_FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).v \
		$(foreach corner,$(CORNERS),$(ECO_FINAL)/$(DESIGN)_$(corner).spef) &: $(ECO_STAMPS)/finish.sum
	$(call eco_stage,flow/finish.tcl)

$(eval $(call eco_stamp,gds,$(ECO_FINAL)/$(DESIGN).def flow/gds.py))
$(ECO_FINAL)/$(DESIGN).gds: $(ECO_STAMPS)/gds.sum
	@mkdir -p $(ECO_LOGS)
	$(PYTHON) flow/gds.py --def $(ECO_FINAL)/$(DESIGN).def --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram' \
		--out $@ 2>&1 | tee $(ECO_LOGS)/gds.log
	@test -s $@

# Hand-off views of the ECO layout, one corner a session, as for release 1.0
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(DESIGN),.odb .def .gds .v _physical.v .lef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

$(ECO_VIEWS)/$(DESIGN).odb: $(ECO_RESULTS)/12_finish.odb
$(ECO_VIEWS)/$(DESIGN).def: $(ECO_FINAL)/$(DESIGN).def
$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_FINAL)/$(DESIGN).gds
$(ECO_VIEWS)/$(DESIGN)_slow.spef: $(ECO_FINAL)/$(DESIGN)_slow.spef
$(ECO_VIEWS)/$(DESIGN)_fast.spef: $(ECO_FINAL)/$(DESIGN)_fast.spef
$(ECO_VIEWS)/$(DESIGN)_typical.spef: $(ECO_FINAL)/$(DESIGN)_slow.spef
$(addprefix $(ECO_VIEWS)/$(DESIGN),.odb .def .gds $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)):
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_stamp,views_$(corner),$(ECO_RESULTS)/12_finish.odb \
	$(ECO_VIEWS)/$(DESIGN)_$(corner).spef $(SDC_SOURCES) $(FLOW_COMMON) flow/views.tcl)))
$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_STAMPS)/views_%.sum
	@mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	$(ECO_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl 2>&1 | tee $(ECO_LOGS)/views_$*.log
	@test -s $@

$(eval $(call eco_stamp,views_abstract,$(ECO_RESULTS)/12_finish.odb $(FLOW_COMMON) flow/views_abstract.tcl))
$(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).v $(ECO_VIEWS)/$(DESIGN)_physical.v &: $(ECO_STAMPS)/views_abstract.sum
	@mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	$(ECO_ENV) $(PNR_RUN) flow/views_abstract.tcl 2>&1 | tee $(ECO_LOGS)/views_abstract.log
	@test -s $(ECO_VIEWS)/$(DESIGN).lef

$(foreach mode,$(VIEW_MODES),$(eval $(call eco_stamp,views_$(mode),$(ECO_RESULTS)/12_finish.odb \
	$(ECO_FINAL)/$(DESIGN)_slow.spef $(SDC_SOURCES) $(FLOW_COMMON) flow/views_sdc.tcl)))
$(ECO_VIEWS)/$(DESIGN)_%.sdc: $(ECO_STAMPS)/views_%.sum
	@mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	$(ECO_ENV) VIEW_MODE=$* $(PNR_RUN) flow/views_sdc.tcl 2>&1 | tee $(ECO_LOGS)/views_$*.log
	@test -s $@

$(ECO_VIEWS)/manifest.txt: $(ECO_VIEW_FILES) scripts/views/manifest.py
	$(PYTHON) scripts/views/manifest.py --out $@ $(ECO_VIEW_FILES)

# Own checks and the views against the block, on the ECO layout
# The floorplan is the base's, which the ECO keeps.
eco_own_checks:
	$(MAKE) --no-print-directory own_checks FINAL=$(ECO_FINAL) RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS) \
		OWN_CHECKS_DIR=$(ECO_BUILD)/own_checks OWN_CHECK_FLOORPLAN=$(RESULTS)/1_floorplan.odb

eco_views_check: $(ECO_VIEWS)/manifest.txt
	@mkdir -p $(ECO_BUILD)/views_check
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		$(PYTHON) scripts/views/compare_timing.py --corner $$corner --views $(ECO_VIEWS) \
			--work $(ECO_BUILD)/views_check || status=1; \
	done; \
	$(PYTHON) scripts/views/compare_abstract.py --lef $(ECO_VIEWS)/$(DESIGN).lef --def $(ECO_VIEWS)/$(DESIGN).def \
		--report $(ECO_BUILD)/views_check/abstract.rpt || status=1; \
	exit $$status

# Before and after pictures of the change, copied into runs/ for the run records
ECO_BEFORE_PICTURE := $(ECO_BUILD)/$(DESIGN)_eco_before.png
ECO_AFTER_PICTURE := $(ECO_BUILD)/$(DESIGN)_eco_after.png
.PHONY: eco_pictures
eco_pictures: runs/$(DESIGN)_eco_before.png runs/$(DESIGN)_eco_after.png

$(eval $(call eco_stamp,pictures,$(FINAL_DEF) $(ECO_FINAL)/$(DESIGN).def eco/picture_eco.py))
$(ECO_BEFORE_PICTURE) $(ECO_AFTER_PICTURE) &: $(ECO_STAMPS)/pictures.sum
	@mkdir -p $(ECO_LOGS)
	$(PYTHON) eco/picture_eco.py --base-def $(FINAL_DEF) --eco-def $(ECO_FINAL)/$(DESIGN).def \
		$(addprefix --lef ,$(GDS_LEFS)) --before $(ECO_BEFORE_PICTURE) --after $(ECO_AFTER_PICTURE) \
		2>&1 | tee $(ECO_LOGS)/pictures.log
	@test -s $(ECO_BEFORE_PICTURE) && test -s $(ECO_AFTER_PICTURE)

runs/$(DESIGN)_eco_before.png: $(ECO_BEFORE_PICTURE)
	cp $< $@
runs/$(DESIGN)_eco_after.png: $(ECO_AFTER_PICTURE)
	cp $< $@

# Release 1.1 function checks, run by CI: the patched model's own tests, then the
# sign-off command's design, bench, coverage and mutant checks on the patched copy
.PHONY: eco_function_checks
eco_function_checks: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) model/test_model.py
	signoff run signoff/haarlem_alf_eco.toml -D eco_build=$(ECO_BUILD) \
		--only design,bench,coverage,mutants --out build/ci/eco_function
