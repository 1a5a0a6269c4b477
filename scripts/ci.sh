#!/usr/bin/env bash
# Landing checks: function sign-off of releases 1.0, 1.1 and 1.3, the 8-lane bench, the model, the layout
# through detailed placement with its checks, equivalence and the early sign-off run, and the 8K60
# grade's layout through detailed placement with its early sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  "model_checks"
  "function_checks"
  "eco_function_checks"
  "base_function_checks"
  "lanes8_bench"
  "place"
  "check_placement"
  "equiv_placed"
  "early_placed"
  "grade_early_placed"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    tail -n 30 "build/ci/$step.log"
  fi
  printf '%-18s %s %4d s\n' "$step" "$result" $(( $(date +%s) - start ))
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
