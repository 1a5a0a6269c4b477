# Release 1.3: the 8K60 grade as an ECO-ready base, release 1.1's patched copy with the
# ID register's revision field taken from tie cells

BASE_BUILD := build/8k60_base
BASE_SRC := $(BASE_BUILD)/src
BASE_DESIGN := $(BASE_BUILD)/design.json
BASE_STAMPS := $(BASE_BUILD)/stamps
BASE_PATCHES := base/rtl.patch base/tb.patch base/model.patch

.PHONY: base_src base_design
base_src: $(BASE_SRC)/design.json
base_design: $(BASE_DESIGN)

define base_stamp
$(BASE_STAMPS)/$(1).sum: FORCE $(2)
	@mkdir -p $(BASE_STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: base $(1) inputs changed"; fi
endef

# Patched copy
# Release 1.1's patches go first, then the base's own. The cases are generated again from
# the patched model, because they hold the ID register's value.
$(eval $(call base_stamp,src,$(ECO_PATCHES) $(BASE_PATCHES) rtl/files.f design.json eco/relocate.py \
	$(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/models/*.v model/*.py tests/cases/*/*)))
$(BASE_SRC)/design.json: $(BASE_STAMPS)/src.sum
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)/tests
	cp -r rtl tb model design.json $(BASE_SRC)/
	cp -r tests/cases $(BASE_SRC)/tests/
	for patch in $(ECO_PATCHES) $(BASE_PATCHES); do \
		patch -d $(BASE_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(BASE_SRC) && $(PYTHON) model/generate.py > generate.log
	sed -i -e 's@^rtl/@$(BASE_SRC)/rtl/@' $(BASE_SRC)/rtl/files.f
	$(PYTHON) eco/relocate.py --copy $(BASE_SRC) $(BASE_SRC)/design.json
	@test -s $@

# The copy's design.json with the grade's clocks and constraints
$(eval $(call base_stamp,design,$(BASE_SRC)/design.json grade/design.py))
$(BASE_DESIGN): $(BASE_STAMPS)/design.sum
	$(PYTHON) grade/design.py --clock core_clk=0.855 --clock cfg_clk=1.710 \
		--flow-sdc constraints/$(GRADE)/flow.sdc $(BASE_SRC)/design.json $@

# Function checks, run by CI: the patched model's own tests, then the sign-off command's
# design and bench checks on the copy at the grade's clocks
.PHONY: base_function_checks
base_function_checks: $(BASE_SRC)/design.json $(BASE_DESIGN)
	cd $(BASE_SRC) && $(PYTHON) model/test_model.py
	signoff run signoff/haarlem_alf_8k60_base.toml -D base_build=$(BASE_BUILD) \
		--only design,bench --out $(CI_OUT)/base_function
