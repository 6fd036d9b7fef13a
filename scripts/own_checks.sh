#!/usr/bin/env bash
# The project's own checks on the routed chip, after the sign-off run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}
python_exe=${PYTHON_EXE:-python3}

# Take the layout variant and its sign-off reports
export LAYOUT_VARIANT=${LAYOUT_VARIANT:-base}
if ! source scripts/layout_variant.sh "$build"; then
  echo "0 passed, 1 failed"
  exit 1
fi
results=$variant_results
report=${SIGNOFF_REPORT:-$build/signoff/$signoff_name/report.json}
workload_report=${WORKLOAD_REPORT:-$build/signoff/$signoff_name.workload/report.json}
own=$build/own/$layout_variant
export GATESIM_DIR=$own/gatesim
passed=0
failed=0
failures=()
mkdir -p "$own"
echo "own: layout $layout_variant in $results, sign-off $signoff_name, logs in $own"

# Run one check, print its verdict and keep going
check() {
  local name=$1
  shift
  local log="$own/$name.log"
  echo "own: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "own: $name: PASS"
    passed=$((passed + 1))
  else
    echo "own: $name: FAIL, last lines of $log:"
    tail -n 10 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Simulations of the routed netlist
check scan-shift scripts/sim_scan.sh --netlist "$results/6_final.v"
check mbist-tap scripts/sim_mbist.sh --netlist "$results/6_final.v"
check reset-x scripts/sim_reset_x.sh --sources "$variant_sources" --synth "$variant_synth" \
  --routed "$results/6_final.v"

# Floorplan and scan targets
# An ECO keeps the base's placement, so the check reads the ECO's routed DEF in its place.
if [ "$layout_variant" = base ]; then
  check floorplan make -f flow/flow.mk check-floorplan
else
  mkdir -p "$own/floorplan"
  ln -sfn "$results/6_final.def" "$own/floorplan/placed.def"
  check floorplan make -f flow/flow.mk check-floorplan LAYOUT_WORK="$own/floorplan"
fi

# Layout targets
check hold-buffers env DESIGN_DB="$results/6_final.odb" make -f tools/layout.mk check-hold-buffers
check sram-clocks env DESIGN_DB="$results/6_final.odb" make -f tools/layout.mk check-clock-macros
check route-layers python3 scripts/check_route_layers.py "$results/6_final.def"
check tm2-spacing "$python_exe" scripts/check_tm2_spacing.py "$results/6_final.gds"

# Masks that the ECO changed against its base
if [ "$layout_variant" != base ]; then
  check eco-masks "$python_exe" scripts/check_eco_masks.py "$base_results/6_final.gds" "$results/6_final.gds"
fi

# Clock-tree slew, which applies only where the constraints limit clock-path slew
check clock-slew-limit scripts/check_clock_slew_limit.sh ${CLOCK_SLEW_SDC_DIR:-constraints}

# Static drop at 1.25 times the heavier workload, from the whole run (MBIST) and the workload run
check ir-drop python3 scripts/ir_figure.py "$workload_report" --mbist-report "$report"

echo "own: layout $layout_variant, failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
