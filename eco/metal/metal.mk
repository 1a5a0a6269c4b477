# Release 1.4: ERROR bit 5 for unmapped accesses and the release field 0x14, as a change
# of metal alone on release 1.3's final layout

METAL_BUILD ?= build/8k60_metal
METAL_SRC := $(METAL_BUILD)/src
METAL_DESIGN := $(METAL_BUILD)/design.json
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_PATCHES := eco/metal/rtl.patch eco/metal/tb.patch eco/metal/model.patch
METAL_BASE ?= $(BASE_BUILD)
METAL_BASE_FINAL := $(METAL_BASE)/final
METAL_RESULTS := $(METAL_BUILD)/results
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_LOGS := $(METAL_BUILD)/logs
METAL_FINAL := $(METAL_BUILD)/final
METAL_VIEWS := $(METAL_BUILD)/views
METAL_SIGNOFF_OUT ?= build/signoff/haarlem_alf-8k60-metal
METAL_MAKE = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) FLOW_GRADE="$(BASE_GRADE)" \
	RTL_FILES=$(METAL_SRC)/rtl/files.f SDC_SOURCES="$(GRADE_SDC_SOURCES)" \
	FLOW_SDC=constraints/$(GRADE)/flow.sdc VIEWS_SDC=constraints/$(GRADE)/func.sdc
METAL_ENV = FLOW_GRADE="$(BASE_GRADE)" FLOW_SDC=constraints/$(GRADE)/flow.sdc \
	FLOW_RESULTS=$(abspath $(METAL_RESULTS)) FLOW_REPORTS=$(abspath $(METAL_REPORTS)) \
	FLOW_FINAL=$(abspath $(METAL_FINAL)) FLOW_VIEWS=$(abspath $(METAL_VIEWS)) METAL_OUT=$(abspath $(METAL_BUILD))
METAL_SCRIPTS := base/trial/names.tcl $(ROUTE_COMMON)

# The resynthesis runs in a make of its own with BUILD set to the change's folder, which
# must not see the rules below.
ifneq ($(BUILD),$(METAL_BUILD))

define metal_stamp
$(METAL_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $(METAL_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: metal $(1) inputs changed"; fi
endef

define metal_stage
	@mkdir -p $(METAL_LOGS)
	$(METAL_ENV) $(2) $(PNR_RUN) eco/metal/$(1).tcl 2>&1 | tee $(METAL_LOGS)/$(1).log
endef

.PHONY: metal_src metal_design metal_synth metal_edits metal_route metal_final metal_views metal_function_checks \
	metal_own_checks metal_views_check metal_figures metal_pin_timing metal_pictures

metal_src: $(METAL_SRC)/design.json
metal_design: $(METAL_DESIGN)
metal_edits: $(METAL_BUILD)/edits.txt
metal_route: $(METAL_FINAL)/$(DESIGN).def
metal_final: $(METAL_FINAL)/$(DESIGN).gds $(METAL_RESULTS)/12_finish.odb
metal_views: $(METAL_VIEWS)/manifest.txt
metal_figures: $(METAL_BUILD)/figures.txt

# Patched copy
# Release 1.1's and release 1.3's patches go first, then release 1.4's. The cases are
# generated again from the patched model.
$(eval $(call metal_stamp,src,$(ECO_PATCHES) $(BASE_PATCHES) $(METAL_PATCHES) rtl/files.f design.json eco/relocate.py \
	$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.v model/*.py tests/cases/*/*)))
$(METAL_SRC)/design.json: $(METAL_STAMPS)/src.sum
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl tb model design.json $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	for patch in $(ECO_PATCHES) $(BASE_PATCHES) $(METAL_PATCHES); do \
		patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(METAL_SRC) && $(PYTHON) model/generate.py > generate.log
	sed -i -e 's@^rtl/@$(METAL_SRC)/rtl/@' $(METAL_SRC)/rtl/files.f
	$(PYTHON) eco/relocate.py --copy $(METAL_SRC) $(METAL_SRC)/design.json
	@test -s $@

# Files of the copy that later stages read, made with it
$(METAL_SRC)/rtl/alf_regs.sv $(METAL_SRC)/rtl/files.f: $(METAL_SRC)/design.json

$(eval $(call metal_stamp,design,$(METAL_SRC)/design.json grade/design.py))
$(METAL_DESIGN): $(METAL_STAMPS)/design.sum
	$(PYTHON) grade/design.py --clock core_clk=0.855 --clock cfg_clk=1.710 \
		--flow-sdc constraints/$(GRADE)/flow.sdc $(METAL_SRC)/design.json $@

# Function checks, run by CI: the patched model's own tests, then the sign-off command's
# design and bench checks on the copy at the grade's clocks
metal_function_checks: $(METAL_SRC)/design.json $(METAL_DESIGN)
	cd $(METAL_SRC) && $(PYTHON) model/test_model.py
	signoff run signoff/haarlem_alf_8k60_metal.toml -D metal_build=$(METAL_BUILD) -D base_build=$(METAL_BASE) \
		--only design,bench --out $(CI_OUT)/metal_function

# Resynthesis of the patched RTL, which the changed netlist must equal. The make of the
# change's folder keeps its own content stamps, so asking it again costs nothing.
metal_synth: $(METAL_BUILD)/synth/$(DESIGN).v
$(METAL_BUILD)/synth/$(DESIGN).v: $(METAL_SRC)/design.json FORCE
	$(METAL_MAKE) synth

# Release 1.3's final layout, which the change starts from, as release 1.3's own make
# builds it. Its make must not see this rule, since there the same files are its own.
ifneq ($(BUILD),$(BASE_BUILD))
$(addprefix $(METAL_BASE_FINAL)/$(DESIGN),.def .v _slow.spef _fast.spef) &: $(BASE_SRC)/design.json $(BASE_DESIGN)
	$(BASE_MAKE) final
endif

# Edit list
# The release field comes from the patched RTL, so the edits and the RTL agree.
$(eval $(call metal_stamp,edits,$(METAL_BASE_FINAL)/$(DESIGN).v $(METAL_BASE_FINAL)/$(DESIGN).def \
	$(METAL_SRC)/rtl/alf_regs.sv eco/metal/edits.py eco/metal/netlist.py))
$(METAL_BUILD)/edits_logic.txt $(METAL_BUILD)/cone.tsv &: $(METAL_STAMPS)/edits.sum
	@mkdir -p $(METAL_LOGS)
	release=$$(sed -n "s/.*IdVersion = 8'h\([0-9A-Fa-f]*\);.*/0x\1/p" $(METAL_SRC)/rtl/alf_regs.sv); \
	test -n "$$release"; \
	$(PYTHON) eco/metal/edits.py --netlist $(METAL_BASE_FINAL)/$(DESIGN).v --def $(METAL_BASE_FINAL)/$(DESIGN).def \
		--release $$release --out $(METAL_BUILD)/edits_logic.txt --cone $(METAL_BUILD)/cone.tsv 2>&1 | tee $(METAL_LOGS)/edits.log

# Edits on release 1.3's final layout, timed on its extraction, hold mended by spare
# delay cells. Every old wire stays in the patched DEF.
METAL_EDIT_OUTPUTS := $(addprefix $(METAL_BUILD)/,edits.txt edited.v patched.def touched_nets.txt gained_nets.txt \
	lost_pins.txt)
$(eval $(call metal_stamp,edit,$(METAL_BUILD)/edits_logic.txt $(METAL_BASE_FINAL)/$(DESIGN).def \
	$(METAL_BASE_FINAL)/$(DESIGN)_slow.spef $(METAL_BASE_FINAL)/$(DESIGN)_fast.spef eco/metal/edit.tcl $(METAL_SCRIPTS)))
$(METAL_EDIT_OUTPUTS) &: $(METAL_STAMPS)/edit.sum
	$(call metal_stage,edit,METAL_BASE_DEF=$(METAL_BASE_FINAL)/$(DESIGN).def \
		METAL_BASE_FINAL=$(abspath $(METAL_BASE_FINAL)) METAL_EDITS=$(abspath $(METAL_BUILD)/edits_logic.txt))
	@test -s $(METAL_BUILD)/patched.def

# Equivalence of the edited netlist with the resynthesis of the patched RTL, before any
# routing. The team's equivalence tool gave no answer on release 1.3's own final netlist
# (no relation found between the registers), so the sign-off command's equiv check proves
# the edited DEF against the resynthesis instead.
$(eval $(call metal_stamp,equiv,$(METAL_BUILD)/patched.def $(METAL_BUILD)/synth/$(DESIGN).v $(METAL_DESIGN) \
	signoff/haarlem_alf_8k60_metal.toml signoff/haarlem_alf_8k60.limits.toml))
$(METAL_BUILD)/proof/passed: $(METAL_STAMPS)/equiv.sum
	@rm -f $@
	signoff run signoff/haarlem_alf_8k60_metal.toml -D metal_build=$(METAL_BUILD) -D base_build=$(METAL_BASE) \
		-D metal_layout=patched.def --only equiv --out $(METAL_BUILD)/proof 2>&1 | tee $(METAL_LOGS)/equiv.log
	grep -q "^PASS  equiv" $(METAL_LOGS)/equiv.log
	touch $@

# Nets that lost pins, cut back to the wire that their remaining pins need
METAL_CELL_LEFS := $(foreach vt,L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_TRIM_OUTPUTS := $(addprefix $(METAL_BUILD)/,trimmed.def trim.rpt whole_nets.txt cut_nets.txt cut_pins.txt)
$(eval $(call metal_stamp,trim,$(METAL_BUILD)/patched.def $(METAL_BUILD)/lost_pins.txt eco/metal/trim.py))
$(METAL_TRIM_OUTPUTS) &: $(METAL_STAMPS)/trim.sum
	$(PYTHON) eco/metal/trim.py --def $(METAL_BUILD)/patched.def --base $(METAL_BASE_FINAL)/$(DESIGN).def \
		--lost $(METAL_BUILD)/lost_pins.txt $(addprefix --lef ,$(METAL_CELL_LEFS)) --out $(METAL_BUILD)/trimmed.def \
		--report $(METAL_BUILD)/trim.rpt --whole $(METAL_BUILD)/whole_nets.txt --cuts $(METAL_BUILD)/cut_pins.txt \
		2>&1 | tee $(METAL_LOGS)/trim.log
	awk '{print $$1}' $(METAL_BUILD)/lost_pins.txt | sort | comm -23 - <(sort $(METAL_BUILD)/whole_nets.txt) \
		> $(METAL_BUILD)/cut_nets.txt

# Touched nets routed in a scratch session with every other wire held. Those that come
# with a wire keep it.
$(eval $(call metal_stamp,route,$(METAL_BUILD)/trimmed.def $(METAL_BUILD)/touched_nets.txt $(METAL_BUILD)/proof/passed \
	eco/metal/route_held.tcl $(METAL_SCRIPTS)))
$(METAL_BUILD)/routed.def $(METAL_BUILD)/route_drc.rpt &: $(METAL_STAMPS)/route.sum
	$(call metal_stage,route_held,METAL_PATCHED_DEF=$(METAL_BUILD)/trimmed.def \
		METAL_TOUCHED=$(METAL_BUILD)/touched_nets.txt)
	@test -s $(METAL_BUILD)/routed.def

# The routed nets spliced into the cut-back DEF. The old wire of every net that gained
# pins is checked against release 1.3, and the cut-back wire of every other net against
# the cut, where the router may rewire beside a lost pin only.
$(eval $(call metal_stamp,splice,$(METAL_BUILD)/trimmed.def $(METAL_BUILD)/routed.def $(METAL_BUILD)/touched_nets.txt \
	$(METAL_BUILD)/gained_nets.txt $(METAL_BUILD)/cut_nets.txt $(METAL_BUILD)/cut_pins.txt base/trial/splice.py \
	base/trial/deftext.py eco/metal/kept_wires.py))
$(METAL_FINAL)/$(DESIGN).def: $(METAL_STAMPS)/splice.sum
	@mkdir -p $(METAL_FINAL) $(METAL_LOGS)
	$(PYTHON) base/trial/splice.py --patched $(METAL_BUILD)/trimmed.def --routed $(METAL_BUILD)/routed.def \
		--touched $(METAL_BUILD)/touched_nets.txt --out $(METAL_BUILD)/spliced.def 2>&1 | tee $(METAL_LOGS)/splice.log
	$(PYTHON) eco/metal/kept_wires.py --base $(METAL_BASE_FINAL)/$(DESIGN).def --final $(METAL_BUILD)/spliced.def \
		--gained $(METAL_BUILD)/gained_nets.txt --report $(METAL_BUILD)/kept_wires.rpt --out $@.new \
		2>&1 | tee -a $(METAL_LOGS)/splice.log
	$(PYTHON) eco/metal/kept_wires.py --base $(METAL_BUILD)/trimmed.def --final $@.new \
		--gained $(METAL_BUILD)/cut_nets.txt --near $(METAL_BUILD)/cut_pins.txt \
		--report $(METAL_BUILD)/kept_cut_wires.rpt 2>&1 | tee -a $(METAL_LOGS)/splice.log
	mv $@.new $@

# Netlist, parasitics, timing at the touched pins and the routing checks
$(eval $(call metal_stamp,finish,$(METAL_FINAL)/$(DESIGN).def $(METAL_BUILD)/edits.txt $(METAL_BUILD)/route_drc.rpt \
	eco/metal/finish.tcl $(METAL_SCRIPTS)))
$(METAL_FINAL)/$(DESIGN).v $(foreach corner,$(CORNERS),$(METAL_FINAL)/$(DESIGN)_$(corner).spef) $(METAL_RESULTS)/12_finish.odb &: \
		$(METAL_STAMPS)/finish.sum
	$(call metal_stage,finish,METAL_DEF=$(METAL_FINAL)/$(DESIGN).def METAL_ROUTE_DRC=$(METAL_BUILD)/route_drc.rpt \
		METAL_EDITS=$(abspath $(METAL_BUILD)/edits.txt))

$(eval $(call metal_stamp,gds,$(METAL_FINAL)/$(DESIGN).def flow/gds.py))
$(METAL_FINAL)/$(DESIGN).gds: $(METAL_STAMPS)/gds.sum
	$(PYTHON) flow/gds.py --def $(METAL_FINAL)/$(DESIGN).def --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram' \
		--out $@ 2>&1 | tee $(METAL_LOGS)/gds.log
	@test -s $@

# Setup at SS and hold at FF at the touched pins, in each mode, on the change's extraction
metal_pin_timing: $(METAL_FINAL)/$(DESIGN).v
	for mode in func shift; do \
		$(METAL_ENV) METAL_DEF=$(METAL_FINAL)/$(DESIGN).def METAL_EDITS=$(abspath $(METAL_BUILD)/edits.txt) \
			METAL_MODE=$$mode $(PNR_RUN) eco/metal/pin_timing.tcl > $(METAL_LOGS)/pin_timing_$$mode.log 2>&1 \
			|| { tail -n 5 $(METAL_LOGS)/pin_timing_$$mode.log; exit 1; }; \
		cat $(METAL_REPORTS)/metal_pins_$$mode.rpt; \
	done

# Cells, nets, wire and vias by layer against release 1.3, and the masks that differ
$(METAL_BUILD)/figures.txt: $(METAL_FINAL)/$(DESIGN).def $(METAL_BUILD)/route_drc.rpt base/trial/figures.py \
		eco/metal/masks.py eco/metal/wires.py
	$(PYTHON) base/trial/figures.py --base $(METAL_BASE_FINAL)/$(DESIGN).def --trial $(METAL_FINAL)/$(DESIGN).def \
		--touched $(METAL_BUILD)/touched_nets.txt --drc $(METAL_BUILD)/route_drc.rpt --out $@
	$(PYTHON) eco/metal/masks.py --base $(METAL_BASE_FINAL)/$(DESIGN).def --final $(METAL_FINAL)/$(DESIGN).def \
		--out $(METAL_BUILD)/masks.txt

# Before and after pictures of the changed area, for runs/
METAL_PICTURES := $(foreach view,before after,runs/$(DESIGN)_metal_$(view).png)
metal_pictures: $(METAL_PICTURES)
$(eval $(call metal_stamp,pictures,$(METAL_BASE_FINAL)/$(DESIGN).def $(METAL_FINAL)/$(DESIGN).def $(METAL_BUILD)/edits.txt \
	eco/metal/picture_metal.py eco/picture_eco.py))
$(METAL_BUILD)/$(DESIGN)_metal_before.png $(METAL_BUILD)/$(DESIGN)_metal_after.png &: $(METAL_STAMPS)/pictures.sum
	$(PYTHON) eco/metal/picture_metal.py --base-def $(METAL_BASE_FINAL)/$(DESIGN).def --eco-def $(METAL_FINAL)/$(DESIGN).def \
		--edits $(METAL_BUILD)/edits.txt $(addprefix --lef ,$(GDS_LEFS)) --before $(METAL_BUILD)/$(DESIGN)_metal_before.png \
		--after $(METAL_BUILD)/$(DESIGN)_metal_after.png 2>&1 | tee $(METAL_LOGS)/pictures.log
runs/$(DESIGN)_metal_%.png: $(METAL_BUILD)/$(DESIGN)_metal_%.png
	cp $< $@

# Hand-off views, one corner a session, as the flow writes them
METAL_VIEW_FILES := $(addprefix $(METAL_VIEWS)/$(DESIGN),.odb .def .gds .v _physical.v .lef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
METAL_VIEW_ENV = $(METAL_ENV) VIEWS_SDC=constraints/$(GRADE)/func.sdc

$(METAL_VIEWS)/$(DESIGN).odb: $(METAL_RESULTS)/12_finish.odb
$(METAL_VIEWS)/$(DESIGN).def: $(METAL_FINAL)/$(DESIGN).def
$(METAL_VIEWS)/$(DESIGN).gds: $(METAL_FINAL)/$(DESIGN).gds
$(METAL_VIEWS)/$(DESIGN)_slow.spef: $(METAL_FINAL)/$(DESIGN)_slow.spef
$(METAL_VIEWS)/$(DESIGN)_fast.spef: $(METAL_FINAL)/$(DESIGN)_fast.spef
$(METAL_VIEWS)/$(DESIGN)_typical.spef: $(METAL_FINAL)/$(DESIGN)_slow.spef
$(addprefix $(METAL_VIEWS)/$(DESIGN),.odb .def .gds $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)):
	@mkdir -p $(METAL_VIEWS)
	cp $< $@

$(METAL_VIEWS)/$(DESIGN)_%.lib: $(METAL_RESULTS)/12_finish.odb $(METAL_VIEWS)/$(DESIGN)_%.spef flow/views.tcl
	@mkdir -p $(METAL_VIEWS) $(METAL_LOGS)
	$(METAL_VIEW_ENV) VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl 2>&1 | tee $(METAL_LOGS)/views_$*.log
	@test -s $@

$(METAL_VIEWS)/$(DESIGN).lef $(METAL_VIEWS)/$(DESIGN).v $(METAL_VIEWS)/$(DESIGN)_physical.v &: \
		$(METAL_RESULTS)/12_finish.odb flow/views_abstract.tcl
	@mkdir -p $(METAL_VIEWS) $(METAL_LOGS)
	$(METAL_VIEW_ENV) $(PNR_RUN) flow/views_abstract.tcl 2>&1 | tee $(METAL_LOGS)/views_abstract.log
	@test -s $(METAL_VIEWS)/$(DESIGN).lef

$(METAL_VIEWS)/$(DESIGN)_%.sdc: $(METAL_RESULTS)/12_finish.odb $(METAL_FINAL)/$(DESIGN)_slow.spef flow/views_sdc.tcl
	@mkdir -p $(METAL_VIEWS) $(METAL_LOGS)
	$(METAL_VIEW_ENV) VIEW_MODE=$* $(PNR_RUN) flow/views_sdc.tcl 2>&1 | tee $(METAL_LOGS)/views_$*.log
	@test -s $@

$(METAL_VIEWS)/manifest.txt: $(METAL_VIEW_FILES) scripts/views/manifest.py
	$(PYTHON) scripts/views/manifest.py --out $@ $(METAL_VIEW_FILES)

metal_views_check: $(METAL_VIEWS)/manifest.txt
	@mkdir -p $(METAL_BUILD)/views_check
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		$(PYTHON) scripts/views/compare_timing.py --corner $$corner --views $(METAL_VIEWS) \
			--work $(METAL_BUILD)/views_check --pending signoff/pending --key views-$(notdir $(METAL_BUILD)) \
			|| status=1; \
	done; \
	$(PYTHON) scripts/views/compare_abstract.py --lef $(METAL_VIEWS)/$(DESIGN).lef --def $(METAL_VIEWS)/$(DESIGN).def \
		--report $(METAL_BUILD)/views_check/abstract.rpt || status=1; \
	exit $$status

# Own checks on the changed layout. The chains, the floorplan database and the scan
# order are release 1.3's, since the change writes none of them.
metal_own_checks: $(METAL_FINAL)/$(DESIGN).v $(METAL_VIEWS)/manifest.txt
	$(MAKE) --no-print-directory own_checks OWN_CHECKS_DIR=$(METAL_BUILD)/own_checks \
		OWN_CHECK_DEF=$(METAL_FINAL)/$(DESIGN).def OWN_CHECK_NETLIST=$(METAL_FINAL)/$(DESIGN).v \
		OWN_CHECK_CHAINS=$(METAL_BASE)/results/scan_chains.txt OWN_CHECK_FLOORPLAN=$(METAL_BASE)/results/1_floorplan.odb \
		OWN_CHECK_LEF=$(METAL_VIEWS)/$(DESIGN).lef OWN_CHECK_SPARES=1 OWN_CHECK_EDITS=$(METAL_BUILD)/edits.txt

endif
