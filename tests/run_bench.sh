#!/usr/bin/env bash
# Builds the top-level testbench in Verilator with a chosen lane count and runs its cases.
#
#   tests/run_bench.sh [--lanes 8|12] [--build-only] [PLUSARGS ...]
#
# Without PLUSARGS the runs are the bench plusargs of design.json. LANES 8 is built from a copy of
# the top whose default is changed, because the bench never overrides the top's parameters.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

lanes=8
build_only=0
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --lanes) lanes=$2; shift 2 ;;
    --build-only) build_only=1; shift ;;
    *) runs+=("$1"); shift ;;
  esac
done

threads=3
out=build/tb/lanes$lanes
mkdir -p "$out/src" "$out/logs"

# sources in compile order, with the top's LANES default replaced
[ -f rtl/files.f ] || { echo "rtl/files.f is missing" >&2; exit 1; }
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
done < rtl/files.f

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module haarlem_alf_tb -Mdir "$out/obj" -j "$threads" --build-jobs "$threads" \
  "${sources[@]}" tb/models/*.v tb/haarlem_alf_tb.sv > "$out/logs/build.log" 2>&1 \
  || { tail -40 "$out/logs/build.log" >&2; exit 1; }
[ "$build_only" = 1 ] && exit 0

if [ ${#runs[@]} -eq 0 ]; then
  [ -f design.json ] || { echo "no runs given and no design.json" >&2; exit 1; }
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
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
