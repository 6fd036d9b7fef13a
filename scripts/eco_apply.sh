#!/usr/bin/env bash
# Patched copy of the sources for the metal-only ECO
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: eco_apply.sh OUT_DIR}

# Copy the frozen sources
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$root/model" "$root/design.json" "$out/"

# Apply every patch in name order
shopt -s nullglob
patches=("$root"/eco/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco_apply: no patch in $root/eco"
  exit 1
fi
for patch in "${patches[@]}"; do
  echo "eco_apply: $(basename "$patch")"
  patch -d "$out" -p1 --forward --no-backup-if-mismatch < "$patch"
done
echo "eco_apply: patched sources in $out"
