#!/bin/bash
# Clock gate proof of release 1.5 (power/proof): in the functional mode every SRAM macro's
# clock pin rises at a core_clk edge exactly when its chip enable was high before it.
#   gate_proof.sh SRC OUT                 the RTL copy must pass
#   gate_proof.sh SRC OUT --fault PATCH   the copy with a planted fault must fail
# SRC is the release's RTL copy (its rtl/files.f names files from the repository), OUT a
# folder that the script empties. The proof's own status file decides: PASS, or for a
# fault FAIL with a failed assertion named; anything else (an error, a time-out, an
# unknown status) fails the script.
set -u
root=$(pwd)
src=$(realpath "$1")
out=$2
fault=""
if [ $# -eq 4 ] && [ "$3" = "--fault" ]; then
    fault=$(realpath "$4")
elif [ $# -ne 2 ]; then
    echo "usage: gate_proof.sh SRC OUT [--fault PATCH]" >&2
    exit 2
fi
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# The RTL, copied where a fault is planted
rtl=$src
if [ -n "$fault" ]; then
    mkdir -p "$out/src"
    cp -r "$src/rtl" "$src/tb" "$out/src/"
    patch -d "$out/src" -p1 -s --no-backup-if-mismatch < "$fault" || { echo "gate proof: $fault does not apply" >&2; exit 1; }
    rtl=$out/src
fi
grep -v '^\s*\(//\|$\)' "$src/rtl/files.f" | sed -e "s@^\(.*/\)\{0,1\}rtl/\([^/]*\)\$@$rtl/rtl/\2@" > "$out/files.f"
for model in ICGx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L; do
    echo "$rtl/tb/models/$model.v" >> "$out/files.f"
done
while read -r file; do
    [ -f "$file" ] || { echo "gate proof: $file is missing" >&2; exit 1; }
done < "$out/files.f"

sed -e "s|^\(read_slang .*\)-f gate_proof.f|\1-f files.f|" \
    -e "s|^\${ALF_PROOF_FILES}\$|$out/files.f|" \
    -e "s|^\${ALF_PROOF_ROOT}/|$root/|" power/proof/gate_proof.sby > "$out/gate_proof.sby"
grep -q '\${' "$out/gate_proof.sby" && { echo "gate proof: unexpanded name in $out/gate_proof.sby" >&2; exit 1; }

timeout "${GATE_PROOF_TIMEOUT:-3600}" sby -f -d "$out/run" "$out/gate_proof.sby" > "$out/sby.log" 2>&1
code=$?
status=$(cat "$out/run/status" 2>/dev/null | awk '{print $1}')
failed=$(grep -o 'Assert failed in [^:]*: [^ ]*\|failed assertion [^ ]*' "$out/sby.log" | sort -u)
echo "gate proof: exit $code, status ${status:-none}"
[ -n "$failed" ] && echo "$failed" | sed -e 's/^/gate proof: /'
if [ -z "$fault" ]; then
    [ "$status" = "PASS" ] && [ $code -eq 0 ] && { echo "gate proof: PASS"; exit 0; }
    echo "gate proof: not proved"
    exit 1
fi
if [ "$status" = "FAIL" ] && [ -n "$failed" ]; then
    echo "gate proof: the planted fault $(basename "$fault") fails, as it must"
    exit 0
fi
echo "gate proof: the planted fault $(basename "$fault") was not caught"
exit 1
