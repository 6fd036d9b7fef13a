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

# Point the copy's design.json at the copy's RTL and testbench
# The sign-off reads every path in a design.json from the project root, so the copy is named
# relative to the root when it lies below it, else by its absolute path.
out_abs=$(realpath -s "$out")
root_real=$(realpath "$root")
out_real=$(realpath "$out")
case $out_abs/ in
  "$root"/*) prefix=${out_abs#"$root"/} ;;
  *)
    case $out_real/ in
      "$root_real"/*) prefix=${out_real#"$root_real"/} ;;
      *) prefix=$out_real ;;
    esac
    ;;
esac
python3 - "$out/design.json" "$prefix" <<'EOF'
import json
import sys

path, prefix = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)

# Move the entries in the copied folders. The model and spec keys keep the root's files.
def moved(entries):
    return [f"{prefix}/{entry}" if entry.split("/")[0] in ("rtl", "tb", "model") else entry for entry in entries]

design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
EOF
echo "eco_apply: design.json names the sources in $prefix"
echo "eco_apply: patched sources in $out"
