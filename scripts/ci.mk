# Checks that CI runs on every landing, after the layout through detailed placement

CI_OUT := build/ci

.PHONY: function_checks lanes8_bench model_checks equiv_placed early_placed patched_copies

# The includes after this one name the copies, so the recipe asks for them.
patched_copies:
	$(MAKE) --no-print-directory $(ECO_SRC)/design.json $(BASE_SRC)/design.json $(METAL_SRC)/design.json \
		$(POWER_SRC)/design.json

function_checks:
	signoff run signoff/haarlem_alf.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

lanes8_bench:
	tests/run_bench.sh --lanes 8

model_checks:
	python3 model/test_model.py
	python3 model/generate.py
	git diff --exit-code --stat -- tests/cases

# An empty command would leave a line starting with '-', which make runs with errors
# ignored, so its absence fails first.
equiv_placed: $(RESULTS)/6_detail_place.odb
	test -n "$(EQUIV_RUN)"
	$(EQUIV_RUN) -netlist $(RESULTS)/6_detail_place.v -out $(CI_OUT)/equiv -lanes $(LANES) -threads $(THREADS)

early_placed: $(PLACED_DEF)
	signoff run signoff/haarlem_alf.toml --early $(PLACED_DEF) --out $(CI_OUT)/early
