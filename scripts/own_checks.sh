#!/usr/bin/env bash
# The project's own checks on the routed chip, after the sign-off run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}
results=$build/tcon/results/ihp-sg13g2/tcon/base
report=${SIGNOFF_REPORT:-$build/signoff/tcon/report.json}
passed=0
failed=0
failures=()
mkdir -p "$build/own"

# Run one check, print its verdict and keep going
check() {
  local name=$1
  shift
  local log="$build/own/$name.log"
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
check scan-shift scripts/sim_scan.sh
check mbist-tap scripts/sim_mbist.sh
check reset-x scripts/sim_reset_x.sh

# Floorplan, scan and layout targets
check floorplan make -f flow/flow.mk check-floorplan
check hold-buffers make -f tools/layout.mk check-hold-buffers
check sram-clocks make -f tools/layout.mk check-clock-macros
check route-layers python3 scripts/check_route_layers.py "$results/6_final.def"
check tm2-spacing "$PYTHON_EXE" scripts/check_tm2_spacing.py "$results/6_final.gds"

# Clock-tree slew, which applies only where the constraints limit clock-path slew
check clock-slew-limit scripts/check_clock_slew_limit.sh ${CLOCK_SLEW_SDC_DIR:-constraints}

# Static drop at 1.25 times the heavier workload, from the whole run (MBIST) and the workload run
workload_report=${WORKLOAD_REPORT:-$build/signoff/tcon.workload/report.json}
check ir-drop python3 scripts/ir_figure.py "$workload_report" --mbist-report "$report"

echo "own: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
