#!/bin/bash
# Power of release 1.5's placed or tree-stage layout on the workload, before routing:
#   early_power.sh DEF OUT
# The sign-off command's power item runs the workload on DEF's netlist and writes the
# activity of every pin, then stops at extraction, since DEF has no routed net; that stop
# is expected here, and only the activity is taken from the run. scripts/power/
# early_power.tcl then times power at TT on placement estimates without clocks defined.
# A missing activity file, a session error or a coverage under 95% fails the script.
set -u
def=$1
out=$2
power_build=${POWER_BUILD:-build/8k60_power}
metal_build=${METAL_BUILD:-build/8k60_metal}
rm -rf "$out"
mkdir -p "$out"
[ -s "$def" ] || { echo "early_power: $def is missing" >&2; exit 1; }
layout=$(realpath --relative-to="$power_build" "$def")
signoff run signoff/haarlem_alf_8k60_power.toml -D metal_build="$metal_build" -D power_build="$power_build" \
    -D power_layout="$layout" --only power --out "$out/signoff" > "$out/signoff.log" 2>&1
activity=$out/signoff/activity/activity.tcl
if [ ! -s "$activity" ] || ! grep -q "extraction found no routed net" "$out/signoff.log"; then
    echo "early_power: the workload run gave no activity, or stopped for another reason (see $out/signoff.log)" >&2
    exit 1
fi
macro_mw=$(python3 - <<'PY'
import tomllib
with open("signoff/haarlem_alf_8k60_power.limits.toml", "rb") as handle:
    power = tomllib.load(handle)["power"]["macro_mw"]
# 2 statistics, 5 table and set SRAMs of 256x128, 3 of 128x64
print(f"{2 * power['fakeram7_256x256'] + 5 * power['fakeram_256x128'] + 3 * power['fakeram7_128x64']:.2f}")
PY
)
FLOW_RESULTS=$(realpath "$out") FLOW_REPORTS=$(realpath "$out") FLOW_GRADE="8k60 base power" \
    EARLY_POWER_DEF="$def" EARLY_POWER_ACTIVITY="$activity" EARLY_POWER_MACRO_MW="$macro_mw" \
    EARLY_POWER_REPORT="$out/early_power.rpt" \
    openroad -no_init -no_splash -exit -threads 2 scripts/power/early_power.tcl > "$out/early_power.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$out/early_power.rpt" ]; then
    grep -v STA-1212 "$out/early_power.log" | tail -n 3
    echo "early_power: the power session failed" >&2
    exit 1
fi
tail -n 1 "$out/early_power.rpt"
