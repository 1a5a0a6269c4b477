#!/usr/bin/env bash
# Landing checks: function sign-off of releases 1.0, 1.1, 1.3, 1.4 and 1.5, release 1.5's clock gate proof
# and its gather and reset cases at 8 lanes, the 8-lane bench, the model, the layout through detailed placement with its checks, equivalence and the
# early sign-off run, and the layouts of the 8K60 grade and of release 1.5 through detailed placement with
# their early sign-off runs
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Two lanes side by side: the function checks use few threads, the layout steps eight.
function_steps=(
  "model_checks"
  "function_checks"
  "eco_function_checks"
  "base_function_checks"
  "metal_function_checks"
  "power_function_checks"
  "power_proof"
  "power_lanes8_cases"
  "lanes8_bench"
)
layout_steps=(
  "place"
  "check_placement"
  "equiv_placed"
  "early_placed"
  "grade_early_placed"
  "power_early_placed"
)

run_lane() {
  local lane=$1
  shift
  : > "build/ci/$lane.results"
  for step in "$@"; do
    local start
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
      echo "$step PASS $(( $(date +%s) - start ))" >> "build/ci/$lane.results"
    else
      echo "$step FAIL $(( $(date +%s) - start ))" >> "build/ci/$lane.results"
    fi
  done
}

# The patched copies come first, since the grade's layout reads release 1.1's copy while
# its function checks run in the other lane.
start=$(date +%s)
run_lane copies "patched_copies"
run_lane layout "${layout_steps[@]}" &
layout_lane=$!
run_lane function "${function_steps[@]}"
wait "$layout_lane"

passed=0
failed=0
for step in "patched_copies" "${function_steps[@]}" "${layout_steps[@]}"; do
  line=$(grep -h "^$step " build/ci/copies.results build/ci/function.results build/ci/layout.results)
  if [ -z "$line" ]; then
    line="$step FAIL 0"
  fi
  read -r _ result seconds <<< "$line"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "build/ci/$step.log"
  fi
  printf '%-22s %s %4d s\n' "$step" "$result" "$seconds"
done

echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
