# Release 1.3: the ECO-ready base, release 1.1's patched RTL with the revision field,
# synthesized at 855 ps and laid out with the 8K60 grade's settings, spare cells placed
# after global placement, in a build folder of its own

BASE_GRADE := 8k60 base
BASE_MAKE = $(MAKE) --no-print-directory BUILD=$(BASE_BUILD) FLOW_GRADE="$(BASE_GRADE)" \
	RTL_FILES=$(BASE_SRC)/rtl/files.f SDC_SOURCES="$(GRADE_SDC_SOURCES)" \
	FLOW_SDC=constraints/$(GRADE)/flow.sdc VIEWS_SDC=constraints/$(GRADE)/func.sdc \
	OWN_CHECKS_DIR=$(BASE_BUILD)/own_checks OWN_CHECK_SPARES=1 PICTURE_MARK=spare_

.PHONY: base_synth base_place base_route base_final base_views base_own_checks base_views_check base_named_paths \
	base_clock_latency base_pictures base_path_excerpts base_hold_classes base_slew_points
base_synth: $(BASE_SRC)/design.json
	$(BASE_MAKE) synth
base_place: $(BASE_SRC)/design.json
	$(BASE_MAKE) place picture
base_route: $(BASE_SRC)/design.json
	$(BASE_MAKE) global_route
base_final: $(BASE_SRC)/design.json $(BASE_DESIGN)
	$(BASE_MAKE) final
base_views: $(BASE_SRC)/design.json
	$(BASE_MAKE) views
base_own_checks: $(BASE_SRC)/design.json
	$(BASE_MAKE) own_checks
base_views_check: $(BASE_SRC)/design.json
	$(BASE_MAKE) views_check
base_clock_latency: $(BASE_SRC)/design.json
	$(BASE_MAKE) clock_latency
base_named_paths: $(BASE_SRC)/design.json
	$(BASE_MAKE) named_paths
base_hold_classes: $(BASE_SRC)/design.json
	$(BASE_MAKE) hold_classes
base_slew_points: $(BASE_SRC)/design.json
	$(BASE_MAKE) slew_points

# Pictures of the base's final layout with its spare groups, its clock trees and its
# congestion, for runs/
BASE_PICTURES := $(foreach view,final clock_trees congestion,runs/$(DESIGN)_8k60_base_$(view).png)
base_pictures: $(BASE_PICTURES)
$(BASE_BUILD)/$(DESIGN)_%.png: $(BASE_SRC)/design.json FORCE
	$(BASE_MAKE) $@
runs/$(DESIGN)_8k60_base_%.png: $(BASE_BUILD)/$(DESIGN)_%.png
	cp $< $@

# Path excerpts of the base's sign-off run, for its run record
base_path_excerpts: $(BASE_SRC)/design.json
	$(BASE_MAKE) path_excerpts SIGNOFF_OUT=$(or $(BASE_SIGNOFF_OUT),build/signoff/haarlem_alf-8k60-base) \
		SIGNOFF_RUN=$(or $(BASE_SIGNOFF_RUN),r30)
