# Release 1.2: the 8K60 grade, release 1.1's patched RTL synthesized again and laid out
# at 855 ps in release 1.0's outline, in a build folder of its own

GRADE := 8k60
GRADE_BUILD := build/8k60
GRADE_SDC_SOURCES := $(wildcard constraints/*.sdc constraints/$(GRADE)/*.sdc)
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FLOW_GRADE=$(GRADE) \
	RTL_FILES=$(ECO_SRC)/rtl/files.f SDC_SOURCES="$(GRADE_SDC_SOURCES)" \
	FLOW_SDC=constraints/$(GRADE)/flow.sdc VIEWS_SDC=constraints/$(GRADE)/func.sdc \
	OWN_CHECKS_DIR=$(GRADE_BUILD)/own_checks

# The grade's design.json: the patched copy's, with the grade's clocks, so the bench, the
# gate-level runs and the power workload run at 855 and 1,710 ps
GRADE_DESIGN := $(GRADE_BUILD)/design.json
$(GRADE_DESIGN): $(ECO_SRC)/design.json grade/design.py
	@mkdir -p $(GRADE_BUILD)
	$(PYTHON) grade/design.py --clock core_clk=0.855 --clock cfg_clk=1.710 \
		--flow-sdc constraints/$(GRADE)/flow.sdc $< $@

.PHONY: grade_synth grade_place grade_route grade_final grade_views grade_own_checks grade_views_check grade_named_paths \
	grade_clock_latency grade_pictures
grade_synth: $(ECO_SRC)/design.json
	$(GRADE_MAKE) synth
grade_place: $(ECO_SRC)/design.json
	$(GRADE_MAKE) place picture
grade_route: $(ECO_SRC)/design.json
	$(GRADE_MAKE) global_route
grade_final: $(ECO_SRC)/design.json $(GRADE_DESIGN)
	$(GRADE_MAKE) final
grade_views: $(ECO_SRC)/design.json
	$(GRADE_MAKE) views
grade_own_checks: $(ECO_SRC)/design.json
	$(GRADE_MAKE) own_checks
grade_views_check: $(ECO_SRC)/design.json
	$(GRADE_MAKE) views_check
grade_clock_latency: $(ECO_SRC)/design.json
	$(GRADE_MAKE) clock_latency
grade_named_paths: $(ECO_SRC)/design.json
	$(GRADE_MAKE) named_paths

# Pictures of the grade's final layout, its clock trees and its congestion, for runs/
GRADE_PICTURES := $(foreach view,final clock_trees congestion,runs/$(DESIGN)_$(GRADE)_$(view).png)
grade_pictures: $(GRADE_PICTURES)
$(GRADE_BUILD)/$(DESIGN)_%.png: $(ECO_SRC)/design.json FORCE
	$(GRADE_MAKE) $@
runs/$(DESIGN)_$(GRADE)_%.png: $(GRADE_BUILD)/$(DESIGN)_%.png
	cp $< $@

# CI: the grade's layout through detailed placement and its early sign-off run
.PHONY: grade_early_placed
grade_early_placed: $(ECO_SRC)/design.json $(GRADE_DESIGN)
	$(GRADE_MAKE) place
	signoff run signoff/haarlem_alf_8k60.toml -D grade_build=$(GRADE_BUILD) \
		--early $(GRADE_BUILD)/results/6_detail_place.def --out build/ci/grade_early

# Path excerpts of the grade's sign-off run, for its run record
.PHONY: grade_path_excerpts
grade_path_excerpts: $(ECO_SRC)/design.json
	$(GRADE_MAKE) path_excerpts SIGNOFF_OUT=$(or $(GRADE_SIGNOFF_OUT),build/signoff/haarlem_alf-8k60) \
		SIGNOFF_RUN=$(or $(GRADE_SIGNOFF_RUN),r26)
