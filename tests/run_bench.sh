#!/usr/bin/env bash
# Builds the top-level testbench in Verilator with a chosen lane count and runs its cases.
#
#   tests/run_bench.sh [--lanes 8|12] [--copy DIR] [--build-only] [PLUSARGS ...]
#
# Without PLUSARGS the runs are the bench plusargs of design.json. LANES 8 is built from a copy of
# the top whose default is changed, because the bench never overrides the top's parameters.
# --copy takes the RTL, bench, cases and design.json of a patched copy (build/8k60_power/src)
# and builds beside it, in DIR/../tb.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=8
build_only=0
copy=
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    --copy) copy=$(cd "$2" && pwd); shift 2 ;;
    --build-only) build_only=1; shift ;;
    *) runs+=("$1"); shift ;;
  esac
done

threads=3
source=.
out=build/tb/lanes$lanes
if [ -n "$copy" ]; then
  source=$copy
  out=$(dirname "$copy")/tb/lanes$lanes
fi
mkdir -p "$out/src" "$out/logs"

# sources in compile order, with the top's LANES default replaced
[ -f "$source/rtl/files.f" ] || { echo "$source/rtl/files.f is missing" >&2; exit 1; }
sources=()
while read -r file; do
  file=${file%%#*}
  file=$(echo "$file" | xargs)
  [ -n "$file" ] || continue
  if [ "$(basename "$file")" = haarlem_alf.sv ]; then
    sed -E "s/(parameter[^=]*LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" "$file" > "$out/src/haarlem_alf.sv"
    grep -Eq "LANES[[:space:]]*=[[:space:]]*$lanes\b" "$out/src/haarlem_alf.sv" \
      || { echo "could not set LANES in $file" >&2; exit 1; }
    file=$out/src/haarlem_alf.sv
  fi
  sources+=("$file")
done < "$source/rtl/files.f"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module haarlem_alf_tb -Mdir "$out/obj" -j "$threads" --build-jobs "$threads" \
  "${sources[@]}" "$source"/tb/models/*.v "$source/tb/haarlem_alf_tb.sv" > "$out/logs/build.log" 2>&1 \
  || { tail -40 "$out/logs/build.log" >&2; exit 1; }
[ "$build_only" = 1 ] && exit 0

# a copy's design.json already points its runs at the copy's cases
if [ ${#runs[@]} -eq 0 ]; then
  [ -f "$source/design.json" ] || { echo "no runs given and no design.json" >&2; exit 1; }
  mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
    "$source/design.json")
elif [ -n "$copy" ]; then
  for n in "${!runs[@]}"; do
    [[ ${runs[$n]} == *+cases=* ]] || runs[$n]="${runs[$n]} +cases=$copy/tests/cases/"
  done
fi

# one run: pass when the last line is BENCH PASS and nothing failed
run_one() {
  local plusargs=$1 out=$2
  local name log start end status
  name=$(echo "$plusargs" | sed -E 's/^\+//; s/ \+/,/g; s/[^A-Za-z0-9_=,.-]/_/g')
  log=$out/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/Vhaarlem_alf_tb" $plusargs +period_ns=0.943 > "$log" 2>&1 && status=0 || status=$?
  end=$(date +%s.%N)
  # the simulator's own closing report lines start with '- '
  if [ "$status" = 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
     && ! grep -Eq "BENCH FAIL|%Error|Assertion failed" "$log"; then
    verdict=PASS
  else
    verdict="FAIL: $(grep -m1 -E "BENCH FAIL|%Error|Assertion failed" "$log" || tail -n 1 "$log")"
  fi
  printf "%-48s %6.1f s  %s\n" "$plusargs" "$(echo "$end - $start" | bc)" "$verdict"
}
export -f run_one

printf "%s\n" "${runs[@]}" | xargs -P "$threads" -I {} bash -c 'run_one "$1" "$2"' _ {} "$out" \
  | tee "$out/logs/summary.txt"
! grep -q "FAIL" "$out/logs/summary.txt"
