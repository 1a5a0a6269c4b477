# Haarlem-ALF build: synthesis, layout to GDS and hand-off views

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := haarlem_alf
THREADS := 8
LANES := 12

# Stage outputs
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views

RTL_FILES := rtl/files.f
FLOW_SDC := constraints/flow.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
NETLIST := $(SYNTH_NETLIST)
PLACED_DEF := $(RESULTS)/6_detail_place.def
PICTURE := $(BUILD)/$(DESIGN)_placed.png
FINAL_DEF := $(FINAL)/$(DESIGN).def
FINAL_GDS := $(FINAL)/$(DESIGN).gds
VIEWS_SDC := constraints/func.sdc
CORNERS := slow fast

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_RESULTS := $(abspath $(RESULTS))
export FLOW_REPORTS := $(abspath $(REPORTS))
export FLOW_SDC
export NETLIST
export PLACED_DEF
export FLOW_FINAL := $(abspath $(FINAL))
export FLOW_VIEWS := $(abspath $(VIEWS))
export VIEWS_SDC

# Kit views for the GDS merge
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram7_256x256 fakeram_256x128 fakeram7_128x64,$(PLATFORM)/lef/$(sram).lef)
GDS_CELLS := $(foreach vt,L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

RTL_SOURCES = $(shell test -f $(RTL_FILES) && sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_FILES) | tr -s ' \t' '\n\n' | grep -v -e '^[-+]' -e '^$$')
SDC_SOURCES := $(wildcard constraints/*.sdc)
# A speed grade adds the settings of its own folder (FLOW_GRADE, set by its make include)
FLOW_GRADE ?=
export FLOW_GRADE
GRADE_SETTINGS := $(foreach grade,$(FLOW_GRADE),$(wildcard flow/settings/$(grade)/*.tcl))
FLOW_COMMON := flow/load.tcl flow/checks.tcl flow/repair.tcl flow/kit_rules.tcl flow/settings/kit.tcl flow/settings/rules.tcl \
	$(GRADE_SETTINGS) $(wildcard tools/hooks/*.tcl)
ROUTE_COMMON := $(FLOW_COMMON) flow/settings/place.tcl flow/settings/scan.tcl flow/settings/cts.tcl flow/settings/route.tcl

.PHONY: all synth floorplan pdn scan_swap global_place spares scan_stitch detail_place place picture \
	check_placement cts scan_order cts_repair global_route detail_route route eco finish gds final views \
	ci clean FORCE
all: place picture final views

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/1_floorplan.odb
pdn: $(RESULTS)/2_pdn.odb
scan_swap: $(RESULTS)/3_scan_swap.odb
global_place: $(RESULTS)/4_global_place.odb
spares: $(RESULTS)/4_1_spares.odb
scan_stitch: $(RESULTS)/5_scan_stitch.odb
detail_place: $(RESULTS)/6_detail_place.odb
place: detail_place
picture: $(PICTURE)
cts: $(RESULTS)/7_cts.odb
scan_order: $(RESULTS)/7_1_scan_order.odb
cts_repair: $(RESULTS)/8_cts_repair.odb
global_route: $(RESULTS)/9_global_route.odb
detail_route: $(RESULTS)/10_detail_route.odb
route: detail_route
eco: $(RESULTS)/11_eco.odb
finish: $(RESULTS)/12_finish.odb
gds: $(FINAL_GDS)
final: finish gds
views: $(VIEWS)/manifest.txt

# The checks that CI runs on every landing
ci: check_placement

# Content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when one of them
# changes, so a stage reruns on new content and never on a new date alone.
define content_stamp
$(STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# Stage run with log and wall time
define run_stage
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@start=$$(date +%s%N); status=0; \
	$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log || status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	printf '%s %d.%d s at %s threads, exit %s\n' $(1) $$((ms / 1000)) $$((ms % 1000 / 100)) $(THREADS) $$status \
		| tee $(REPORTS)/$(1).time; \
	exit $$status
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(RTL_SOURCES) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk))
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@start=$$(date +%s%N); status=0; \
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/synth.log || status=$$?; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	printf 'synth %d.%d s at %s threads, exit %s\n' $$((ms / 1000)) $$((ms % 1000 / 100)) $(THREADS) $$status \
		| tee $(SYNTH_DIR)/synth.time; \
	exit $$status
	@test -s $@

$(eval $(call content_stamp,floorplan,$(NETLIST) $(SDC_SOURCES) $(FLOW_COMMON) flow/floorplan.tcl flow/settings/floorplan.tcl))
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan)

$(eval $(call content_stamp,pdn,$(RESULTS)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl flow/settings/pdn.tcl flow/settings/floorplan.tcl))
$(RESULTS)/2_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,pdn)

$(eval $(call content_stamp,scan_swap,$(RESULTS)/2_pdn.odb $(FLOW_COMMON) flow/scan_swap.tcl flow/settings/scan.tcl))
$(RESULTS)/3_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call run_stage,scan_swap)

$(eval $(call content_stamp,global_place,$(RESULTS)/3_scan_swap.odb $(SDC_SOURCES) $(FLOW_COMMON) flow/global_place.tcl flow/settings/place.tcl flow/settings/scan.tcl))
$(RESULTS)/4_global_place.odb: $(STAMPS)/global_place.sum
	$(call run_stage,global_place)

# The ECO-ready base places its spare cells and revision cells after global placement
FLOW_SPARES := $(filter base,$(FLOW_GRADE))
STITCH_INPUT := $(if $(FLOW_SPARES),$(RESULTS)/4_1_spares.odb,$(RESULTS)/4_global_place.odb)
$(eval $(call content_stamp,spares,$(RESULTS)/4_global_place.odb $(SDC_SOURCES) $(FLOW_COMMON) flow/spares.tcl flow/settings/floorplan.tcl))
$(RESULTS)/4_1_spares.odb: $(STAMPS)/spares.sum
	$(call run_stage,spares)

$(eval $(call content_stamp,scan_stitch,$(STITCH_INPUT) $(SDC_SOURCES) $(FLOW_COMMON) flow/scan_stitch.tcl flow/settings/scan.tcl))
$(RESULTS)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call run_stage,scan_stitch)

$(eval $(call content_stamp,detail_place,$(RESULTS)/5_scan_stitch.odb $(SDC_SOURCES) $(FLOW_COMMON) flow/detail_place.tcl flow/settings/place.tcl))
$(RESULTS)/6_detail_place.odb $(PLACED_DEF) &: $(STAMPS)/detail_place.sum
	$(call run_stage,detail_place)

# Clock trees, routing and fill
$(eval $(call content_stamp,cts,$(RESULTS)/6_detail_place.odb $(SDC_SOURCES) $(ROUTE_COMMON) flow/cts.tcl))
$(RESULTS)/7_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts)

$(eval $(call content_stamp,scan_order,$(RESULTS)/7_cts.odb $(SDC_SOURCES) $(ROUTE_COMMON) flow/scan_order.tcl))
$(RESULTS)/7_1_scan_order.odb: $(STAMPS)/scan_order.sum
	$(call run_stage,scan_order)

$(eval $(call content_stamp,cts_repair,$(RESULTS)/7_1_scan_order.odb $(SDC_SOURCES) $(ROUTE_COMMON) flow/cts_repair.tcl))
$(RESULTS)/8_cts_repair.odb: $(STAMPS)/cts_repair.sum
	$(call run_stage,cts_repair)

$(eval $(call content_stamp,global_route,$(RESULTS)/8_cts_repair.odb $(SDC_SOURCES) $(ROUTE_COMMON) flow/global_route.tcl))
$(RESULTS)/9_global_route.odb: $(STAMPS)/global_route.sum
	$(call run_stage,global_route)

$(eval $(call content_stamp,detail_route,$(RESULTS)/9_global_route.odb $(SDC_SOURCES) $(ROUTE_COMMON) flow/detail_route.tcl))
$(RESULTS)/10_detail_route.odb: $(STAMPS)/detail_route.sum
	$(call run_stage,detail_route)

$(eval $(call content_stamp,eco,$(RESULTS)/10_detail_route.odb $(SDC_SOURCES) $(ROUTE_COMMON) flow/eco.tcl))
$(RESULTS)/11_eco.odb: $(STAMPS)/eco.sum
	$(call run_stage,eco)

$(eval $(call content_stamp,finish,$(RESULTS)/11_eco.odb $(SDC_SOURCES) $(ROUTE_COMMON) flow/finish.tcl))
$(RESULTS)/12_finish.odb $(FINAL_DEF) $(FINAL)/$(DESIGN).v $(foreach corner,$(CORNERS),$(FINAL)/$(DESIGN)_$(corner).spef) &: $(STAMPS)/finish.sum
	$(call run_stage,finish)

# GDS
$(eval $(call content_stamp,gds,$(FINAL_DEF) flow/gds.py))
$(FINAL_GDS): $(STAMPS)/gds.sum
	@mkdir -p $(FINAL) $(LOGS)
	$(PYTHON) flow/gds.py --def $(FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '^fakeram' \
		--out $@ 2>&1 | tee $(LOGS)/gds.log
	@test -s $@

# Hand-off views, one corner a session
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.odb .def .gds .v _physical.v .lef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEWS_CHECK := $(BUILD)/views_check

$(VIEWS)/$(DESIGN).odb: $(RESULTS)/12_finish.odb
$(VIEWS)/$(DESIGN).def: $(FINAL_DEF)
$(VIEWS)/$(DESIGN).gds: $(FINAL_GDS)
$(VIEWS)/$(DESIGN)_slow.spef: $(FINAL)/$(DESIGN)_slow.spef
$(VIEWS)/$(DESIGN)_fast.spef: $(FINAL)/$(DESIGN)_fast.spef
# The kit has one set of extraction rules, so every corner's SPEF is the same extraction.
$(VIEWS)/$(DESIGN)_typical.spef: $(FINAL)/$(DESIGN)_slow.spef
$(addprefix $(VIEWS)/$(DESIGN),.odb .def .gds $(foreach corner,$(VIEW_CORNERS),_$(corner).spef)):
	@mkdir -p $(VIEWS)
	cp $< $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call content_stamp,views_$(corner),$(RESULTS)/12_finish.odb \
	$(VIEWS)/$(DESIGN)_$(corner).spef $(SDC_SOURCES) $(FLOW_COMMON) flow/views.tcl)))
$(VIEWS)/$(DESIGN)_%.lib: $(STAMPS)/views_%.sum
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_CORNER=$* $(PNR_RUN) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log
	@test -s $@

$(eval $(call content_stamp,views_abstract,$(RESULTS)/12_finish.odb $(FLOW_COMMON) flow/views_abstract.tcl))
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v &: $(STAMPS)/views_abstract.sum
	@mkdir -p $(VIEWS) $(LOGS)
	$(PNR_RUN) flow/views_abstract.tcl 2>&1 | tee $(LOGS)/views_abstract.log
	@test -s $(VIEWS)/$(DESIGN).lef

$(foreach mode,$(VIEW_MODES),$(eval $(call content_stamp,views_$(mode),$(RESULTS)/12_finish.odb \
	$(FINAL)/$(DESIGN)_slow.spef $(SDC_SOURCES) $(FLOW_COMMON) flow/views_sdc.tcl)))
$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views_%.sum
	@mkdir -p $(VIEWS) $(LOGS)
	VIEW_MODE=$* $(PNR_RUN) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_$*.log
	@test -s $@

$(VIEWS)/manifest.txt: $(VIEW_FILES) scripts/views/manifest.py
	$(PYTHON) scripts/views/manifest.py --out $@ $(VIEW_FILES)

# Views against the block: timing models at SS, TT and FF, and the abstract's pins
.PHONY: views_check
views_check: $(VIEWS)/manifest.txt
	@mkdir -p $(VIEWS_CHECK)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		$(PYTHON) scripts/views/compare_timing.py --corner $$corner --views $(VIEWS) --work $(VIEWS_CHECK) \
			--pending signoff/pending --key views-$(notdir $(BUILD)) \
			|| status=1; \
	done; \
	$(PYTHON) scripts/views/compare_abstract.py --lef $(VIEWS)/$(DESIGN).lef --def $(VIEWS)/$(DESIGN).def \
		--report $(VIEWS_CHECK)/abstract.rpt || status=1; \
	exit $$status

# Hold of one input at each endpoint, at the slews of its timing model's table points, in
# the session that writes the models, for a port whose model and block part
SLEW_POINTS_PORT ?= axi_arvalid
SLEW_POINTS_CLOCK ?= cfg_clk
SLEW_POINTS := $(BUILD)/slew_points
.PHONY: slew_points
slew_points: $(VIEWS)/manifest.txt
	@mkdir -p $(SLEW_POINTS)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner POINTS_PORT=$(SLEW_POINTS_PORT) POINTS_CLOCK=$(SLEW_POINTS_CLOCK) \
			POINTS_HOLD_UNCERTAINTY=8 POINTS_OUT=$(abspath $(SLEW_POINTS)) \
			$(PNR_RUN) scripts/views/slew_points.tcl > $(SLEW_POINTS)/$$corner.log 2>&1 \
			|| { tail -n 5 $(SLEW_POINTS)/$$corner.log; exit 1; }; \
		$(PYTHON) scripts/views/slew_points_compare.py --model $(VIEWS)/$(DESIGN)_$$corner.lib \
			--points $(SLEW_POINTS)/points_$$corner.tsv --port $(SLEW_POINTS_PORT) || exit 1; \
	done

# Insertion delay of each clock tree at every corner, from the views
CLOCK_LATENCY ?= $(BUILD)/clock_latency
.PHONY: clock_latency
clock_latency: $(VIEWS)/manifest.txt
	@mkdir -p $(CLOCK_LATENCY)
	@for corner in $(VIEW_CORNERS); do \
		rm -f $(CLOCK_LATENCY)/$$corner.rpt; \
		LATENCY_CORNER=$$corner LATENCY_VIEWS=$(abspath $(VIEWS)) LATENCY_REPORT=$(abspath $(CLOCK_LATENCY))/$$corner.rpt \
			$(OPENROAD) scripts/views/clock_latency.tcl > $(CLOCK_LATENCY)/$$corner.log 2>&1 \
			|| { tail -n 1 $(CLOCK_LATENCY)/$$corner.log; exit 1; }; \
		cat $(CLOCK_LATENCY)/$$corner.rpt; \
	done

# Arrival and slew of scan_en at the SE pins of the scan flops and clock gates at SS and FF,
# from the views, with scan_en free of its case analysis
SCAN_ENABLE_TIMING ?= $(BUILD)/scan_enable_timing
.PHONY: scan_enable_timing
scan_enable_timing: $(VIEWS)/manifest.txt
	@mkdir -p $(SCAN_ENABLE_TIMING)
	@for corner in slow fast; do \
		rm -f $(SCAN_ENABLE_TIMING)/$$corner.rpt; \
		SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_VIEWS=$(abspath $(VIEWS)) \
			SCAN_ENABLE_REPORT=$(abspath $(SCAN_ENABLE_TIMING))/$$corner.rpt \
			$(OPENROAD) scripts/views/scan_enable_timing.tcl > $(SCAN_ENABLE_TIMING)/$$corner.log 2>&1 \
			|| { tail -n 1 $(SCAN_ENABLE_TIMING)/$$corner.log; exit 1; }; \
		cat $(SCAN_ENABLE_TIMING)/$$corner.rpt; \
	done

# Picture
$(eval $(call content_stamp,picture,$(PLACED_DEF) $(FLOW_COMMON) flow/picture.tcl))
$(PICTURE): $(STAMPS)/picture.sum
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) $(OPENROAD) flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	@test -s $@

# Pictures of the final layout, copied into runs/ for the README and the run records
FINAL_PICTURE := $(BUILD)/$(DESIGN)_final.png
CLOCK_PICTURE := $(BUILD)/$(DESIGN)_clock_trees.png
CONGESTION_PICTURE := $(BUILD)/$(DESIGN)_congestion.png
CONGESTION_REPORT := $(REPORTS)/global_route_congestion.rpt
.PHONY: pictures path_excerpts
pictures: $(foreach view,final clock_trees congestion,runs/$(DESIGN)_$(view).png)

$(eval $(call content_stamp,picture_final,$(FINAL_DEF) flow/picture_layout.py))
$(FINAL_PICTURE): $(STAMPS)/picture_final.sum
	@mkdir -p $(LOGS)
	$(PYTHON) flow/picture_layout.py --view layout --def $(FINAL_DEF) $(addprefix --lef ,$(GDS_LEFS)) \
		$(if $(PICTURE_MARK),--mark $(PICTURE_MARK)) $(if $(PICTURE_MARK_CELLS),--mark-cells '$(PICTURE_MARK_CELLS)') \
		--out $@ 2>&1 | tee $(LOGS)/picture_final.log
	@test -s $@

# Highlights are drawn only by the GUI, which runs offscreen here.
$(eval $(call content_stamp,picture_clocks,$(FINAL_DEF) $(FLOW_COMMON) $(wildcard flow/settings/*.tcl) flow/picture_clocks.tcl))
$(CLOCK_PICTURE): $(STAMPS)/picture_clocks.sum
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) PICTURE_DEF=$(abspath $(FINAL_DEF)) \
		$(OPENROAD) -gui flow/picture_clocks.tcl 2>&1 | tee $(LOGS)/picture_clocks.log
	@test -s $@

$(CONGESTION_REPORT): $(RESULTS)/9_global_route.odb
	@test -s $@
$(eval $(call content_stamp,picture_congestion,$(FINAL_DEF) $(CONGESTION_REPORT) flow/picture_layout.py))
$(CONGESTION_PICTURE): $(STAMPS)/picture_congestion.sum
	@mkdir -p $(LOGS)
	$(PYTHON) flow/picture_layout.py --view congestion --congestion $(CONGESTION_REPORT) --def $(FINAL_DEF) \
		$(addprefix --lef ,$(GDS_LEFS)) --out $@ 2>&1 | tee $(LOGS)/picture_congestion.log
	@test -s $@

runs/$(DESIGN)_final.png: $(FINAL_PICTURE)
	cp $< $@
runs/$(DESIGN)_clock_trees.png: $(CLOCK_PICTURE)
	cp $< $@
runs/$(DESIGN)_congestion.png: $(CONGESTION_PICTURE)
	cp $< $@

# Path excerpts for a run record, from a sign-off run's timing reports and the flow's own
# SRAM read paths, which the sign-off reports leave out
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
SIGNOFF_RUN ?= $(SIGNOFF_OUT)
SRAM_PATH_REPORT := $(REPORTS)/sram_read_paths.rpt
$(eval $(call content_stamp,sram_read_paths,$(RESULTS)/12_finish.odb $(foreach corner,$(CORNERS),$(FINAL)/$(DESIGN)_$(corner).spef) \
	$(SDC_SOURCES) $(FLOW_COMMON) $(wildcard flow/settings/*.tcl) scripts/sram_read_paths.tcl))
$(SRAM_PATH_REPORT): $(STAMPS)/sram_read_paths.sum
	@mkdir -p $(REPORTS) $(LOGS)
	SRAM_PATH_REPORT=$(abspath $@) $(PNR_RUN) scripts/sram_read_paths.tcl 2>&1 | tee $(LOGS)/sram_read_paths.log
	@test -s $@
path_excerpts: $(SRAM_PATH_REPORT)
	$(PYTHON) scripts/path_excerpts.py --signoff $(SIGNOFF_OUT) --run $(SIGNOFF_RUN) \
		--sram-report $(SRAM_PATH_REPORT) --out $(BUILD)/path_excerpts.rst

# Floorplan and scan targets on the placed design
$(eval $(call content_stamp,check_placement,$(PLACED_DEF) scripts/check_placement.tcl $(wildcard flow/settings/*.tcl)))
$(REPORTS)/check_placement.rpt: $(STAMPS)/check_placement.sum
	@mkdir -p $(REPORTS) $(LOGS)
	$(OPENROAD) scripts/check_placement.tcl 2>&1 | tee $(LOGS)/check_placement.log
	@grep -h -e '^CHECK' $(LOGS)/check_placement.log > $@
check_placement: $(REPORTS)/check_placement.rpt

# Hold cells on the 100 worst setup paths at SS, on the final layout
HOLD_SETUP_REPORT := $(REPORTS)/hold_on_setup.rpt
.PHONY: hold_on_setup
hold_on_setup: $(RESULTS)/12_finish.odb $(FINAL)/$(DESIGN)_slow.spef
	HOLD_SETUP_SPEF=$(FINAL)/$(DESIGN)_slow.spef HOLD_SETUP_PATHS=100 HOLD_SETUP_REPORT=$(abspath $(HOLD_SETUP_REPORT)) \
		$(PNR_RUN) scripts/hold_on_setup.tcl > $(LOGS)/hold_on_setup.log 2>&1 || { tail -n 5 $(LOGS)/hold_on_setup.log; exit 1; }
	tail -n 1 $(HOLD_SETUP_REPORT)

# Setup and hold of every SRAM clock gate's enable, on the final layout (release 1.5)
GATE_ENABLES_REPORT := $(REPORTS)/gate_enables.rpt
.PHONY: gate_enables
gate_enables: $(RESULTS)/12_finish.odb $(FINAL)/$(DESIGN)_slow.spef $(FINAL)/$(DESIGN)_fast.spef
	GATE_ENABLES_SLOW_SPEF=$(FINAL)/$(DESIGN)_slow.spef GATE_ENABLES_FAST_SPEF=$(FINAL)/$(DESIGN)_fast.spef \
		GATE_ENABLES_REPORT=$(abspath $(GATE_ENABLES_REPORT)) \
		$(PNR_RUN) scripts/power/gate_enables.tcl > $(LOGS)/gate_enables.log 2>&1 || { tail -n 5 $(LOGS)/gate_enables.log; exit 1; }
	cat $(GATE_ENABLES_REPORT)

# Hold endpoints and hold buffers by class at FF, before repair and on the final layout
.PHONY: hold_classes
hold_classes: $(RESULTS)/7_1_scan_order.odb $(RESULTS)/12_finish.odb
	HOLD_DATABASE=$(RESULTS)/7_1_scan_order.odb HOLD_REPORT=$(REPORTS)/hold_classes_unrepaired.txt \
		$(PNR_RUN) scripts/hold_classes.tcl
	HOLD_DATABASE=$(RESULTS)/12_finish.odb HOLD_SPEF=$(FINAL)/$(DESIGN)_fast.spef \
		HOLD_REPORT=$(REPORTS)/hold_classes_final.txt $(PNR_RUN) scripts/hold_classes.tcl

# Slack of the paths that the 8K60 grade's closure names, at global placement, after global
# routing and on the final layout's extraction, at SS
NAMED_PATH_STAGES := 4_global_place 9_global_route 12_finish
.PHONY: named_paths
named_paths: $(RESULTS)/12_finish.odb
	@for stage in $(NAMED_PATH_STAGES); do \
		spef=$$([ $$stage = 12_finish ] && echo $(abspath $(FINAL))/$(DESIGN)_slow.spef); \
		PATHS_STAGE=$$stage PATHS_SPEF=$$spef PATHS_REPORT=$(abspath $(REPORTS))/named_paths_$$stage.rpt \
			$(PNR_RUN) scripts/named_paths.tcl > $(LOGS)/named_paths_$$stage.log 2>&1 \
			|| { tail -n 3 $(LOGS)/named_paths_$$stage.log; exit 1; }; \
		echo "$$stage:"; cat $(REPORTS)/named_paths_$$stage.rpt; \
	done

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(PICTURE) $(FINAL) $(VIEWS)

FORCE:
include scripts/ci.mk
include scripts/signoff/own_checks.mk
include eco/eco.mk
include grade/8k60.mk
include base/src.mk
include base/base.mk
include base/trial/trial.mk
include eco/metal/metal.mk
include power/power.mk
include scripts/power/duty.mk

# Sign-off: release 1.0's layout, the release 1.1 ECO on it, the 8K60 grade, the ECO-ready
# base, release 1.4's metal-only change on it and release 1.5's low-power layout, each to
# GDS and views, then the final DEFs of releases 1.0 to 1.4 against their released
# checksums, the sign-off command on the six configurations, the own checks and the views
# against the block on the six layouts; each always runs, and any one failing fails the
# target. The sign-off runs go one after the other, because two side by side came near
# the machine's 48 GB and one was killed when other jobs shared it. The own checks and
# views checks, which take a few threads and little memory, run beside them, one after
# the other, into build/signoff/checks.log, which the target prints when both are done;
# they took 40 of r37's 199 minutes.
.PHONY: signoff released_defs released_defs_fault
signoff: final views eco_final eco_views grade_final grade_views base_final base_views metal_synth metal_final metal_views \
		power_final power_views
	status=0; \
	scripts/released_defs.sh $(RELEASED_DEFS) || status=1; \
	mkdir -p build/signoff; \
	( checks=0; \
	  for target in own_checks eco_own_checks grade_own_checks base_own_checks metal_own_checks power_own_checks \
		views_check eco_views_check grade_views_check base_views_check metal_views_check power_views_check; do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "== $$target FAILED"; checks=1; }; \
	  done; exit $$checks ) > build/signoff/checks.log 2>&1 & \
	checks_pid=$$!; \
	signoff run signoff/haarlem_alf.toml -D build=$(BUILD) --out build/signoff/haarlem_alf || status=1; \
	signoff run signoff/haarlem_alf_eco.toml -D build=$(BUILD) -D eco_build=$(ECO_BUILD) \
		--out build/signoff/haarlem_alf-eco || status=1; \
	signoff run signoff/haarlem_alf_8k60.toml -D eco_build=$(ECO_BUILD) -D grade_build=$(GRADE_BUILD) \
		--out build/signoff/haarlem_alf-8k60 || status=1; \
	signoff run signoff/haarlem_alf_8k60_base.toml -D grade_build=$(GRADE_BUILD) -D base_build=$(BASE_BUILD) \
		--out build/signoff/haarlem_alf-8k60-base || status=1; \
	signoff run signoff/haarlem_alf_8k60_metal.toml -D base_build=$(BASE_BUILD) -D metal_build=$(METAL_BUILD) \
		--out $(METAL_SIGNOFF_OUT) || status=1; \
	signoff run signoff/haarlem_alf_8k60_power.toml -D metal_build=$(METAL_BUILD) -D power_build=$(POWER_BUILD) \
		--out $(POWER_SIGNOFF_OUT) || status=1; \
	wait $$checks_pid || status=1; \
	cat build/signoff/checks.log; \
	exit $$status

# Final DEFs of releases 1.0 to 1.4 against r37's checksums, and the same check on a
# changed copy, which it must fail
RELEASED_DEFS := runs/released_defs.sha256
released_defs:
	scripts/released_defs.sh $(RELEASED_DEFS)
released_defs_fault: $(FINAL_DEF)
	scripts/released_defs.sh $(RELEASED_DEFS) --fault build/released_defs_fault
