#!/usr/bin/env bash
# Released final DEFs against their checksums: released_defs.sh SUMS [--fault FOLDER]
set -euo pipefail

sums=$1
[ -s "$sums" ] || { echo "released_defs: $sums is missing" >&2; exit 1; }
if [ "${2:-}" != --fault ]; then
  sha256sum --check --strict "$sums"
  exit
fi

# Planted fault
# A copy of the first DEF with one more comment line goes under the first checksum, and
# the check must fail on it.
folder=$3
mkdir -p "$folder"
read -r sum path < <(grep -v '^#' "$sums" | head -n 1)
cp "$path" "$folder/changed.def"
echo "# changed" >> "$folder/changed.def"
echo "$sum  $folder/changed.def" > "$folder/changed.sha256"
if sha256sum --check --strict "$folder/changed.sha256"; then
  echo "released_defs: a changed DEF passed the check" >&2
  exit 1
fi
echo "released_defs: the changed DEF fails the check, as it must"
