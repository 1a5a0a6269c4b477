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
