#!/usr/bin/env bash
# Simulator run of a testbench with extra top modules: duty_sim.sh SOURCES.f TOP[,TOP...] [+PLUSARG ...]
set -euo pipefail

[ $# -ge 2 ] || { echo "usage: $0 SOURCES.f TOP[,TOP...] [+PLUSARG ...]" >&2; exit 2; }
sources=$1
tops=$2
shift 2

top_options=()
for top in ${tops//,/ }; do
  top_options+=(--top "$top")
done

# Compile and run in one call, four states, at most four threads
exec "${SIM_TOOL:-poppy}" sim -f "$sources" "${top_options[@]}" --timescale "${SIM_TIMESCALE:-1ns/1ps}" \
  --threads "${SIM_THREADS:-4}" "$@"
